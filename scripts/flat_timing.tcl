# Flat timing of the slice and its banks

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
read_parasitics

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

# Read the bank's own constraints of this mode first, and hold every copy's inner pins, so that the slice's
# constraints pick their reference registers among those that the mode clocks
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

# Watch the slice's queries
foreach command $watched {
  rename ::$command ::unwatched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unwatched_COMMAND {*}$args]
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
progress "reading $::env(FLAT_TOP_SDC)"
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_TOP_SDC)} error]} {
  verdict constraints/read 0 "$::env(FLAT_TOP_SDC) stopped: $error"
}
set_propagated_clock [all_clocks]

foreach command $watched {
  rename ::$command {}
  rename ::unwatched_$command ::$command
}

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

# Read the parasitics again, because loads set after them are timed wrongly until then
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
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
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

# Start the report
set slack_limit $::env(FLAT_SLACK_LIMIT)
set report [open $report_path w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "Parasitics: $::env(FLAT_TOP_SPEF), and $::env(FLAT_BANK_SPEF) under $banks"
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
  foreach cell $::env(FLAT_MACRO_CELLS) {
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
      foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        add_arrival "[owner_of [get_full_name $macro]] macros" $pin
      }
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
      continue
    }
    set mean [expr {$sum / $count}]
    set worst [dict create]
    set over {}
    set untimed {}
    set port_rows {}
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
          set pins [leaf_pins $net input]
          set times [lmap pin $pins { time_of $pin arrival_$side }]
        } else {
          set pins [leaf_pins $net output]
          set times [lmap pin $pins { time_of $pin required_$side }]
        }
        set times [lsearch -all -inline -not $times ""]
        if {$times eq ""} {
          lappend untimed "$name ($side)"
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

# Check setup slack into and out of every macro pin, and at the enable of each macro's clock gate
if {$check eq "macros"} {
  set margin $::env(FLAT_MACRO_MARGIN)
  set macros {}
  foreach cell $::env(FLAT_MACRO_CELLS) {
    lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $cell"]
  }
  verdict macros/count [expr {[llength $macros] == $::env(FLAT_MACRO_COUNT)}] "[llength $macros] macros, the specification's $::env(FLAT_MACRO_COUNT)"
  set report [open $report_path a]
  foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set name [get_full_name $macro]
    set worst [dict create input {} output {} gate {}]
    set low {}
    set untimed 0
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set direction [get_property $pin direction]
      set slack [time_of $pin slack_max]
      if {$slack eq ""} {
        incr untimed
        continue
      }
      set pin_name [get_property $pin name]
      puts $report "$name/$pin_name $direction [format %.1f $slack]"
      if {[dict get $worst $direction] eq "" || $slack < [lindex [dict get $worst $direction] 0]} {
        dict set worst $direction [list $slack $pin_name]
      }
      if {$slack < $margin} {
        lappend low "$pin_name [ps $slack] ps"
      }
    }
    # The clock gate in front of each macro clock pin keeps the same margin at its enable
    foreach pin [get_pins -of_objects $macro] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set enable [gate_enable_of $pin]
      if {$enable eq ""} {
        continue
      }
      set slack [time_of $enable slack_max]
      if {$slack eq ""} {
        lappend low "[get_full_name $enable] not timed"
        continue
      }
      puts $report "[get_full_name $enable] gate [format %.1f $slack]"
      if {[dict get $worst gate] eq "" || $slack < [lindex [dict get $worst gate] 0]} {
        dict set worst gate [list $slack [get_full_name $enable]]
      }
      if {$slack < $margin} {
        lappend low "[get_full_name $enable] [ps $slack] ps"
      }
    }
    set line {}
    if {[dict get $worst gate] ne ""} {
      lappend line "gate enable [ps [lindex [dict get $worst gate] 0]] ps"
    }
    foreach {direction way} {input into output "out of"} {
      if {[dict get $worst $direction] eq ""} {
        lappend low "no timed $direction pin"
        lappend line "$way: no timed pin"
      } else {
        lassign [dict get $worst $direction] slack pin_name
        lappend line "$way [ps $slack] ps at $pin_name"
      }
    }
    verdict macro_slack/$name [expr {$low eq ""}] "[join $line {, }], limit +$margin ps, $untimed pins not timed[expr {$low eq "" ? "" : "; below: [lrange $low 0 4]"}]"
  }
  close $report
}

puts "flat-timing $mode $corner: $passed passed, $failed failed, report in $report_path"
if {$failed > 0} {
  exit 1
}
