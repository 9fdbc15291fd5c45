# Bank BIST mode, 1.0 GHz grade

set clk_period 1000
source constraints/snoop_bank/budgets.sdc
source constraints/snoop_bank/bist_mode.sdc
