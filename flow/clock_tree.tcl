# Clock tree stage

source flow/backend.tcl
open_placement $analysis_corners
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
file mkdir $results/reports

# Price clock wires as the upper layer that the tree is routed on, not the platform's average
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree. The macros stay on the clock net, so that the tree builder gives them leaves of the register tree,
# balanced with the registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement

# Read the constraints again now that the tree stands, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "Clock tree"
report_clock_skew -digits 1
report_macro_clocks
report_corner_paths $results/reports/8_clock_tree_built.rpt

# Repair setup against the propagated clock
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
report_corner_slack "Setup repair"

# Repair hold at both corners, with a small margin for the flat timing of the levels together
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Report the repaired tree
estimate_parasitics -placement
report_corner_slack "Hold repair"
report_clock_skew -digits 1
report_macro_clocks
report_corner_paths $results/reports/8_clock_tree.rpt
report_design_area

save_stage 8_clock_tree
