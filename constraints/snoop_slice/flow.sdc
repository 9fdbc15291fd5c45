# Slice constraints for placement and routing

set clk_period 1000
source constraints/snoop_slice/clocks.sdc

# Leave the test controls free, so that repair covers the paths of every mode at the functional clock
source constraints/snoop_slice/ports.sdc

# Time the test controls as arriving with the clock. In every sign-off mode each is either held constant or timed
# against the 10 ns shift clock, so the flow only needs them fast enough for the banks' own budgets.
set_input_delay {*}$clk_arrival 0 [get_ports {test_mode scan_enable}]

# Hold the static bank bypass in its functional state. Its legs run from the south pins to the hub and back, and at
# the functional clock they would drive repair on paths that sign-off times only at the 10 ns shift clock.
set_case_analysis 0 [get_ports scan_bypass*]

# Bound the reset pins as the functional modes do, and check their hold as scan test does, so that repair meets the
# shift mode's hold at the reset synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival -min 0 [get_ports apb_presetn]
