# Slice scan mode

set clk_period 10000
source constraints/snoop_slice/clocks.sdc

# Select the macro bypass and leave scan_enable and scan_bypass free, so that shift, capture and both legs of
# every bypass mux are timed
set_case_analysis 1 [get_ports test_mode]

source constraints/snoop_slice/ports.sdc
source constraints/snoop_slice/resets_shift.sdc
