# Bank pins

# Fix the scan ports in pairs, one pair a chain
foreach {name x} $scan_pins {
  place_pin -pin_name $name -layer [lindex $pin_layers 0] -location [list $x 0] -force_to_die_boundary
}

# Put every other signal port on the pin edge
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_min_distance \
  -exclude left:* -exclude right:* -exclude top:*

# Find the signal pins outside their extent, clk aside
lassign $signal_pins from to
set block [ord::get_db_block]
set signal_names {}
set outside {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $scan_pins $name] || $name eq "clk"} {
    continue
  }
  lappend signal_names $name
  set x [microns [[$bterm getBBox] xCenter]]
  if {$x < $from - 0.001 || $x > $to + 0.001} {
    lappend outside $name
  }
}

puts "Signal pins within $from to $to um: [expr {[llength $signal_names] - [llength $outside]}] of [llength $signal_names]"

# Place them again within the extent, only if the placer left it
# A region moves every pin that it names, even where all of them already lie inside it, so it is set only when
# needed. That keeps release 1.0's pins where they were.
if {$outside ne ""} {
  puts "Placing the signal pins again, held to $from to $to um"
  set_io_pin_constraint -pin_names $signal_names -region bottom:$from-$to
  place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_min_distance \
    -exclude left:* -exclude right:* -exclude top:*
}
