# Slice BIST mode

source constraints/snoop_slice/clocks.sdc

# Hold the test controls in their functional state
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_bypass*]

# Give the queue macros and the banks' macros to BIST, so that its paths are timed in place of the functional ones.
# The BIST controller's mode flop drives the macro input muxes and has only an inverted output.
set_case_analysis 0 [get_pins {u_bist.bist_mode$*/QN}]

source constraints/snoop_slice/ports.sdc
source constraints/snoop_slice/resets.sdc
