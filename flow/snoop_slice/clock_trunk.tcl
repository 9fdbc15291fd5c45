# Slice clock trunk

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set trunk_cells {}
set trunk_nets {}

# Place one trunk buffer, its input on a given net and its output on a new net
proc trunk_buffer {name master x y input_net} {
  global block trunk_cells trunk_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}

# Move a list of sink pins onto a net
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Sort the root net's loads: bank clock pins, clock gates, and the registers and macros of the hub
set bank_pins {}
set gate_pins {}
set hub_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "snoop_bank"} {
    lappend bank_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend hub_pins $iterm
  }
}
if {[llength $bank_pins] != 4} {
  error "the clock reaches [llength $bank_pins] bank clock pins, not 4"
}
puts "Clock sinks: [llength $bank_pins] bank pins, [llength $gate_pins] clock gates, [llength $hub_pins] hub registers and macros"

# Find the field's keep-out, where no trunk wire may run
set field ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set field [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {$field eq ""} {
  error "no M7 obstruction marks the field"
}
lassign $field field_x0 field_y0 field_x1 field_y1

# Root buffer beside the clock port
set port_point [centre_of [[$block findBTerm clk] getBBox]]
lassign [lmap value $port_point {microns $value}] port_x port_y
set root_net [trunk_buffer clk_trunk_root $trunk_root_buffer [expr {$port_x + 1.0}] $port_y $clock_net]

# Bank branches: along the hub to the field's west edge, where one buffer for each row turns up or down into the
# channel, along it to a split point midway between the row's two bank pins, and from there one matched branch to
# each pin
set turn_x [expr {$field_x0 - $trunk_turn_clearance}]
foreach row {north south} {
  set row_pins {}
  foreach iterm $bank_pins {
    lassign [lmap value [centre_of [$iterm getBBox]] {microns $value}] x y
    if {($row eq "north") == ($y > $port_y)} {
      lappend row_pins [list $x $y $iterm]
    }
  }
  set row_pins [lsort -real -index 0 $row_pins]
  if {[llength $row_pins] != 2} {
    error "the $row row has [llength $row_pins] bank clock pins, not 2"
  }
  lassign [lindex $row_pins 0] west_x pin_y
  lassign [lindex $row_pins 1] east_x
  set channel_y [expr {$row eq "north" ? ($field_y1 + $pin_y) / 2 : ($field_y0 + $pin_y) / 2}]
  set split_x [expr {($west_x + $east_x) / 2}]
  set turn_y [expr {$row eq "north" ? $port_y + $trunk_branch_offset : $port_y - $trunk_branch_offset}]
  set turn_net [trunk_buffer clk_trunk_${row}_turn $trunk_buffer $turn_x $turn_y $root_net]
  set split_net [trunk_buffer clk_trunk_${row}_split $trunk_buffer $split_x $channel_y $turn_net]
  set branch_nets {}
  foreach pin $row_pins side {west east} {
    lassign $pin x y iterm
    set bank [[$iterm getInst] getName]
    set offset [expr {$side eq "west" ? -$trunk_branch_offset : $trunk_branch_offset}]
    set branch_net [trunk_buffer clk_trunk_${row}_$side $trunk_branch_buffer [expr {$split_x + $offset}] $channel_y $split_net]
    move_sinks [list $iterm] $branch_net
    lappend branch_nets $branch_net
    puts [format "Branch to %s/clk at (%.1f, %.1f) from the split at (%.1f, %.1f)" $bank $x $y $split_x $channel_y]
  }
  lappend matched_nets $branch_nets

  # A third branch from each split point feeds the hub, the north one its free registers and the south one its
  # clock gates, so that the hub's clock shares the banks' trunk and wire up to the split
  set hub_branch_nets($row) [trunk_buffer clk_trunk_${row}_hub $trunk_branch_buffer $split_x \
    [expr {$row eq "north" ? $channel_y - $trunk_branch_offset : $channel_y + $trunk_branch_offset}] $split_net]
}

# Hub tap at the centre of the hub's sinks, with the clock gates beside it. The gates have a feed of their own, so
# that the delay stage can clock the registers behind them with the others.
set sum_x 0.0
set sum_y 0.0
foreach iterm $hub_pins {
  lassign [centre_of [[$iterm getInst] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set hub_x [microns [expr {$sum_x / [llength $hub_pins]}]]
set hub_y [microns [expr {$sum_y / [llength $hub_pins]}]]
set hub_feed [trunk_buffer clk_trunk_hub $trunk_buffer [expr {$hub_x - 2.0}] $hub_y $hub_branch_nets(north)]
set hub_net [trunk_buffer clk_trunk_hub_tap $trunk_buffer $hub_x $hub_y $hub_feed]
move_sinks $hub_pins $hub_net
set gate_feed [trunk_buffer clk_trunk_gates $trunk_buffer [expr {$hub_x - 2.0}] [expr {$hub_y + 1.0}] $hub_branch_nets(south)]
set gate_net [trunk_buffer clk_trunk_gates_tap $trunk_buffer $hub_x [expr {$hub_y + 1.0}] $gate_feed]
move_sinks $gate_pins $gate_net
set gated_nets {}
set ::hub_free_registers {}
set ::hub_gated_registers {}
foreach iterm $hub_pins {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend ::hub_free_registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  $gate setLocation [dbu [expr {$hub_x + 2.0}]] [dbu $hub_y]
  set gated [[$gate findITerm GCLK] getNet]
  lappend gated_nets $gated
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal] || [$sink getSigType] eq "CLOCK" || [[$sink getMTerm] getSigType] eq "CLOCK"} {
      if {[$sink getInst] ne $gate && ![[[$sink getInst] getMaster] isBlock]} {
        lappend ::hub_gated_registers [[$sink getInst] getName]/[[$sink getMTerm] getName]
      }
    }
  }
}
puts [format "Hub tap at (%.1f, %.1f) um, %d gates moved beside it, %d free and %d gated registers" $hub_x $hub_y \
  [llength $gate_pins] [llength $::hub_free_registers] [llength $::hub_gated_registers]]

# Legalize the trunk and hold it
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Route the trunk wide and high
apply_clock_trunk_rules

# Hand the hub tap and every gated net to the tree builder, without the bank pins' latencies, which the matched
# branches and the hub's delay stage replace
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == snoop_bank" *] -filter "name == clk"]
set tree_options {}
set tree_nets [lmap net [concat [list $hub_net] $gated_nets] {$net getName}]

# Other clocks get their trees from their ports as before
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ne "clk"} {
      lappend tree_nets [[[$block findBTerm $name] getNet] getName]
    }
  }
}
