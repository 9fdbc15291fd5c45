# ECO connections on the released slice

source flow/backend.tcl
read_corner_libraries $analysis_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach clock_file $block_clock_files {
  source $clock_file
}
file mkdir $results/reports
set block [ord::get_db_block]
set eco $::env(ECO)
puts "ECO: $eco from $::env(ECO_START)"

# Index the registers by their RTL names, without escapes and the suffix that synthesis appends
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_\w+_$} [string map {\\ ""} [$inst getName]] "" name
    dict lappend registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "ECO: no single register $name"
  }
  return [dict get $registers $name]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net master_pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master_pattern [[$inst getMaster] getName]]} {
        error "ECO: [$net getName] is driven by [[$inst getMaster] getName], not $master_pattern"
      }
      return $inst
    }
  }
  error "ECO: [$net getName] has no driving cell"
}

# Follow a net back through buffers to the net that the first other cell drives
proc through_buffers {net} {
  while {1} {
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [pin_net [$iterm getInst] A]
      }
    }
    if {$source eq ""} {
      return $net
    }
    set net $source
  }
}

# Find the revision's terms
set terms [dict create]
source $::env(ECO_TERMS)
dict for {name net} $terms {
  puts "ECO: term $name is [$net getName]"
}

# Check that each spare is still free: inputs on its group's tie net, logic outputs open. A spare flop must hang on
# an ungated leaf of clk, so that the new register is clocked as the RTL's.
proc spare {name} {
  set inst [instance $name]
  regexp {^spare_(\d+)_} $name -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin in {A A1 A2 B D}} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_low"} {
        error "ECO: $name/$pin is not on spare_${group}_low"
      }
    }
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && [$iterm getNet] ne "NULL"} {
      error "ECO: $name/$pin already drives [[$iterm getNet] getName]"
    }
  }
  if {[[$inst getMaster] isSequential]} {
    set net [pin_net $inst CLK]
    while {[$net getName] ne "clk"} {
      set source [driver $net *]
      set master [[$source getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        error "ECO: $name's clock passes $master [$source getName], so it is not on an ungated leaf of clk"
      }
      set net [pin_net $source A]
    }
  }

  # Lift the hold that keeps repair off the spare and its tie net while it is reconnected
  $inst setDoNotTouch 0
  [[ord::get_db_block] findNet spare_${group}_low] setDoNotTouch 0
  return $inst
}

set changed {}
proc reconnect {inst pin net} {
  global changed
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  puts "ECO: [$inst getName]/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

# Resolve the plan's cells and nets, checking every spare before any is changed
set rows {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "ECO: plan line has [llength $fields] fields, expected 4: $line"
  }
  lappend rows [lrange $fields 0 2]
}
close $file
set spares {}
foreach row $rows {
  set cell [lindex $row 0]
  if {![string match register:* $cell] && ![dict exists $spares $cell]} {
    dict set spares $cell [spare $cell]
  }
}
set new_nets {}
foreach row $rows {
  lassign $row cell pin name
  if {[string match register:* $cell]} {
    set inst [register [string range $cell 9 end]]
  } else {
    set inst [dict get $spares $cell]
  }
  if {[string match term:* $name]} {
    set net [dict get $terms [string range $name 5 end]]
  } elseif {[string match pin:* $name]} {
    lassign [split [string range $name 4 end] /] other other_pin
    set net [pin_net [instance $other] $other_pin]
  } elseif {[string match ${eco}_* $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      lappend new_nets $name
    }
  } else {
    error "ECO: net $name is neither a term, a pin nor a new ${eco} net"
  }
  reconnect $inst $pin $net
}
puts "ECO: [llength $rows] connections, [dict size $spares] spare cells, [llength $new_nets] new nets"

# Hold the used spare gates and the tie nets again
set tie_nets {}
dict for {name inst} $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  regexp {^spare_(\d+)_} $name -> group
  dict set tie_nets spare_${group}_low 1
}
foreach name [dict keys $tie_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# Read setup at SS and hold at FF through every new net's driver, on placement estimates
estimate_parasitics -placement
set report $results/reports/${eco}_connect.rpt
file delete -force $report
foreach name $new_nets {
  set net [$block findNet $name]
  set pin {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$pin eq ""} {
    error "ECO: new net $name has no driver"
  }
  set slacks {}
  foreach {delay corner} [list max $setup_corner min $hold_corner] {
    report_checks -path_delay $delay -corner $corner -through $pin -format full_clock_expanded >> $report
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $pin] 0]
    if {$path eq ""} {
      error "ECO: no timed path through $name"
    }
    lappend slacks [get_property $path slack]
  }
  puts [format "ECO before route: %s setup %.1f ps at %s, hold %.1f ps at %s" $name [lindex $slacks 0] \
    $setup_corner [lindex $slacks 1] $hold_corner]
}

# Remove the wires of every changed net, so that only they are routed again
set names [lsort [dict keys $changed]]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $results/${eco}_nets.txt w]
puts $file [join $names \n]
close $file
puts "ECO: [llength $names] changed nets: [join $names]"

# Write the connected database, its DEF and its netlist
save_stage ${eco}_connect
write_verilog -remove_cells $physical_cells $results/${eco}_connect.v
puts "Wrote $results/${eco}_connect.v"
