# Routing stage

source flow/backend.tcl
open_backend_stage 8_clock_tree $analysis_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
file mkdir $results/reports

# Route globally, and stop on overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $results/reports/9_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "Global route"

# Repair what the routes changed, then route the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $results/reports/9_congestion_repaired.rpt
estimate_parasitics -global_routing
lassign [report_corner_slack "Global route repaired"] setup tns hold
report_corner_paths $results/reports/9_global_route.rpt

# Check antennas. The kit's LEF gives no antenna rules, so any violation here means the rules came from elsewhere.
set antennas [check_antennas -report_file $results/reports/9_antenna.rpt]
puts "Antenna violations on global routes: $antennas"
if {$antennas > 0} {
  error "$antennas nets break antenna rules on global routes"
}
save_stage 9_global_route

# Stop before detailed routing if global routes already miss timing by far
if {$setup < $route_wns_floor || $hold < 0} {
  error [format "global routes miss timing (setup %.1f ps, floor %.1f ps, hold %.1f ps)" $setup $route_wns_floor $hold]
}

# Fill the rows before detailed routing, so that the router sees the M1 of the decap cells
filler_placement $decap_cells
connect_supplies

# Route in detail on the same layers
set drc_report $results/reports/10_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "Detailed route violations: $violations"
save_stage 10_detail_route
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $drc_report"
}

# Check antennas on the routed wires
set antennas [check_antennas -report_file $results/reports/10_antenna.rpt]
puts "Antenna violations on routed wires: $antennas"
if {$antennas > 0} {
  error "$antennas nets break antenna rules after detailed routing"
}
