# Slice scan output muxes

# Move the last bypass mux of each chain to the mouth of the channel beside the bank that feeds it, on the side of
# the chain's south port. Placed by the pull of its nets alone, the mux of the east bank's chains stands west of the
# channel, so the route runs west along the band, back to the channel and down it to the port.
set block [ord::get_db_block]

# Driver of a net, followed back past buffers
proc source_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }

  # Find the cell that drives the port and the bank output among its inputs
  set driver [source_driver [$bterm getNet]]
  if {$driver eq ""} {
    error "no cell drives [$bterm getName]"
  }
  set mux [$driver getInst]
  set bank ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [source_driver [$iterm getNet]]
    if {$source ne "" && [[[$source getInst] getMaster] isBlock] && [[$source getMTerm] getName] eq "scan_out\[$index\]"} {
      set bank [$source getInst]
      set bank_pin [$source getBBox]
    }
  }
  if {$bank eq ""} {
    puts "Chain $index: [$mux getName] takes no bank output, left where placed"
    continue
  }

  # Find the channel on the port's side of the bank and the band edge of its pins
  set box [$bank getBBox]
  set port_x [lindex [pin_centre $bterm] 0]
  set west [expr {$port_x < ([$box xMin] + [$box xMax]) / 2}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set gap ""
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $bank} {
      continue
    }
    set near [$other getBBox]
    if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$west ? $edge - [$near xMax] : [$near xMin] - $edge}]
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set gap $distance
    }
  }
  if {$gap eq ""} {
    set gap 0
  }
  set x [expr {$west ? $edge - $gap / 2 : $edge + $gap / 2}]
  set pin_y [expr {([$bank_pin yMin] + [$bank_pin yMax]) / 2}]
  set inward [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? 1 : -1}]
  set y [expr {$pin_y + $inward * [dbu 1.0]}]
  $mux setLocation [expr {$x - [[$mux getMaster] getWidth] / 2}] $y
  $mux setPlacementStatus FIRM
  lappend held_cells $mux
  puts [format "Chain %s: %s moved to %.1f %.1f um, beside %s" $index [$mux getName] [microns $x] \
    [microns $y] [$bank getName]]
}
