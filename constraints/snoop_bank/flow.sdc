# Bank constraints for placement and routing

set clk_period 1000
source constraints/snoop_bank/clocks.sdc

# Leave test_mode, scan_enable and bist_mode free, so that repair covers the paths of every mode at the functional clock
source constraints/snoop_bank/budgets.sdc
source constraints/snoop_bank/ports.sdc

# Give the test controls fixed shares of the cycle. Their trees fan out to every bypass mux and scan flop, and
# without a bound repair leaves them so slow that the top cannot meet the bank's timing model. The bank keeps the
# 841 and 421 ps that it had at 1.176 ns.
set_input_delay {*}$clk_arrival -max 124 [get_ports test_mode]
set_input_delay {*}$clk_arrival -max 544 [get_ports scan_enable]
