# Bank functional mode

source constraints/snoop_bank/clocks.sdc

# Hold the static test controls in their functional state
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# The bist_mode port and the registered BIST flag (u_bist.active) switch while clk runs, at the start and end of
# every BIST run, so neither is held here. Both legs of each macro input mux, the flag paths and the end-of-run pulse
# are timed at the main clock.

source constraints/snoop_bank/ports.sdc
