# Slice ports

# Drivers and loads
# Timing views are written without the drivers, which would otherwise add the driving cell's delay to every arc.
if {![info exists skip_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_pclk]

# Home-node pipeline
set hn_inputs [get_ports {hn_req_valid hn_req_data* hn_rsp_ready}]
set hn_outputs [get_ports {hn_req_ready hn_rsp_valid hn_rsp_data*}]
set_input_delay {*}$clk_arrival -max 470 $hn_inputs
set_input_delay {*}$clk_arrival -min 0 $hn_inputs
set_output_delay {*}$clk_arrival -max 470 $hn_outputs
set_output_delay {*}$clk_arrival -min 0 $hn_outputs

# Mesh stop
set ms_inputs [get_ports {ms_qry_credit ms_binv_credit ms_qrsp_valid ms_qrsp_data*}]
set ms_outputs [get_ports {ms_qry_valid ms_qry_data* ms_binv_valid ms_binv_data* ms_qrsp_credit}]
set_input_delay {*}$clk_arrival -max 650 $ms_inputs
set_input_delay {*}$clk_arrival -min 0 $ms_inputs
set_output_delay {*}$clk_arrival -max 650 $ms_outputs
set_output_delay {*}$clk_arrival -min 0 $ms_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Test on clk: chains 0 to 15 and the test controls, 40% of the period
set test_budget [expr {0.4 * $clk_period}]
set clk_test_inputs [get_ports {test_mode scan_enable scan_bypass* scan_in*}]
set clk_test_inputs [delete_from_list $clk_test_inputs [get_ports {scan_in[16]}]]
set clk_test_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[16]}]]
set_input_delay {*}$clk_arrival -max $test_budget $clk_test_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_test_inputs
set_output_delay {*}$clk_arrival -max $test_budget $clk_test_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_test_outputs

# Test on apb_pclk: chain 16, 40% of the period
set_input_delay {*}$apb_arrival -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[16]}]
