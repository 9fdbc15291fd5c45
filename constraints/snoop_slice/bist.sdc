# Slice BIST mode, 1.0 GHz grade

set clk_period 1000
source constraints/snoop_slice/bist_mode.sdc
