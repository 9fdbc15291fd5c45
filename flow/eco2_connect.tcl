# Revision 2.1 spare connections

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
puts "ECO: start from $::env(ECO_START)"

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

proc loads_of {net master_pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find accept_open's terms: the idle decode of the BIST state and clk_ready
set state0 [pin_net [register u_bist.state\[0\]] QN]
set state1 [pin_net [register u_bist.state\[1\]] QN]
set state2 [pin_net [register u_bist.state\[2\]] QN]
set decodes {}
foreach inst [loads_of $state1 AND3x*] {
  set inputs [lmap pin {A B C} {[pin_net $inst $pin] getName}]
  if {[$state2 getName] in $inputs} {
    lappend decodes $inst
  }
}
if {[llength $decodes] != 1} {
  error "ECO: [llength $decodes] AND3 gates decode state\[2:1\], expected one"
}
set decode [lindex $decodes 0]
set third {}
foreach pin {A B C} {
  set net [pin_net $decode $pin]
  if {$net ne $state1 && $net ne $state2} {
    set third $net
  }
}
if {[pin_net [driver $third INVx*] A] ne $state0} {
  error "ECO: the idle decode's third input is not the inverse of state\[0\]"
}
set idle_inverters [loads_of [pin_net $decode Y] INVx*]
if {[llength $idle_inverters] != 1} {
  error "ECO: the idle decode drives [llength $idle_inverters] inverters, expected one"
}
set idle_inverse [pin_net [lindex $idle_inverters 0] Y]
set clk_ready_inverse [pin_net [register u_bist.clk_ready] QN]

# Find the stall term at the stall flop
set stalled [register u_registers.stalled]
set stall_term [pin_net $stalled D]
driver $stall_term AND3x*

# Find the read data inputs of bits 8 and 9 and the ID-load term in bit 8's cone
set data8 [register u_apb.apb_prdata\[8\]]
set data9 [register u_apb.apb_prdata\[9\]]
set next8 [pin_net $data8 D]
set next9 [pin_net $data9 D]
set value8 [driver [pin_net [driver $next8 AO32x*] A2] AO221x*]
set id_load [pin_net $value8 C]
driver $id_load NOR2x*
driver $next9 AO332x*
puts "ECO: idle inverse [$idle_inverse getName], clk_ready inverse [$clk_ready_inverse getName],\
  stall term [$stall_term getName], bit 8 [$next8 getName], bit 9 [$next9 getName], ID load [$id_load getName]"

# Check that each spare is still free: inputs on its group's tie net, output open
proc spare {name master_pattern} {
  set inst [instance $name]
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "ECO: $name is a [[$inst getMaster] getName], not $master_pattern"
  }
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
  # Lift the hold that keeps repair off the spare and its tie net while it is reconnected
  $inst setDoNotTouch 0
  [[ord::get_db_block] findNet spare_${group}_low] setDoNotTouch 0
  return $inst
}

set changed {}
proc new_net {name} {
  global changed
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  dict set changed $name 1
  return $net
}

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

# Register accept_open in spare group 2's flop
set accept_nor [spare spare_2_nor NOR2x*]
set accept_flop [spare spare_2_flop SDFH*]
set accept_open [new_net eco2_accept_open]
reconnect $accept_nor A $idle_inverse
reconnect $accept_nor B $clk_ready_inverse
reconnect $accept_nor Y $accept_open
reconnect $accept_flop D $accept_open

# AND the stall term with the registered accept_open
set stall_inverter [spare spare_2_inverter INVx*]
set stall_gate [spare spare_2_aoi AOI21x*]
set term_inverse [new_net eco2_stall_term_inverse]
set stall_next [new_net eco2_stall_next]
reconnect $stall_inverter A $stall_term
reconnect $stall_inverter Y $term_inverse
reconnect $stall_gate A1 $term_inverse
reconnect $stall_gate A2 $term_inverse
reconnect $stall_gate B [pin_net $accept_flop QN]
reconnect $stall_gate Y $stall_next
reconnect $stalled D $stall_next

# Clear bit 8 of the ID in spare group 3
set data8_inverter [spare spare_3_inverter INVx*]
set data8_gate [spare spare_3_nor NOR2x*]
set data8_inverse [new_net eco2_data8_inverse]
set data8_next [new_net eco2_data8_next]
reconnect $data8_inverter A $next8
reconnect $data8_inverter Y $data8_inverse
reconnect $data8_gate A $data8_inverse
reconnect $data8_gate B $id_load
reconnect $data8_gate Y $data8_next
reconnect $data8 D $data8_next

# Set bit 9 of the ID in spare group 3
set data9_gate [spare spare_3_aoi AOI21x*]
set data9_inverter [spare spare_3_nand NAND2x*]
set data9_inverse [new_net eco2_data9_inverse]
set data9_next [new_net eco2_data9_next]
reconnect $data9_gate A1 $next9
reconnect $data9_gate A2 $next9
reconnect $data9_gate B $id_load
reconnect $data9_gate Y $data9_inverse
reconnect $data9_inverter A $data9_inverse
reconnect $data9_inverter B $data9_inverse
reconnect $data9_inverter Y $data9_next
reconnect $data9 D $data9_next

# Hold the used spares and the tie nets again
foreach inst [list $accept_nor $stall_inverter $stall_gate $data8_inverter $data8_gate $data9_gate $data9_inverter] {
  $inst setDoNotTouch 1
}
foreach name {spare_2_low spare_3_low} {
  [$block findNet $name] setDoNotTouch 1
}

# Read setup at SS and hold at FF through the changed outputs, on placement estimates
estimate_parasitics -placement
set report $results/reports/eco2_connect.rpt
file delete -force $report
foreach {label pin} {accept_open spare_2_nor/Y accept_seen spare_2_flop/QN stall_next spare_2_aoi/Y \
    data8_next spare_3_nor/Y data9_next spare_3_nand/Y} {
  set slacks {}
  foreach {delay corner} [list max $setup_corner min $hold_corner] {
    report_checks -path_delay $delay -corner $corner -through [get_pins $pin] -format full_clock_expanded >> $report
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through [get_pins $pin]] 0]
    lappend slacks [get_property $path slack]
  }
  puts [format "ECO before route: %s setup %.1f ps at %s, hold %.1f ps at %s" $label [lindex $slacks 0] \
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
set file [open $results/eco2_nets.txt w]
puts $file [join $names \n]
close $file
puts "ECO: [llength $names] changed nets: [join $names]"

# Write the connected database, its DEF and its netlist
save_stage eco2_connect
write_verilog -remove_cells $physical_cells $results/eco2_connect.v
puts "Wrote $results/eco2_connect.v"
