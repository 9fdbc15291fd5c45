# Slice functional mode, 850 MHz grade

set clk_period 1176
source constraints/snoop_slice/func_mode.sdc
