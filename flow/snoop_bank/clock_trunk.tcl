# Bank clock trunk

set block [ord::get_db_block]

# Centre of a set of instances in um
proc instance_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

# Name of the column nearest an x position
proc nearest_column {x} {
  global tap_columns
  set nearest {}
  foreach {name column_x} $tap_columns {
    if {![llength $nearest] || abs($x - $column_x) < [lindex $nearest 1]} {
      set nearest [list $name [expr {abs($x - $column_x)}]]
    }
  }
  return [lindex $nearest 0]
}

# Find the clock pin and the logic columns
set port [$block findBTerm clk]
set pin_box [$port getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set tap_columns {}
foreach {name west east} {west tag0 presence0 spine presence0 presence1 east presence1 tag1} {
  set west_box [[find_one {*}[dict get $macro_roles $west]] getBBox]
  set east_box [[find_one {*}[dict get $macro_roles $east]] getBBox]
  lappend tap_columns $name [expr {([microns [$west_box xMax]] + [microns [$east_box xMin]]) / 2}]
}

# Put the root buffer at the pin, in the strip below the macros
set root_y [expr {[microns [[$block getCoreArea] yMin]] + $trunk_root_height}]
set root [insert_buffer -net clk -buffer_cell $trunk_root_buffer -location [list $pin_x $root_y] \
  -buffer_name clk_trunk_root -net_name clk_trunk]
set trunk_net [[$root findITerm Y] getNet]
puts [format "Trunk root %s at (%.3f, %.3f) drives %s" [$root getName] $pin_x $root_y [$trunk_net getName]]

# Sort the trunk's loads into clock gates and sinks near each column
set gates {}
set column_sinks {}
foreach term [$trunk_net getITerms] {
  set inst [$term getInst]
  if {$inst eq $root || [$term getIoType] ne "INPUT"} {
    continue
  }
  if {[[$inst getMaster] getName] eq $trunk_gate_cell} {
    lappend gates $inst
    continue
  }
  lassign [instance_centre [list $inst]] x y
  dict lappend column_sinks [nearest_column $x] $term
}

# Put a tap at the centre of each column's sinks and hand the sinks to it
set tree_nets {}
set tap_places {}
foreach {name column_x} $tap_columns {
  if {![dict exists $column_sinks $name]} {
    continue
  }
  set terms [dict get $column_sinks $name]
  set insts {}
  set pins {}
  foreach term $terms {
    lappend insts [$term getInst]
    lappend pins [get_pins [$term getName]]
  }
  lassign [instance_centre $insts] x y
  set tap [insert_buffer -load_pins $pins -buffer_cell $trunk_tap_buffer -location [list $x $y] \
    -buffer_name clk_tap_$name -net_name clk_tap_$name]
  set tap_net [[$tap findITerm Y] getNet]
  lappend tree_nets [$tap_net getName]
  dict set tap_places $name [list $x $y]
  puts [format "Tap %s at (%.3f, %.3f) drives %d sinks on %s" [$tap getName] $x $y [llength $pins] [$tap_net getName]]
}

# Move each clock gate beside a tap: the tap of its column where all its registers lie in one, else the spine's
# The gate stays on the trunk net, beside the tap buffer rather than behind it, so that its own delay stands in for
# the tap's on the gated branch. A gate whose registers spread over the bank sits in the middle, near the root.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  set regions {}
  foreach term [$gated_net getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    set inst [$term getInst]
    lappend loads $inst
    lassign [instance_centre [list $inst]] x y
    dict incr regions [nearest_column $x]
  }
  set region spine
  if {[dict size $regions] == 1 && [dict exists $tap_places [dict keys $regions]]} {
    set region [dict keys $regions]
  }
  lassign [dict get $tap_places $region] x y
  set place "beside the $region tap"

  # Feed the largest gates from the pin, ahead of the root buffer
  # Their trees come out a level deeper than the others, and the root's delay that they skip makes up for it.
  if {[llength $loads] > $trunk_early_gate_size} {
    set clock_input [$gate findITerm CLK]
    $clock_input disconnect
    $clock_input connect [$block findNet clk]
    set x $pin_x
    set y $root_y
    set place "at the pin"
  }
  $gate setLocation [dbu $x] [dbu [expr {$y + $trunk_gate_offset}]]
  $gate setPlacementStatus PLACED
  lappend tree_nets [$gated_net getName]
  puts [format "Gate %s %s drives %d sinks on %s" [$gate getName] $place [llength $loads] [$gated_net getName]]
}
detailed_placement

# Route the trunk on the upper layers with its own spacing
require_layout_hooks
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net [list clk [$trunk_net getName]] {
  assign_ndr -ndr clock_trunk -net $net
  restrict_net_layers $trunk_layers [get_nets $net]
}
lappend tree_options {*}$trunk_tree_options
puts "Trunk nets routed on $trunk_layers with rule clock_trunk; [llength $tree_nets] nets below it for the tree builder"
