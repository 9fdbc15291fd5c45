# Bank constraints for placement and routing

set clk_period 1176
source constraints/snoop_bank/clocks.sdc

# Leave test_mode, scan_enable and bist_mode free, so that repair covers the paths of every mode at the functional clock
set input_budget 800
set reset_budget 500
set output_budget 880
source constraints/snoop_bank/ports.sdc

# Time the static test_mode as arriving with the clock, so that repair does not chase its select paths
set_input_delay {*}$clk_arrival 0 [get_ports test_mode]
