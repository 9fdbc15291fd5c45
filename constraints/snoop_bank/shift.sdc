# Bank scan mode

set clk_period 10000
source constraints/snoop_bank/clocks.sdc

# Select the macro bypass and leave scan_enable free, so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

set input_budget 5000
set reset_budget 5000
set output_budget 5000
source constraints/snoop_bank/ports.sdc
