# Slice functional mode, 1.0 GHz grade

set clk_period 1000
source constraints/snoop_slice/func_mode.sdc
