# Bank BIST mode

# The BIST flags switch while clk runs and only the static test controls take case values, so this mode has the
# functional mode's constraints. It stays a mode of its own, because the sign-off limits name it.
source constraints/snoop_bank/func_mode.sdc
