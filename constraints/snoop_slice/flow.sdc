# Slice constraints for placement and routing

set clk_period 1176
source constraints/snoop_slice/clocks.sdc

# Leave the test controls free, so that repair covers the paths of every mode at the functional clock
source constraints/snoop_slice/ports.sdc

# Time the static test_mode and scan_bypass as arriving with the clock, so that repair does not chase their select paths
set_input_delay {*}$clk_arrival 0 [get_ports {test_mode scan_bypass*}]
