# Slice port wires across the banks

# List each north or south port that lies over a bank, with its net, its one buffer and the edge of the bank under it.
# The port's wire runs on M7, the one layer over a bank, from a buffer at the band edge straight across the bank.
proc bank_port_wires {} {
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

  set wires {}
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
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] != 1} {
      error "port [$bterm getName] has [llength $iterms] cells on its net, not one buffer"
    }
    set target_y [expr {$side eq "north" ? [$under yMin] - $row_height : [$under yMax]}]
    lappend wires [list $bterm $net [[lindex $iterms 0] getInst] $x $target_y]
  }
  return $wires
}

# Hold each wire across a bank and its buffer. Timing repair otherwise prices the wire at the platform's average
# layer, puts repeaters on it, and those can only stand in a channel, so the wire detours round the bank.
proc hold_bank_port_wires {} {
  set held 0
  foreach wire [bank_port_wires] {
    lassign $wire bterm net buffer
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    incr held
  }
  puts "Held $held port wires across the banks with their buffers"
}
