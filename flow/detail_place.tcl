# Detailed placement stage

source flow/common.tcl
open_stage 6_repair
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $results/reports

# Legalize, then flip cells for shorter wires
detailed_placement
optimize_mirroring
check_placement -verbose
if {[file exists flow/$design/detail_place.tcl]} {
  source flow/$design/detail_place.tcl
}

# Time the legal placement at the slow corner
estimate_parasitics -placement
set wns [sta::worst_slack -max]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $results/reports/7_detail_place_setup.rpt
report_design_area
puts "Placed WNS [format %.1f $wns] ps against a target of $wns_target ps"

# Report paths to and from test ports apart, since the flow constraints time them at the functional clock
group_path -name test_inputs -from [get_ports $test_ports -filter "direction == input"]
group_path -name test_outputs -to [get_ports $test_ports -filter "direction == output"]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -format end > $results/reports/7_detail_place_groups.rpt

# Count the cells of each threshold voltage
set flavors [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
    incr cells
  }
}
dict for {flavor count} $flavors {
  puts "Cells in $flavor: $count of $cells ([format %.1f [expr {100.0 * $count / $cells}]]%)"
}

save_stage 7_detail_place
write_def $results/place.def
write_verilog $results/place.v
puts "Wrote $results/place.def and place.v"
