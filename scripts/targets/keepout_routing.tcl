# Signal routing in the TSV keep-out

# Load the layout hooks, which walk the routed wires
source flow/layout_hooks.tcl
require_layout_hooks

set database $::env(KEEPOUT_DB)
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set top_level [[[ord::get_db_tech] findLayer $::env(KEEPOUT_TOP_LAYER)] getRoutingLevel]

# Take the field and its keep-out as drawn, from the hard placement blockage that the floorplan check holds to the rule
set regions {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$regions eq ""} {
  puts "FAIL $level/field/signal_wires: $database has no hard placement blockage over the field"
  exit 1
}

proc overlaps {region x0 y0 x1 y1} {
  lassign $region a0 b0 a1 b1
  return [expr {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0}]
}

# Look at every routed shape of every signal net up to the top routing layer
puts "keepout-routing: reading the routed wires of $database"
set shape [odb::dbShape]
set inside [dict create]
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  walk_wire_shapes $wire $shape {
    incr shapes
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer_level [[$via getBottomLayer] getRoutingLevel]
    } else {
      set layer_level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$layer_level < 1 || $layer_level > $top_level} {
      continue
    }
    foreach region $regions {
      if {[overlaps $region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        dict incr inside [$net getName]
      }
    }
  }
}

set count [tcl::mathop::+ 0 {*}[dict values $inside]]
set detail "$count of $shapes signal shapes on M1 to $::env(KEEPOUT_TOP_LAYER) in the keep-out"
if {$count > 0} {
  append detail ", on [dict size $inside] nets such as [lrange [dict keys $inside] 0 4]"
}
puts "[expr {$count == 0 ? "PASS" : "FAIL"}] $level/field/signal_wires: $detail, limit 0"
if {$count > 0} {
  exit 1
}
