# Flat timing of the slice and its banks

set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set banks $::env(FLAT_BANKS)
set report_path $::env(FLAT_REPORT)
set passed 0
set failed 0

proc progress {text} {
  global mode corner
  puts "flat-timing $mode $corner: $text"
  flush stdout
}

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
  flush stdout
}

proc ps {value} {
  return [format %+.1f $value]
}

# Time of a pin property, empty where the pin is not timed
proc time_of {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Arrival or required time of a pin on one side, the worse of rise and fall, empty where the pin is not timed
# The required time is the arrival plus the slack, because the timer has no property for it.
proc pin_time {pin kind side} {
  set times {}
  foreach edge {rise fall} {
    set arrival [time_of $pin arrival_${side}_$edge]
    if {$arrival eq ""} {
      continue
    }
    if {$kind eq "arrival"} {
      lappend times $arrival
      continue
    }
    set slack [time_of $pin slack_${side}_$edge]
    if {$slack ne ""} {
      lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {$times eq ""} {
    return ""
  }
  set later [expr {($kind eq "arrival") == ($side eq "max")}]
  return [expr {$later ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# Leaf pins of a net, without the bank's port pins
proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}

proc by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $objects]
}

source [file join [file dirname [info script]] port_paths.tcl]

# Read the slice's ports as sign-off reads them: each clock's reference register and each port's worst paths,
# from the slice alone with the bank's timing views
set slice_path $::env(FLAT_SLICE_PORTS)
set references [dict create]
set slice_rows [dict create]
set handle [open $slice_path]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    reference {
      lassign $fields kind clock pin
      if {[dict exists $references $clock]} {
        error "$slice_path names two reference registers of $clock"
      }
      dict set references $clock $pin
    }
    port {
      if {[llength $fields] != 9} {
        error "$slice_path: can't read '$line'"
      }
      lassign $fields kind name direction side slack way clock start end
      dict set slice_rows $name,$side [list $direction $slack $way $clock $start $end]
    }
    design - "" {}
    default {
      if {![string match #* $line]} {
        error "$slice_path: can't read '$line'"
      }
    }
  }
}
close $handle
if {![dict size $references] || ![dict size $slice_rows]} {
  error "$slice_path holds no reference register or no port"
}

# Read the corner's cells and macros
progress "reading Liberty, netlists and parasitics"
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# Link the slice over the bank's own netlist
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design snoop_slice

# Read the top's parasitics and the bank's under each copy
proc read_parasitics {} {
  global banks
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}

# Record each query of the constraints that finds nothing
# Queries from the sign-off command's SDC procedures are left out, because they look up every register and may
# rightly find nothing.
set unmatched {}
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc query_origin {} {
  for {set level 2} {$level < [info frame]} {incr level} {
    set frame [info frame -$level]
    if {[dict exists $frame file]} {
      return "[dict get $frame file]:[dict get $frame line]"
    }
  }
  return "$::env(FLAT_TOP_SDC) or a file that it sources"
}

# Read the bank's own constraints of this mode first, and hold every copy's inner pins
# They run in a separate interpreter that keeps their case analysis, derates on library cells, clock uncertainty and
# port budgets. Any other command stops the read, so that nothing the bank was timed with is dropped unnoticed.
# Clocks, drivers and loads come from the flat design.
set first [lindex $banks 0]
set bank_ports [dict create]
foreach pin [get_pins $first/*] {
  dict set bank_ports [string range [get_full_name $pin] [string length $first/] end] [get_property $pin direction]
}
set budgets [dict create]
set port_cases [dict create]
set pin_cases {}
set derates {}
set clock_ports {}
set uncertainty [dict create setup 0.0 hold 0.0]

proc bank_ignore {args} {
  return ""
}

proc bank_source {child file} {
  if {[string match /opt/signoff/* $file]} {
    return
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  $child eval $text
}

proc port_matches {pattern name} {
  set base [regsub {\[\d+\]$} $name ""]
  if {[string match $pattern $name] || [string match $pattern $base] || $pattern eq $name} {
    return 1
  }
  return 0
}

proc bank_get_ports {args} {
  global bank_ports
  set found {}
  foreach pattern [lindex $args end] {
    foreach name [dict keys $bank_ports] {
      if {[port_matches $pattern $name]} {
        lappend found [list port $name]
      }
    }
  }
  if {$found eq ""} {
    error "get_ports [lindex $args end] matches no port of the bank"
  }
  return $found
}

proc bank_all {direction} {
  global bank_ports
  set found {}
  dict for {name dir} $bank_ports {
    if {$dir eq $direction} {
      lappend found [list port $name]
    }
  }
  return $found
}

proc bank_delete {list remove} {
  set kept {}
  foreach item $list {
    if {$item ni $remove} {
      lappend kept $item
    }
  }
  return $kept
}

proc bank_get_pins {args} {
  return [list [list pins [lindex $args end]]]
}

proc bank_get_lib_cells {args} {
  return [list [list lib_cells [lindex $args end]]]
}

proc bank_get_clocks {args} {
  return [list [list clock [lindex $args end]]]
}

proc bank_create_clock {args} {
  global clock_ports
  foreach object [lindex $args end] {
    if {[lindex $object 0] eq "port"} {
      lappend clock_ports [lindex $object 1]
    }
  }
}

proc bank_at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc bank_uncertainty {args} {
  global uncertainty
  set value [lindex $args end-1]
  foreach side {setup hold} {
    if {"-$side" in $args || !("-setup" in $args || "-hold" in $args)} {
      dict set uncertainty $side $value
    }
  }
}

proc bank_derate {args} {
  global derates
  set objects [lindex $args end]
  if {[string is double -strict $objects]} {
    return
  }
  foreach object $objects {
    if {[lindex $object 0] ne "lib_cells"} {
      error "set_timing_derate on [lindex $object 0] has no meaning in the flat run"
    }
    lappend derates [list [lrange $args 0 end-1] [lindex $object 1]]
  }
}

proc bank_case {value objects} {
  global port_cases pin_cases
  foreach object $objects {
    lassign $object kind name
    if {$kind eq "port"} {
      dict set port_cases $name $value
    } elseif {$kind eq "pins"} {
      lappend pin_cases [list $value $name]
    } else {
      error "set_case_analysis on $kind has no meaning in the flat run"
    }
  }
}

proc bank_delay {direction args} {
  global budgets
  set sides {}
  set value ""
  set index 0
  while {$index < [llength $args] - 1} {
    set word [lindex $args $index]
    switch -- $word {
      -max - -min { lappend sides [string range $word 1 end] }
      -clock - -reference_pin - -clock_fall { incr index }
      -add_delay - -network_latency_included - -source_latency_included {}
      default { set value $word }
    }
    incr index
  }
  if {![string is double -strict $value]} {
    error "set_${direction}_delay without a delay: $args"
  }
  if {$sides eq ""} {
    set sides {max min}
  }
  foreach object [lindex $args end] {
    foreach side $sides {
      dict set budgets $direction,$side,[lindex $object 1] $value
    }
  }
}

set bank_sdc [interp create]
$bank_sdc eval {
  proc unknown {args} {
    error "[lindex $args 0] has no meaning in the flat run"
  }
}
foreach command {set_driving_cell set_load} {
  $bank_sdc alias $command bank_ignore
}
$bank_sdc alias source bank_source $bank_sdc
$bank_sdc alias create_clock bank_create_clock
$bank_sdc alias get_ports bank_get_ports
$bank_sdc alias all_inputs bank_all input
$bank_sdc alias all_outputs bank_all output
$bank_sdc alias delete_from_list bank_delete
$bank_sdc alias get_pins bank_get_pins
$bank_sdc alias get_lib_cells bank_get_lib_cells
$bank_sdc alias get_clocks bank_get_clocks
$bank_sdc alias at_mean_arrival bank_at_mean_arrival
$bank_sdc alias set_clock_uncertainty bank_uncertainty
$bank_sdc alias set_timing_derate bank_derate
$bank_sdc alias set_case_analysis bank_case
$bank_sdc alias set_input_delay bank_delay input
$bank_sdc alias set_output_delay bank_delay output

progress "reading the bank's view from $::env(FLAT_BANK_SDC)"
set bank_read [expr {![catch {bank_source $bank_sdc $::env(FLAT_BANK_SDC)} error]}]
verdict constraints/bank $bank_read [expr {$bank_read ? "[llength $pin_cases] case analyses on inner pins, [dict size $port_cases] on ports, [llength $derates] derates, [dict size $budgets] port budgets" : "$::env(FLAT_BANK_SDC) stopped: $error"}]
interp delete $bank_sdc

# Hold every copy's inner pins
foreach case $pin_cases {
  lassign $case value pattern
  foreach bank $banks {
    set pins [get_pins -quiet $bank/$pattern]
    if {[llength $pins] == 0} {
      lappend unmatched "$::env(FLAT_BANK_SDC): set_case_analysis $value on $bank/$pattern"
      continue
    }
    set_case_analysis $value $pins
  }
}

# Count the slice's port delays from sign-off's reference registers
# In the flat design the clock arrival helper would take its mean over the banks' registers too, which sign-off,
# timing each bank by its Liberty view, never sees. The helper is still loaded for its guard on input delays, and
# the constraints' own loads of it are skipped.
source /opt/signoff/sdc.tcl
rename ::at_mean_arrival {}
rename ::mean_clock_arrival {}

proc at_mean_arrival {clock} {
  global references
  if {![dict exists $references $clock]} {
    error "at_mean_arrival $clock: the slice alone named no reference register of $clock"
  }
  set pin [get_pins -quiet [dict get $references $clock]]
  if {[llength $pin] != 1} {
    error "at_mean_arrival $clock: the reference register [dict get $references $clock] is not in the flat design"
  }
  return [list -clock $clock -reference_pin $pin]
}

proc mean_clock_arrival {args} {
  error "mean_clock_arrival $args: the flat run takes the slice's reference registers only"
}

rename ::source ::flat_source
proc ::source {args} {
  if {[string match /opt/signoff/* [lindex $args end]]} {
    return
  }
  uplevel 1 [list ::flat_source {*}$args]
}

# Watch the slice's queries
# Each query is passed on as a built list, because the timer's warning for a name that matches nothing reads the
# calling command as a list, which the text {*}$args is not.
foreach command $watched {
  rename ::$command ::unwatched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [linsert $args 0 ::unwatched_COMMAND]]
    if {[llength $found] == 0} {
      set origin [query_origin]
      if {![string match /opt/signoff/* $origin]} {
        lappend ::unmatched "$origin: COMMAND $args"
      }
    }
    return $found
  }]
}

# Read the slice's constraints after the clock tree, as sign-off does
progress "reading $::env(FLAT_TOP_SDC), reference registers [join [dict values $references] {, }]"
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::env(FLAT_TOP_SDC)]} error]} {
  verdict constraints/read 0 "$::env(FLAT_TOP_SDC) stopped: $error"
}

foreach command $watched {
  rename ::$command {}
  rename ::unwatched_$command ::$command
}
rename ::source {}
rename ::flat_source ::source

# Time as sign-off does
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the bank's macros
foreach derate $derates {
  lassign $derate options patterns
  set cells [get_lib_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    lappend unmatched "$::env(FLAT_BANK_SDC): set_timing_derate $options on $patterns"
    continue
  }
  set_timing_derate {*}$options $cells
}

# Report unmatched constraints
foreach item $unmatched {
  verdict constraints/match 0 "[string map [list [pwd]/ ""] $item] matches nothing"
}
if {$unmatched eq ""} {
  verdict constraints/match 1 "every query of the slice's and the bank's constraints matches the flat design"
}

# Read the parasitics after the constraints, because the timer keeps each net's reduced model from before a later load
read_parasitics

# Check parasitics on every loaded net
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation \n]
set start [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set missing {}
if {$start < 0} {
  verdict parasitics 0 "report_parasitic_annotation gave no count of unannotated drivers"
} else {
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      break
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  verdict parasitics [expr {$missing eq ""}] "[llength $missing] loaded nets without parasitics[expr {$missing eq "" ? "" : ": [lrange $missing 0 4]"}]"
}

# Check the bank's constant ports against the flat design
foreach bank $banks {
  dict for {name value} $port_cases {
    set loads [leaf_pins [get_nets $bank/$name] input]
    set seen [lsort -unique [lmap pin $loads { sta::pin_sim_logic_value $pin }]]
    verdict case/$bank/$name [expr {$seen eq $value}] "[expr {$seen eq "" ? "no load" : $seen}] in the flat design, $value in the bank's constraints"
  }
}

# Worst endpoints of a path search
proc worst_ends {ends count} {
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

proc describe {row} {
  lassign $row slack from to
  return "[ps $slack] ps, $from to $to"
}

# Worst path of a search, as {slack from to}, or nothing
proc worst_path {args} {
  set row [lindex [worst_ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 1] 0]
  return [expr {$row ne "" && [finite [lindex $row 0]] ? $row : ""}]
}

# Find the macros of both levels, their inputs other than clocks, the BIST flags and the startpoints of each class
# A BIST leg starts at a register of a BIST controller, the top's or a copy's, which also drives every copy's bist_*
# pins. The flags are the controllers' mode registers. Every other register, macro and input starts a functional path.
set macros {}
foreach cell $::env(FLAT_MACRO_CELLS) {
  lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $cell"]
}
set macros [by_name $macros]
set macro_inputs {}
foreach macro $macros {
  lappend macro_inputs {*}[get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
}
set bist_cells [get_cells -quiet $::env(FLAT_BIST_CELLS)]
set flag_cells [get_cells -quiet $::env(FLAT_TOP_FLAG)]
set bank_flags [dict create]
foreach bank $banks {
  lappend bist_cells {*}[get_cells -quiet $bank/$::env(FLAT_BIST_CELLS)]
  dict set bank_flags $bank [get_cells -quiet $bank/$::env(FLAT_BANK_FLAG)]
  lappend flag_cells {*}[dict get $bank_flags $bank]
}
set flag_names [lmap cell $flag_cells { get_full_name $cell }]
set leg_cells {}
set seen [dict create]
foreach cell $bist_cells {
  dict set seen [get_full_name $cell] 1
  if {[get_full_name $cell] ni $flag_names} {
    lappend leg_cells $cell
  }
}
set functional_starts {}
foreach cell [concat [all_registers -cells] $macros] {
  set name [get_full_name $cell]
  if {![dict exists $seen $name]} {
    dict set seen $name 1
    lappend functional_starts $cell
  }
}
foreach port [timed_ports] {
  if {[get_property $port direction] eq "input"} {
    lappend functional_starts $port
  }
}

# Start the report
set slack_limit $::env(FLAT_SLACK_LIMIT)
set report [open $report_path w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "Parasitics: $::env(FLAT_TOP_SPEF), and $::env(FLAT_BANK_SPEF) under $banks"
puts $report "Slice reference registers from $slice_path: [join [dict values $references] {, }]"
close $report

# Time setup and hold over the whole design
if {$check eq "timing"} {
  progress "timing setup and hold"
  foreach {delay name} {max setup min hold} {
    set wns [sta::worst_slack -$delay]
    set tns [sta::total_negative_slack -$delay]
    set worst [worst_ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] 5]
    set misses [worst_ends [find_timing_paths -path_delay $delay -slack_max [expr {$slack_limit - 0.001}] \
      -group_path_count 100000 -endpoint_path_count 1] 100000]
    puts "flat-timing $mode $corner: $name WNS [ps $wns] ps, TNS [ps $tns] ps"
    foreach row $worst {
      puts "  $name [describe $row]"
    }
    foreach row [lrange $misses 0 49] {
      puts "  $name miss [describe $row]"
    }
    if {[llength $misses] > 50} {
      puts "  [expr {[llength $misses] - 50}] more $name misses in $report_path"
    }
    verdict $name/$mode/$corner [expr {$wns >= $slack_limit}] "WNS [ps $wns] ps, TNS [ps $tns] ps, [llength $misses] endpoints below [ps $slack_limit] ps"
    set report [open $report_path a]
    puts $report "\n$name: WNS [ps $wns] ps, TNS [ps $tns] ps"
    foreach row $misses {
      puts $report "miss [describe $row]"
    }
    close $report
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end >> $report_path
    report_checks -path_delay $delay -fields {slew cap fanout} -digits 1 >> $report_path
  }

  # Compare the slack at each of the slice's own ports with the slice alone
  # Where the worst path stays inside the top in both analyses the two must agree. A path into or out of a bank is
  # timed by the bank's netlist here and by its Liberty view there, so those ports are listed apart.
  progress "comparing the slice's own ports with the slice alone"
  set agreement_limit $::env(FLAT_AGREEMENT_PS)
  set compared [dict create]
  set apart {}
  set untimed 0
  set rows {}
  set flat_ports {}
  foreach port [timed_ports] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    lappend flat_ports $name
    foreach side {max min} {
      set label "$name [expr {$side eq "max" ? "setup" : "hold"}]"
      if {![dict exists $slice_rows $name,$side]} {
        dict lappend compared - [list "$label is missing from the slice alone"]
        continue
      }
      lassign [dict get $slice_rows $name,$side] slice_direction slice_slack slice_way clock
      set flat [port_path $port $direction $side $banks]
      lassign [expr {$flat eq "" ? {untimed - -} : $flat}] flat_slack flat_way
      lappend rows [format "%-24s %-5s %10s %-10s %10s %-10s" $name $side \
        [expr {[finite $slice_slack] ? [format %.2f $slice_slack] : $slice_slack}] $slice_way \
        [expr {[finite $flat_slack] ? [format %.2f $flat_slack] : $flat_slack}] $flat_way]
      if {$slice_slack eq "untimed" && $flat eq ""} {
        incr untimed
      } elseif {$slice_way ne "top" || $flat_way ne "top"} {
        lappend apart "$label: slice alone $slice_slack ps ($slice_way), flat $flat_slack ps ($flat_way)"
      } elseif {$slice_slack eq "untimed" || $flat eq ""} {
        dict lappend compared $clock [list "$label is timed in one analysis only (slice alone $slice_slack, flat $flat_slack)"]
      } else {
        dict lappend compared $clock [list [expr {$flat_slack - $slice_slack}] $label $slice_slack $flat_slack]
      }
    }
  }
  foreach key [dict keys $slice_rows] {
    set name [regsub {,(max|min)$} $key ""]
    if {$name ni $flat_ports} {
      dict lappend compared - [list "$name is missing from the flat design"]
    }
  }
  set report [open $report_path a]
  puts $report "\nSlice port slack in ps, the slice alone as sign-off reads it against flat timing"
  puts $report [format "%-24s %-5s %10s %-10s %10s %-10s" port side alone way flat way]
  foreach row $rows {
    puts $report $row
  }
  close $report
  dict for {clock results} $compared {
    set misses {}
    set largest ""
    set count 0
    foreach result $results {
      if {[llength $result] == 1} {
        lappend misses [lindex $result 0]
        continue
      }
      lassign $result gap label slice_slack flat_slack
      incr count
      if {$largest eq "" || abs($gap) > abs([lindex $largest 0])} {
        set largest [list $gap $label]
      }
      if {abs($gap) > $agreement_limit} {
        lappend misses [format "%s flat %+.2f ps, slice alone %+.2f ps" $label $flat_slack $slice_slack]
      }
    }
    set detail "$count port sides inside the top"
    if {$largest ne ""} {
      append detail [format ", largest gap %+.3f ps at %s" {*}$largest]
    }
    verdict slice_ports/$clock/$mode/$corner [expr {$misses eq ""}] \
      "$detail, limit $agreement_limit ps[expr {$misses eq "" ? "" : "; [llength $misses] misses"}]"
    foreach miss [lrange $misses 0 9] {
      puts "  miss $miss"
    }
  }
  puts "flat-timing $mode $corner: [llength $apart] port sides run into or out of a bank, $untimed untimed in both"
  foreach item $apart {
    puts "  bank path $item"
  }

  # Time paths into and out of each copy
  progress "timing paths across the bank boundaries"
  set all_inputs {}
  set all_outputs {}
  foreach bank $banks {
    set inputs {}
    set outputs {}
    dict for {name direction} $bank_ports {
      if {$name in $clock_ports} {
        continue
      }
      if {$direction eq "input"} {
        lappend inputs [get_pins $bank/$name]
      } else {
        lappend outputs [get_pins $bank/$name]
      }
    }
    lappend all_inputs {*}$inputs
    lappend all_outputs {*}$outputs
    foreach {way pins} [list into $inputs out $outputs] {
      set line {}
      set misses {}
      foreach {delay name} {max setup min hold} {
        set worst [worst_ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 1]
        set found [worst_ends [find_timing_paths -through $pins -path_delay $delay -slack_max [expr {$slack_limit - 0.001}] \
          -group_path_count 100000 -endpoint_path_count 1] 100000]
        lappend line "$name [expr {$worst eq "" ? "no path" : [describe [lindex $worst 0]]}]"
        foreach row $found {
          lappend misses "$name [describe $row]"
        }
      }
      verdict boundary/$bank/$way [expr {$misses eq ""}] "[join $line {; }][expr {$misses eq "" ? "" : "; [llength $misses] misses"}]"
      foreach miss $misses {
        puts "  miss $miss"
      }
    }
  }

  # A functional path leaves a bank and enters one again only through a register of the top, because each bank's
  # budget covers one crossing of the channel. Scan chains run from bank to bank through the bypass muxes by
  # design, so the scan ports are left out, and so is scan shift.
  if {$mode ne "shift"} {
    set functional_outputs {}
    set functional_inputs {}
    foreach pin [concat $all_outputs $all_inputs] {
      set port [get_property $pin name]
      set scan 0
      foreach pattern $::env(FLAT_SCAN_PORTS) {
        if {[string match $pattern $port]} {
          set scan 1
        }
      }
      if {!$scan && [get_property $pin direction] eq "output"} {
        lappend functional_outputs $pin
      } elseif {!$scan} {
        lappend functional_inputs $pin
      }
    }
    set ends [worst_ends [find_timing_paths -through $functional_outputs -through $functional_inputs -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1] 1000]
    verdict single_crossing [expr {$ends eq ""}] "[llength $ends] functional paths run from a bank's output to a bank's input"
    foreach row $ends {
      puts "  crossing twice: [describe $row]"
    }
  }

  # Time the BIST flag paths: the top's mode flag through each copy's bist_mode pin, each copy's own flag, the
  # end-of-run pulse into the array clear, and the macro input mux selects
  progress "timing the BIST flag paths"
  set flag_worst [dict create]
  set flag_misses {}
  proc flag_line {label args} {
    global slack_limit flag_worst flag_misses
    set parts {}
    foreach {delay name} {max setup min hold} {
      set row [worst_path {*}$args -path_delay $delay]
      if {$row eq ""} {
        lappend parts "$name no path"
        lappend flag_misses "$label has no $name path"
        continue
      }
      lappend parts "$name [describe $row]"
      if {![dict exists $flag_worst $name] || [lindex $row 0] < [dict get $flag_worst $name]} {
        dict set flag_worst $name [lindex $row 0]
      }
      if {[lindex $row 0] < $slack_limit} {
        lappend flag_misses "$label $name [ps [lindex $row 0]] ps"
      }
    }
    puts "  flag $label: [join $parts {; }]"
  }
  if {[llength $flag_cells] != [llength $banks] + 1} {
    lappend flag_misses "found [llength $flag_cells] flag registers, not one $::env(FLAT_TOP_FLAG) and one $::env(FLAT_BANK_FLAG) in each copy"
  } else {
    set top_flag [lindex $flag_cells 0]
    flag_line "[get_full_name $top_flag], every path" -from $top_flag
    foreach bank $banks {
      set bank_flag [dict get $bank_flags $bank]
      flag_line "[get_full_name $top_flag] through $bank/$::env(FLAT_BANK_FLAG_PORT)" -from $top_flag \
        -through [get_pins $bank/$::env(FLAT_BANK_FLAG_PORT)]
      flag_line "[get_full_name $bank_flag], every path" -from $bank_flag
      set clear {}
      foreach pattern $::env(FLAT_CLEAR_CELLS) {
        lappend clear {*}[get_cells -quiet $bank/$pattern]
      }
      if {![llength $clear]} {
        lappend flag_misses "no array clear register ($::env(FLAT_CLEAR_CELLS)) in $bank"
      } else {
        flag_line "both flags to the array clear of $bank" -from [list $top_flag $bank_flag] -to $clear
      }
    }
    flag_line "every flag to the macro input mux selects" -from $flag_cells -to $macro_inputs
  }
  set line [lmap {name value} $flag_worst { string cat "$name " [ps $value] " ps" }]
  verdict flags/$mode/$corner [expr {$flag_misses eq ""}] \
    "worst [join $line {, }] over [llength $flag_cells] flag registers, limit [ps $slack_limit] ps[expr {$flag_misses eq "" ? "" : "; below or missing: [lrange $flag_misses 0 4]"}]"

  # Time both data legs of the macro input muxes, worst over the macros
  progress "timing the macro input mux legs"
  foreach {leg starts} [list functional $functional_starts bist $leg_cells] {
    set line {}
    set misses {}
    foreach {delay name} {max setup min hold} {
      set row [worst_path -from $starts -to $macro_inputs -path_delay $delay]
      if {$row eq ""} {
        lappend line "$name no path"
        lappend misses "no $name path"
        continue
      }
      lappend line "$name [describe $row]"
      if {[lindex $row 0] < $slack_limit} {
        lappend misses "$name [ps [lindex $row 0]] ps"
      }
    }
    verdict mux_legs/$leg/$mode/$corner [expr {$misses eq ""}] \
      "[join $line {; }] over [llength $macros] macros, limit [ps $slack_limit] ps[expr {$misses eq "" ? "" : "; [join $misses {, }]"}]"
  }

  # Compare the clock arrivals of the top's registers, each copy's registers and the macros
  # The port budgets of both levels assume that the levels' mean arrivals agree, so a copy whose registers are
  # clocked far from the top's fails here.
  progress "measuring the clock arrivals"
  proc owner_of {name} {
    global banks
    foreach bank $banks {
      if {[string match $bank/* $name]} {
        return $bank
      }
    }
    return top
  }
  proc add_arrival {key pin} {
    upvar groups groups
    set early [time_of $pin arrival_min_rise]
    set late [time_of $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      dict lappend groups $key [expr {($early + $late) / 2.0}]
    }
  }
  set groups [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(FLAT_MACRO_CELLS)} {
      add_arrival "[owner_of [get_full_name $pin]] registers" $pin
    }
  }
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      add_arrival "[owner_of [get_full_name $macro]] macros" $pin
    }
  }
  foreach bank $banks {
    set pins [leaf_pins [get_nets $bank/clk] input]
    set times [lsearch -all -inline -not [lmap pin $pins { time_of $pin arrival_max_rise }] ""]
    if {$times ne ""} {
      puts [format "  clock arrival, %s clock port: %.1f ps at its first cells" $bank [tcl::mathfunc::min {*}$times]]
    }
  }
  set arrival_means [dict create]
  foreach owner [concat top $banks] {
    foreach kind {registers macros} {
      if {![dict exists $groups "$owner $kind"]} {
        puts "  clock arrival, $owner $kind: none found"
        continue
      }
      set values [dict get $groups "$owner $kind"]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set arrival_means "$owner $kind" $mean
      puts [format "  clock arrival, %s %s: mean %.1f ps, min %.1f ps, max %.1f ps over %d pins" $owner $kind $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }
  set balance_limit $::env(FLAT_CLOCK_BALANCE_PS)
  if {![dict exists $arrival_means "top registers"]} {
    verdict clock_balance 0 "no register of the top found"
  } else {
    set top_mean [dict get $arrival_means "top registers"]
    foreach bank $banks {
      if {![dict exists $arrival_means "$bank registers"]} {
        verdict clock_balance/$bank 0 "no register of $bank found"
        continue
      }
      set gap [expr {[dict get $arrival_means "$bank registers"] - $top_mean}]
      verdict clock_balance/$bank [expr {abs($gap) <= $balance_limit}] \
        "mean register arrival [ps $gap] ps from the top's ([format %.1f $top_mean] ps), limit $balance_limit ps"
    }
  }

  # Hold the mean register arrival of the top and of each copy to the insertion target at the setup corner
  if {$corner eq "SS"} {
    set insertion_limit $::env(FLAT_CLOCK_INSERTION_PS)
    foreach owner [concat top $banks] {
      if {![dict exists $arrival_means "$owner registers"]} {
        verdict clock_insertion/$owner 0 "no register of $owner found"
        continue
      }
      set mean [dict get $arrival_means "$owner registers"]
      verdict clock_insertion/$owner [expr {$mean <= $insertion_limit}] \
        "mean register arrival [format %.1f $mean] ps after the clock port, limit $insertion_limit ps"
    }
  }

  # Measure each copy's port budgets from the mean clock arrival at its own registers
  # Inputs are taken at the bank's first cells and outputs at its drivers, so the short wires inside the bank count
  # against the top.
  progress "measuring the bank port budgets"
  set period [get_property [get_clocks clk] period]
  set setup_uncertainty [dict get $uncertainty setup]
  set hold_uncertainty [dict get $uncertainty hold]
  set flag_port $::env(FLAT_BANK_FLAG_PORT)
  foreach bank $banks {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {![string match $bank/* [get_full_name $pin]]
          || [get_property [get_cells -of_objects $pin] ref_name] in $::env(FLAT_MACRO_CELLS)} {
        continue
      }
      set early [time_of $pin arrival_min_rise]
      set late [time_of $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        continue
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    if {$count == 0} {
      verdict budget/$bank 0 "no clocked register found"
      verdict $flag_port/$bank 0 "no clocked register found"
      continue
    }
    set mean [expr {$sum / $count}]
    set worst [dict create]
    set over {}
    set untimed {}
    set port_rows {}
    set flag_parts {}
    set flag_faults {}
    dict for {name direction} $bank_ports {
      if {$name in $clock_ports} {
        continue
      }
      foreach side {max min} {
        if {![dict exists $budgets $direction,$side,$name]} {
          lappend over "$name has no $side budget in the bank's constraints"
          continue
        }
        set budget [dict get $budgets $direction,$side,$name]
        set net [get_nets $bank/$name]
        if {$direction eq "input"} {
          set times [lmap pin [leaf_pins $net input] { pin_time $pin arrival $side }]
        } else {
          set times [lmap pin [leaf_pins $net output] { pin_time $pin required $side }]
        }
        set times [lsearch -all -inline -not $times ""]
        if {$times eq ""} {
          lappend untimed "$name ($side)"
          if {$name eq $flag_port} {
            lappend flag_faults "$side not timed"
          }
          continue
        }
        if {$direction eq "input" && $side eq "max"} {
          set share [expr {[tcl::mathfunc::max {*}$times] - $mean}]
          set margin [expr {$budget - $share}]
        } elseif {$direction eq "input"} {
          set share [expr {[tcl::mathfunc::min {*}$times] - $mean}]
          set margin [expr {$share - $budget}]
        } elseif {$side eq "max"} {
          set share [expr {$period + $mean - $setup_uncertainty - [tcl::mathfunc::min {*}$times]}]
          set margin [expr {$budget - $share}]
        } else {
          set share [expr {$mean + $hold_uncertainty - [tcl::mathfunc::max {*}$times]}]
          set margin [expr {$share - $budget}]
        }
        lappend port_rows [format "%-10s %-24s %-6s %-3s %9.1f %7s %+9.1f" $bank $name $direction $side $share $budget $margin]
        if {$name eq $flag_port} {
          lappend flag_parts [format "%s share %.1f ps, budget %s ps, margin %+.1f ps" $side $share $budget $margin]
          if {$margin < 0} {
            lappend flag_faults "$side over its budget"
          }
        }
        set key $direction,$side
        if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $margin $share $budget $name]
        }
        if {$margin < 0} {
          lappend over "$name $direction $side share [format %.1f $share] ps, budget $budget ps"
        }
      }
    }
    set report [open $report_path a]
    puts $report "\nBank port budgets of $bank, from its registers' mean clock arrival of [format %.1f $mean] ps"
    puts $report [format "%-10s %-24s %-6s %-3s %9s %7s %9s" copy port dir side share budget margin]
    foreach row $port_rows {
      puts $report $row
    }
    foreach item $untimed {
      puts $report "$bank $item: not timed in this mode"
    }
    close $report
    set line "mean clock arrival [format %.1f $mean] ps over $count registers, [llength $port_rows] port sides"
    foreach key {input,max input,min output,max output,min} {
      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] margin share budget name
        append line "; $key [format %.1f $share] ps at $name (budget $budget)"
      }
    }
    verdict budget/$bank [expr {$over eq ""}] "$line[expr {$over eq "" ? "" : "; [llength $over] misses"}]"
    foreach item $over {
      puts "  miss $item"
    }
    if {$untimed ne ""} {
      puts "  not timed in this mode: [llength $untimed] port sides, such as [lrange $untimed 0 3]"
    }

    # Hold the copy's BIST mode pin to its input budget on both sides, because the flag switches while clk runs
    if {[llength $flag_parts] + [llength [lsearch -all $flag_faults "* not timed"]] != 2} {
      lappend flag_faults "$flag_port has no budget on both sides"
    }
    verdict $flag_port/$bank [expr {$flag_faults eq ""}] \
      "[join $flag_parts {; }][expr {$flag_faults eq "" ? "" : "; [join $flag_faults {, }]"}]"
  }
}

# Enable pin of the clock gate that drives a macro clock pin through buffers, or nothing
proc gate_enable_of {pin} {
  set load $pin
  for {set step 0} {$step < 12} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_pins [get_full_name $cell]/ENA]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set load [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

# Worst setup slack at each endpoint of a search from one class of startpoints, as a dict of {slack start} by pin
proc class_slack {starts ends} {
  set found [dict create]
  foreach path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[finite $slack] && (![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0])} {
      dict set found $name [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $found
}

# Check setup slack into and out of every macro pin, and at the enable of each macro's clock gate
# Paths into a pin are split by startpoint, and each class is found by a search from its own startpoints, so that a
# worse BIST path can't hide a functional one. Functional paths keep the margin, and the BIST legs and flag paths
# keep no negative slack. Both classes together must give the pin's own worst slack, so that no startpoint is
# missed. Every path out of a macro starts at the macro and is functional.
if {$check eq "macros"} {
  set margin $::env(FLAT_MACRO_MARGIN)
  set bist_margin $::env(FLAT_MACRO_BIST_MARGIN)
  verdict macros/count [expr {[llength $macros] == $::env(FLAT_MACRO_COUNT)}] "[llength $macros] macros, the specification's $::env(FLAT_MACRO_COUNT)"
  set gates [dict create]
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      set enable [gate_enable_of $pin]
      if {$enable ne ""} {
        dict lappend gates [get_full_name $macro] $enable
      }
    }
  }
  set targets [concat $macro_inputs {*}[dict values $gates]]
  progress "timing [llength $targets] macro inputs and gate enables from [llength $functional_starts] functional and [llength $bist_cells] BIST startpoints"
  set classes [dict create functional [class_slack $functional_starts $targets] bist [class_slack $bist_cells $targets]]
  set report [open $report_path a]
  puts $report "\nMacro pin setup slack in ps: pin, kind, worst of every path, functional worst, BIST and flag worst"
  foreach macro $macros {
    set name [get_full_name $macro]
    set worst [dict create input {} output {} gate {} bist {}]
    set low {}
    set bist_low {}
    set untimed 0
    set pins {}
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 0"] {
      lappend pins [list $pin [get_property $pin direction]]
    }
    foreach enable [expr {[dict exists $gates $name] ? [dict get $gates $name] : {}}] {
      lappend pins [list $enable gate]
    }
    foreach item $pins {
      lassign $item pin kind
      set pin_name [get_full_name $pin]
      set short [expr {$kind eq "gate" ? $pin_name : [get_property $pin name]}]
      set slack [time_of $pin slack_max]
      if {$slack eq ""} {
        if {$kind eq "gate"} {
          lappend low "$pin_name not timed"
        } else {
          incr untimed
        }
        continue
      }
      if {$kind eq "output"} {
        set functional [list $slack $name]
        set bist ""
      } else {
        set functional [expr {[dict exists $classes functional $pin_name] ? [dict get $classes functional $pin_name] : ""}]
        set bist [expr {[dict exists $classes bist $pin_name] ? [dict get $classes bist $pin_name] : ""}]
        set covered 1e30
        foreach class [list $functional $bist] {
          if {$class ne ""} {
            set covered [expr {min($covered, [lindex $class 0])}]
          }
        }
        if {abs($covered - $slack) > 0.01} {
          lappend low "$short split gives [ps $covered] ps of [ps $slack] ps"
        }
      }
      puts $report [format "%s %s %.1f %s %s" $pin_name $kind $slack \
        [expr {$functional eq "" ? "-" : [format %.1f [lindex $functional 0]]}] [expr {$bist eq "" ? "-" : [format %.1f [lindex $bist 0]]}]]
      if {$functional ne ""} {
        set value [lindex $functional 0]
        if {[dict get $worst $kind] eq "" || $value < [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $value $short]
        }
        if {$value < $margin} {
          lappend low "$short [ps $value] ps"
        }
      }
      if {$bist ne ""} {
        lassign $bist value start
        if {[dict get $worst bist] eq "" || $value < [lindex [dict get $worst bist] 0]} {
          dict set worst bist [list $value $short $start]
        }
        if {$value < $bist_margin} {
          lappend bist_low "$short [ps $value] ps from $start"
        }
      }
    }
    set line {}
    if {[dict get $worst gate] ne ""} {
      lappend line "gate enable [ps [lindex [dict get $worst gate] 0]] ps"
    }
    foreach {direction way} {input into output "out of"} {
      if {[dict get $worst $direction] eq ""} {
        lappend low "no functional path $way a pin"
        lappend line "$way: no timed pin"
      } else {
        lassign [dict get $worst $direction] slack pin_name
        lappend line "$way [ps $slack] ps at $pin_name"
      }
    }
    verdict macro_slack/$name/functional [expr {$low eq ""}] "[join $line {, }], limit +$margin ps, $untimed pins not timed[expr {$low eq "" ? "" : "; below: [lrange $low 0 4]"}]"
    if {[dict get $worst bist] eq ""} {
      verdict macro_slack/$name/bist 0 "no BIST leg or flag path reaches the macro"
    } else {
      lassign [dict get $worst bist] slack pin_name start
      verdict macro_slack/$name/bist [expr {$bist_low eq ""}] "[ps $slack] ps at $pin_name from $start, limit [ps $bist_margin] ps[expr {$bist_low eq "" ? "" : "; below: [lrange $bist_low 0 4]"}]"
    }
  }
  close $report
}

puts "flat-timing $mode $corner: $passed passed, $failed failed, [expr {[clock seconds] - $started}] s, report in $report_path"
if {$failed > 0} {
  exit 1
}
