# Slice BIST mode, 850 MHz grade

set clk_period 1176
source constraints/snoop_slice/bist_mode.sdc
