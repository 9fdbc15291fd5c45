# Bank ports

# Drivers and loads
# Timing views are written without the drivers, which would otherwise add the driving cell's delay to every arc.
if {![info exists skip_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set bank_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay {*}$clk_arrival -max $input_budget $bank_inputs
set_input_delay {*}$clk_arrival -min 0 $bank_inputs
set_output_delay {*}$clk_arrival -max $output_budget [all_outputs]
set_output_delay {*}$clk_arrival -min 0 [all_outputs]

# The synchronous reset comes straight from a flop of the top and fans out to every flop here, so it takes less of
# the cycle outside.
set_input_delay {*}$clk_arrival -max $reset_budget [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
