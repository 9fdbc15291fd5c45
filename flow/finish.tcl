# Finishing stage

source flow/backend.tcl
open_backend_stage 10_detail_route $analysis_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
file mkdir $results/reports

# Fill what the decap cells left open. Only plain fillers go in after routing, because decap cells carry M1 that can
# meet the wires.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Write the final database, its DEF and the netlist without physical cells
save_stage final
write_verilog -remove_cells $physical_cells $results/final.v
puts "Wrote $results/final.v"

# Time the extracted layout at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack "Final"
report_clock_skew -digits 1
report_macro_clocks
report_corner_paths $results/reports/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
report_design_area
