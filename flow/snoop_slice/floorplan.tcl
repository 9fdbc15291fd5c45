# Slice field and pins

set block [ord::get_db_block]
lassign $field x0 y0 x1 y1
set keepout [list [dbu [expr {$x0 - $field_keepout}]] [dbu [expr {$y0 - $field_keepout}]] \
  [dbu [expr {$x1 + $field_keepout}]] [dbu [expr {$y1 + $field_keepout}]]]

# Keep cells out of the field and its margin
odb::dbBlockage_create $block {*}$keepout

# Block routing on M1 to M7 over the field and its margin
foreach layer $field_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Keep the top's logic in the hub: soft blockages leave the channels to wires and repair buffers
set die_box [$block getDieArea]
foreach role {bank_nw bank_ne bank_sw bank_se} {
  set bank [[find_one {*}[dict get $macro_roles $role]] getBBox]
  set edges($role) [list [$bank xMin] [$bank yMin] [$bank xMax] [$bank yMax]]
}
lassign $keepout field_x0 field_y0 field_x1 field_y1
set hub_x1 [dbu [lindex $hub 2]]
set channels [list \
  [list [lindex $edges(bank_nw) 2] [lindex $edges(bank_nw) 1] [lindex $edges(bank_ne) 0] [lindex $edges(bank_nw) 3]] \
  [list [lindex $edges(bank_sw) 2] [lindex $edges(bank_sw) 1] [lindex $edges(bank_se) 0] [lindex $edges(bank_sw) 3]] \
  [list $hub_x1 $field_y1 [$die_box xMax] [lindex $edges(bank_nw) 1]] \
  [list $hub_x1 [lindex $edges(bank_sw) 3] [$die_box xMax] $field_y0] \
  [list $field_x1 $field_y0 [$die_box xMax] $field_y1]]
foreach channel $channels {
  [odb::dbBlockage_create $block {*}$channel] setSoft
}

# Cut the rows that cross the field, so that no rail or tap enters it
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= [lindex $keepout 1] || [$row_box yMin] >= [lindex $keepout 3]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$row_box yMin]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {([lindex $keepout 0] - $row_x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x0 + (([lindex $keepout 2] - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_x1 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}

# Spread a group of pins in order along the north or south edge, clear of the M7 straps.
# place_pins finds no slots where a bank abuts the die edge, so these pins are placed one by one.
proc spread_pins {names edge from to} {
  global die_area pin_ver_layers pin_min_distance strap_m7_width strap_m7_spacing strap_m7_pitch strap_m7_offset
  set layer [lindex $pin_ver_layers 0]
  set y [expr {$edge eq "north" ? [lindex $die_area 3] : 0}]
  set pair [expr {2 * $strap_m7_width + $strap_m7_spacing}]
  set free {}
  for {set x $from} {$x <= $to} {set x [expr {$x + $pin_min_distance}]} {
    set phase [expr {fmod($x - $strap_m7_offset + $strap_m7_width / 2.0, $strap_m7_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_m7_pitch}]
    }
    if {$phase >= $pair + $pin_min_distance && $phase <= $strap_m7_pitch - $pin_min_distance} {
      lappend free $x
    }
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set k 0
  foreach name $names {
    set slot [lindex $free [expr {$k * [llength $free] / $count}]]
    place_pin -pin_name $name -layer $layer -location [list $slot $y] -force_to_die_boundary
    incr k
  }
}

# Gather each pin group by name
set groups [dict create]
foreach {edge patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_property $port name]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  dict set groups $edge $names
  puts "Pins on the $edge edge: [llength $names]"
}

# Fix the mesh stop pins over NW above the hub, and the APB and test pins along SW
spread_pins [dict get $groups north] north {*}$north_pins
spread_pins [dict get $groups south] south {*}$south_pins

# Fix the clock pin, then place the other home-node pins along the hub on the west edge: where they are in a table
# of an earlier layout, if SLICE_WEST_PINS names one, else where the pin placer puts them
place_pin -pin_name clk -layer [lindex $pin_hor_layers 0] -location $clock_pin -force_to_die_boundary
set west_names [lsearch -all -inline -not -exact [dict get $groups west] clk]
if {[info exists ::env(SLICE_WEST_PINS)] && $::env(SLICE_WEST_PINS) ne ""} {
  source $::env(SLICE_WEST_PINS)
  set table_names [lmap {name layer x y} $west_pin_table {set name}]
  if {[lsort $table_names] ne [lsort $west_names]} {
    error "the pins of $::env(SLICE_WEST_PINS) are not the west edge's [llength $west_names]"
  }
  foreach {name layer x y} $west_pin_table {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts "Placed [llength $table_names] west pins from $::env(SLICE_WEST_PINS)"
} else {
  set_io_pin_constraint -pin_names $west_names -region left:[join $west_pins -]
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance $pin_min_distance \
    -exclude right:* -exclude top:* -exclude bottom:*
}
