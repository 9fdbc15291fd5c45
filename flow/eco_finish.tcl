# ECO final database

source flow/backend.tcl
require_layout_hooks
set eco $::env(ECO)

# Open the spliced layout against the release's libraries and abstracts
read_corner_libraries $analysis_corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform/lef/$cell.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $results/${eco}_spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach clock_file $block_clock_files {
  source $clock_file
}
file mkdir $results/reports
set block [ord::get_db_block]

# Hold the spare gates and tie nets again, since a DEF carries no such mark
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Record the layers, wire length and vias of the changed nets
set file [open $results/${eco}_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set layers {}
set length 0
set shape [odb::dbShape]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1} {
      error "changed net $name has no wire"
    }
    continue
  }
  set length [expr {$length + [$wire getLength]}]
  walk_wire_shapes $wire $shape {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach box [$via getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
set file [open $results/${eco}_layers.txt w]
foreach layer [lsort [dict keys $layers]] {
  puts $file "$layer [dict get $layers $layer]"
}
close $file
puts [format "ECO: %d changed nets, %.1f um of wire, shapes by layer: %s" [llength $changed] \
  [expr {$length / 1000.0}] $layers]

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

# Read setup at SS and hold at FF through every new net's driver, on the extracted wires
set report $results/reports/${eco}_final.rpt
file delete -force $report
foreach name $changed {
  if {![string match ${eco}_* $name]} {
    continue
  }
  set net [$block findNet $name]
  set pin {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set slacks {}
  foreach {delay corner} [list max $setup_corner min $hold_corner] {
    report_checks -path_delay $delay -corner $corner -through $pin -format full_clock_expanded >> $report
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $pin] 0]
    lappend slacks [get_property $path slack]
  }
  puts [format "ECO after route: %s setup %.1f ps at %s, hold %.1f ps at %s" $name [lindex $slacks 0] \
    $setup_corner [lindex $slacks 1] $hold_corner]
}
