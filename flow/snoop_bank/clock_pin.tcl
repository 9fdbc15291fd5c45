# Bank clock pin

# The bank is placed four times in the slice, and the copies NE and SE hold the sinks farthest from the slice's
# clk pin. The slice's figures below are those of its fixed floorplan, in slice coordinates.
set clock_port clk
set slice_clock_pin {0 127.44}
set slice_field {130.112 101.640 328.672 153.240}
set far_copies {NE {197.136 165.240 R0} SE {197.136 0 MX}}

# Rectilinear route between two points around the field, which blocks M1 to M7
proc route_around_field {x0 y0 x1 y1} {
  global slice_field
  lassign $slice_field left bottom right top
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  if {$left <= $low_x && $right >= $high_x && $bottom > $low_y && $top < $high_y} {
    set length [expr {$length + 2 * min($low_x - $left, $right - $high_x)}]
  }
  if {$bottom <= $low_y && $top >= $high_y && $left > $low_x && $right < $high_x} {
    set length [expr {$length + 2 * min($low_y - $bottom, $top - $high_y)}]
  }
  return $length
}

# Collect the macros' clock pins, the bank's own sinks
set block [ord::get_db_block]
set die_height [microns [[$block getDieArea] dy]]
set sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getIoType] ne "INPUT" || ![string match *clk [[$term getMTerm] getName]]} {
      continue
    }
    set box [$term getBBox]
    lappend sinks [$inst getName]/[[$term getMTerm] getName] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $sinks]} {
  error "no macro clock pin found"
}

# Find the logic columns between the macros of each half
set columns {}
foreach {west east} {tag0 presence0 presence1 tag1} {
  set west_box [[find_one {*}[dict get $macro_roles $west]] getBBox]
  set east_box [[find_one {*}[dict get $macro_roles $east]] getBBox]
  lappend columns [expr {([microns [$west_box xMax]] + [microns [$east_box xMin]]) / 2}]
}
puts [format "Logic columns centred at x %.3f and %.3f um" {*}$columns]

# Try positions along the pin edge on every 20th M5 track, clear of the scan pins
set core [$block getCoreArea]
set pitch [microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set step [expr {20 * $pitch}]
set taken {}
foreach {name x} $scan_pins {
  lappend taken $x
}
set candidates {}
for {set x [microns [$core xMin]]} {$x <= [microns [$core xMax]]} {set x [expr {$x + $step}]} {
  set clear 1
  foreach other $taken {
    if {abs($x - $other) < $step / 2} {
      set clear 0
    }
  }
  if {$clear} {
    lappend candidates $x
  }
}

# Score each position by the route to the farthest sink of NE and of SE, then by the route to the farther column
set best {}
foreach x $candidates {
  set totals {}
  set far_sinks {}
  foreach {copy origin} $far_copies {
    lassign $origin origin_x origin_y orientation
    set pin_y [expr {$orientation eq "MX" ? $origin_y + $die_height : $origin_y}]
    set to_pin [route_around_field {*}$slice_clock_pin [expr {$origin_x + $x}] $pin_y]
    set farthest 0
    foreach {name sink_x sink_y} $sinks {
      set total [expr {$to_pin + abs($sink_x - $x) + $sink_y}]
      if {$total > $farthest} {
        set farthest $total
        set far_sink $name
      }
    }
    lappend totals $farthest
    lappend far_sinks $copy $far_sink
  }
  set total [tcl::mathfunc::max {*}$totals]
  set inside [expr {max(abs($x - [lindex $columns 0]), abs($x - [lindex $columns 1]))}]
  puts [format "Clock pin candidate x %.3f um: NE %.1f um, SE %.1f um (%s), farther column %.1f um" \
    $x {*}$totals $far_sinks $inside]
  if {![llength $best] || $total < [lindex $best 1] - 1e-3
      || (abs($total - [lindex $best 1]) <= 1e-3 && $inside < [lindex $best 2])} {
    set best [list $x $total $inside]
  }
}

# Place the pin at the best position
lassign $best pin_x pin_total pin_inside
place_pin -pin_name $clock_port -layer M5 -location [list $pin_x 0] -force_to_die_boundary
puts [format "Placed %s at x %.3f um: %.1f um from the slice's clk pin to the farthest sink, %.1f um to the farther column" \
  $clock_port $pin_x $pin_total $pin_inside]
