# Bank constraints for placement and routing

set clk_period 1000
source constraints/snoop_bank/clocks.sdc

# Leave test_mode, scan_enable and bist_mode free, so that repair covers the paths of every mode at the functional clock
source constraints/snoop_bank/flow_budgets.sdc
source constraints/snoop_bank/ports.sdc

# Give the test controls fixed shares of the cycle. Their trees fan out to every bypass mux and scan flop, and
# without a bound repair leaves them so slow that the top cannot meet the bank's timing model. The bank keeps the
# 841 and 421 ps that it had at 1.176 ns.
set_input_delay {*}$clk_arrival -max 124 [get_ports test_mode]
set_input_delay {*}$clk_arrival -max 544 [get_ports scan_enable]

# Keep the 60 ps of setup slack that the specification asks of the paths into the macros and into their clock
# gates. Repair sees it as more setup uncertainty at the macros' and the gates' clock pins.
# Synthesis reads these constraints before its netlist is flat, finds none of the pins and keeps the margin by its
# own means.
set macro_clock_pins [get_pins -quiet {u_tag*.u_macro/clk u_presence*.u_macro/clk u_age.u_macro/clk}]
set gate_clock_pins [get_pins -quiet {u_tag*.u_clock_gate.u_icg/CLK u_presence*.u_clock_gate.u_icg/CLK u_age.u_clock_gate.u_icg/CLK}]
if {[llength $macro_clock_pins] == 5 && [llength $gate_clock_pins] == 5} {
  set_clock_uncertainty -setup [expr {35 + 60}] [concat $macro_clock_pins $gate_clock_pins]
}
