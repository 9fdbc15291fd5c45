# Slice port buffers

# Move the buffer of each north or south port that lies over a bank to the band edge straight across the bank.
# The port's wire then runs on M7, the one layer over the bank. Left to the legalizer, the buffer goes to the nearest
# channel, and its wire must run along the die edge, where the bank leaves no layer in that direction.
set block [ord::get_db_block]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Buffer the inputs that buffer_ports skips because the flow holds them by case analysis. Synthesis can leave
# such a port driving many cells, and scan shift still switches it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] in $clock_ports || [llength [$net getITerms]] < 2} {
    continue
  }
  set base [regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${base}_port_buffer \
    -net_name ${base}_buffered
  puts "Buffered port [$bterm getName] under case analysis"
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMax] >= [$die yMax]} {
    set side north
  } elseif {[$pin yMin] <= [$die yMin]} {
    set side south
  } else {
    continue
  }

  # Find the bank under the port
  set under ""
  foreach bank $banks {
    set box [$bank getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && ($side eq "north" ? [$box yMax] >= [$die yMax] - $row_height : [$box yMin] <= [$die yMin] + $row_height)} {
      set under $box
    }
  }
  if {$under eq ""} {
    continue
  }

  # Move the port's buffer across the bank
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  if {[llength $iterms] != 1} {
    error "port [$bterm getName] has [llength $iterms] cells on its net, not one buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set width [[$buffer getMaster] getWidth]
  set target_y [expr {$side eq "north" ? [$under yMin] - $row_height : [$under yMax]}]
  $buffer setLocation [expr {$x - $width / 2}] $target_y
  $buffer setPlacementStatus PLACED
  incr moved

  # Keep repair off the wire across the bank, where any buffer that it adds lands in a channel
  $net setDoNotTouch 1
}
puts "Moved $moved port buffers to the band edge across the banks"
