# Bank BIST mode, 850 MHz grade

set clk_period 1176
source constraints/snoop_bank/budgets_850.sdc
source constraints/snoop_bank/bist_mode.sdc
