# Bank functional mode

source constraints/snoop_bank/clocks.sdc

# Hold the test controls and the BIST link in their functional state
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports bist_mode]

# Give the macros to the lookup. Their input muxes follow the registered BIST flag, whose flop has only an
# inverted output.
set_case_analysis 1 [get_pins {u_bist.active$*/QN}]

source constraints/snoop_bank/ports.sdc
