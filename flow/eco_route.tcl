# ECO route of the changed nets alone

source flow/common.tcl
source flow/$design/backend.tcl
require_layout_hooks
set eco $::env(ECO)

# Open the connected layout from its DEF, in a session of its own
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
read_def $results/${eco}_connect.def
set block [ord::get_db_block]
file mkdir $results/reports

set file [open $results/${eco}_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# Hold every other routed net as special wiring with its own shapes, so that the router neither moves nor reroutes
# it. The router rips up and moves routed neighbours of new wires, and the released clock balance and hold margins
# leave no room for that.
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  walk_wire_shapes $wire $shape {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "[$net getName] holds a block via, which special wiring here does not take"
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring, $boxes shapes"

# Check that only the changed nets are left to route. A net with one pin needs no wire.
set open {}
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getName] ni $changed && $pins > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "nets outside the change are unrouted: [lrange $open 0 9]"
}

# Route the changed nets on M2 to M4 only, so that the masks above stay as released
set eco_bottom_layer M2
set eco_top_layer M4
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -congestion_report_file $results/reports/${eco}_congestion.rpt
set drc_report $results/reports/${eco}_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no violation report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "ECO: detailed route violations: $violations"
if {$violations > 0} {
  error "the route of the changed nets left $violations violations ($drc_report)"
}

# Write the routed changed nets
write_def $results/${eco}_scratch.def
puts "Wrote $results/${eco}_scratch.def"
