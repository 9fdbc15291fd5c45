# Hand-off constraints against the sourced ones

source flow/backend.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set handoff_sdc $::env(HANDOFF_CHECK_SDC)
set slacks_path $::env(HANDOFF_SLACKS)
set label "$design/$mode/$corner"

proc progress {text} {
  global label
  puts "handoff-check $label: $text"
  flush stdout
}

# Read the final netlist and its routed parasitics at one corner
progress "reading $netlist and $spef"
read_corner_libraries [list $corner]
read_verilog $netlist
link_design $design
read_spef $spef

# Read either the project's constraints, which source the helper, or the hand-off file alone
if {$handoff_sdc eq ""} {
  set sdc constraints/$design/$mode.sdc
  progress "reading $sdc with the clock arrival helper"
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  set handle [open $handoff_sdc]
  set text [read $handle]
  close $handle
  foreach pattern {{(^|\n)\s*source\s} {/opt/signoff} {at_mean_arrival} {mean_clock_arrival}} {
    if {[regexp $pattern $text]} {
      puts "FAIL $label: $handoff_sdc does not stand alone, it matches '$pattern'"
      exit 1
    }
  }
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      puts "FAIL $label: $command is defined before the hand-off constraints are read"
      exit 1
    }
  }
  progress "reading $handoff_sdc alone"
  read_sdc $handoff_sdc
}

# Collect the worst slacks and the worst slack at every port, with and without the reconvergence credit
# The helper's reference register shares the clock tree with the registers at the ports, so sign-off credits output
# paths with the pessimism of that shared path. A plain number has no such register, so the hand-off can only match
# sign-off exactly without the credit, and must never be more optimistic than sign-off with it.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Inputs whose paths start unclocked, such as the asynchronous resets, are timed only under set_max_delay
# -ignore_clock_latency. That option drops the reference register's latency from the sourced port delays at the far
# end of such a path but cannot drop it from a plain number, so these inputs are listed and not compared.
proc unclocked_inputs {} {
  set found {}
  foreach port [all_inputs] {
    set clocked 0
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
      if {[get_property $path startpoint_clock] ne ""} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend found [get_full_name $port]
    }
  }
  return $found
}

proc collect {} {
  global label unclocked
  set slacks [dict create]
  foreach side {max min} {
    set worst [sta::worst_slack -$side]
    if {![finite $worst]} {
      puts "FAIL $label: no $side path is timed"
      exit 1
    }
    dict set slacks design,$side $worst
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] in $unclocked} {
      continue
    }
    foreach side {max min} {
      set value [get_property $port slack_$side]
      if {[get_property $port direction] eq "output"} {
        set value [clocked_slack $port $side]
      }
      if {[finite $value]} {
        dict set slacks [get_full_name $port],$side $value
      }
    }
  }
  return $slacks
}

# Worst slack at an output over paths from clocked startpoints, for the reason above
proc clocked_slack {port side} {
  foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 50] {
    if {[get_property $path startpoint_clock] ne ""} {
      return [get_property $path slack]
    }
  }
  return ""
}

set unclocked [unclocked_inputs]
progress "unclocked inputs, not compared: [expr {$unclocked eq "" ? "none" : $unclocked}]"
set slacks [dict create credit [collect]]
sta::set_crpr_enabled 0
dict set slacks plain [collect]
sta::set_crpr_enabled 1
foreach kind {credit plain} {
  set figures [dict get $slacks $kind]
  progress [format "%s: setup WNS %.2f ps, hold WNS %.2f ps, %d port slacks" [expr {$kind eq "credit" ? "with credit" : "without credit"}] \
    [dict get $figures design,max] [dict get $figures design,min] [expr {[dict size $figures] - 2}]]
}

# Keep the sourced figures for the hand-off session
if {$handoff_sdc eq ""} {
  set handle [open $slacks_path w]
  puts $handle $slacks
  close $handle
  progress "wrote $slacks_path"
  exit 0
}

# Compare with the sourced session's figures: equal without the credit, never above them with it
set tolerance $::env(HANDOFF_TOLERANCE)
set handle [open $slacks_path]
set reference [read $handle]
close $handle
set misses {}
set summary {}
foreach kind {plain credit} {
  set ours [dict get $slacks $kind]
  set theirs [dict get $reference $kind]
  set above 0.0
  set below 0.0
  set where ""
  dict for {key value} $theirs {
    if {![dict exists $ours $key]} {
      lappend misses "$key untimed"
      continue
    }
    set gap [expr {[dict get $ours $key] - $value}]
    if {$gap > $above} {
      set above $gap
    }
    if {-$gap > $below} {
      set below [expr {-$gap}]
      set where $key
    }
    if {$gap > $tolerance || ($kind eq "plain" && -$gap > $tolerance)} {
      lappend misses [format "%s %s %.2f against %.2f ps" $kind $key [dict get $ours $key] $value]
    }
  }
  dict for {key value} $ours {
    if {![dict exists $theirs $key]} {
      lappend misses "$key timed only by the hand-off"
    }
  }
  lappend summary [format "%s: setup WNS %.2f ps (sourced %.2f), hold WNS %.2f ps (sourced %.2f), %d figures at most %.2f ps above and %.2f ps below%s" \
    [expr {$kind eq "credit" ? "with credit" : "without credit"}] \
    [dict get $ours design,max] [dict get $theirs design,max] [dict get $ours design,min] [dict get $theirs design,min] \
    [dict size $theirs] $above $below [expr {$where eq "" ? "" : " (at $where)"}]]
}
set summary "[join $summary {; }]; tolerance $tolerance ps; unclocked inputs not compared: [expr {$unclocked eq "" ? "none" : [join $unclocked {, }]}]"
if {[llength $misses]} {
  puts "FAIL $label: $summary; [llength $misses] figures out of it, such as [lrange $misses 0 4]"
  exit 1
}
puts "PASS $label: $summary"
