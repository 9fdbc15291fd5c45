# Slice constraints for placement and routing

set clk_period 1000
source constraints/snoop_slice/clocks.sdc

# Leave the test controls free, so that repair covers the paths of every mode at the functional clock
source constraints/snoop_slice/ports.sdc

# Time scan enable as arriving with the clock. In every sign-off mode it is either held constant or timed against
# the 10 ns shift clock, so the flow only needs it fast enough for the banks' own budget.
set_input_delay {*}$clk_arrival 0 [get_ports scan_enable]

# Hold the static test controls in their functional state. The bypass legs run from the south pins to the hub and
# back, and test_mode selects the banks' macro read data, so at the functional clock they would drive repair on paths
# that sign-off times only at the 10 ns shift clock. At 1.0 ns, test_mode's route to bank NE and the bank's own
# test_mode paths no longer fit in one cycle together.
set_case_analysis 0 [get_ports {scan_bypass* test_mode}]

# Bound the reset pins as the functional modes do, and check their hold as scan test does, so that repair meets the
# shift mode's hold at the reset synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival -min 0 [get_ports apb_presetn]
