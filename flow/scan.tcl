# Scan swap and stitch

# Name the scan twin of a flop master, or nothing
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverted size flavor]} {
    return ""
  }
  return "SDF${edge}x${size}_ASAP7_75t_$flavor"
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$iterm eq "NULL" || $iterm eq ""} {
      return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$source getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# List the flops that scan takes: those with a twin, minus the excluded ones
proc scan_candidates {} {
  global scan_exclude
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq ""} {
      continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend found $inst
    }
  }
  return $found
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7} [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

# Replace one flop by its scan twin with the same name and nets
proc swap_flop {inst scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [scan_twin $master_name]]
  set nets {}
  foreach pin {CLK D Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # Keep the true output of a Q flop by an inverter, since every scan twin has only QN
  if {[dict exists $nets Q]} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor
    set inverted [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan findITerm QN] connect $inverted
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$flavor] "${name}_scan_inv"]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  return $scan
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops from a start point to an end point: nearest neighbour, then 2-opt
proc order_chain {flops start end} {
  set points [list $start]
  set names [list {}]
  set left {}
  foreach inst $flops {
    lappend left [list [instance_centre $inst] $inst]
  }
  set current $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance [distance $current [lindex $left 0 0]]
    for {set k 1} {$k < [llength $left]} {incr k} {
      set d [distance $current [lindex $left $k 0]]
      if {$d < $best_distance} {
        set best $k
        set best_distance $d
      }
    }
    set current [lindex $left $best 0]
    lappend points $current
    lappend names [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  lappend points $end
  lappend names {}

  set last [expr {[llength $points] - 2}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
                          + [distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
        set after [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $j]]
                         + [distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        if {$after < $before} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set names [lreplace $names $i $j {*}[lreverse [lrange $names $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $names 1 end-1]
}

# Split flops into groups of nearly equal size by x
proc split_by_x {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [instance_centre $inst] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  set total [llength $keyed]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set next [expr {($k + 1) * $total / $count}]
    set group {}
    foreach item [lrange $keyed $first [expr {$next - 1}]] {
      lappend group [lindex $item 1]
    }
    lappend groups $group
  }
  return $groups
}

# Find the net on a flop's output, making one where it has none
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from a net through a buffer, reusing a buffer already there
proc drive_port {port_name net flavor} {
  set block [ord::get_db_block]
  set port_net [port_net $port_name]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[string match BUF* [[$driver getMaster] getName]] && [llength $inputs] == 1} {
      set old [[lindex $inputs 0] getNet]
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $net
      remove_dead_ties $old
      return
    }
    $iterm disconnect
    if {[llength $inputs] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor] "${port_name}_scan_buf"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Remove a tie cell that has lost its last load
proc remove_dead_ties {net} {
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Put a segment between a scan input port and its loads, and end it at a port or pin
proc stitch_segment {start_port end flops flavor} {
  set start_net [port_net $start_port]
  set loads {}
  foreach iterm [$start_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set net $start_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  if {$end ne "" && [string first / $end] < 0} {
    drive_port $end $net $flavor
  }
  return $net
}
