# Routing stage

source flow/backend.tcl
open_backend_stage 8_clock_tree $analysis_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach clock_file $block_clock_files {
  source $clock_file
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
file mkdir $results/reports

# Keep vias out of the pin edge of macros whose pins stand 0.024 um from their own supply bars. A via dropped on the
# inner side of such a pin meets the bar with its enclosure, so the pin must be entered from outside the macro.
foreach {master depth} $pin_edge_via_keepout {
  foreach inst [find_instances $master *] {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend pins [$iterm getBBox]
      }
    }
    if {![llength $pins]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
    set x0 [expr {max($x0 - [dbu $depth], [$box xMin])}]
    set x1 [expr {min($x1 + [dbu $depth], [$box xMax])}]
    foreach layer {V3 V4} {
      odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    puts [format "Kept vias out of %.3f um along the pins of %s" $depth [$inst getName]]
  }
}

# Give the clock trunk its wire rule and layers again, since they live in the session
if {[info procs apply_clock_trunk_rules] ne ""} {
  apply_clock_trunk_rules
}

# Route globally. The router stops with an error on overflow.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $results/reports/9_congestion.rpt
estimate_parasitics -global_routing
constrain_block_outputs
report_corner_slack "Global route"

# Repair what the routes changed, then route the touched nets again. Slew and load are repaired only where the
# global routes broke a limit, because the repair otherwise also buffers nets against crosstalk that no limit asks
# for (33,900 buffers at the slice, which then overflowed).
global_route -start_incremental
if {[info procs correct_clock_trunk] ne ""} {
  correct_clock_trunk
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "Slew, capacitance and fanout violations on global routes: $electrical"
if {$electrical > 0} {
  repair_design
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
puts "Block inputs padded: [pad_block_inputs]"
puts "Ports given a buffer: [buffer_bare_ports]"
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
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no violation report $drc_report"
}
# Split the violations: those between supply wires alone come from the grid stage and are judged by the DRC deck at
# sign-off, so they are reported here without stopping the flow
set file [open $drc_report]
set text [read $file]
close $file
set violations 0
set grid_violations 0
foreach entry [regexp -all -inline -line -indices {^\s*violation type} $text] {
  set start [lindex $entry 0]
  set sources [lindex [regexp -inline -start $start -line {srcs:(.*)$} $text] 1]
  if {[regexp {^(\s*net:(VDD|VSS))+\s*$} $sources]} {
    incr grid_violations
  } else {
    incr violations
  }
}
puts "Detailed route violations: $violations, and $grid_violations between supply wires alone"
set antennas [check_antennas -report_file $results/reports/10_antenna.rpt]
puts "Antenna violations on routed wires: $antennas"

# Keep a routed database with violations under another name, so that no later stage takes it for a clean one
if {$violations > 0 || $antennas > 0} {
  write_db $results/10_detail_route_violations.odb
  error "detailed routing left $violations violations ($drc_report) and $antennas antenna violations,\
    kept in 10_detail_route_violations.odb"
}
save_stage 10_detail_route
