# Slice functional mode

source constraints/snoop_slice/clocks.sdc

# Hold the static test controls in their functional state
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_bypass*]

# The BIST controller's mode flag (u_bist.bist_mode) switches while clk runs, at the start and end of every BIST run,
# so it is not held here. Both legs of each queue macro input mux and the flag's paths to the banks' bist_mode pins
# are timed at the main clock.

source constraints/snoop_slice/ports.sdc
source constraints/snoop_slice/resets.sdc
