# Port slacks of one constraint file

set design $::env(DESIGN)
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

proc fail {text} {
  global label
  puts "FAIL $label: $text"
  exit 1
}

# Read the routed netlist and the hand-off parasitics
progress "reading $netlist and $spef"
source [file join [file dirname [info script]] handoff_read.tcl]

# Read either the project's constraints with the clock arrival helper, as sign-off does, or a hand-off file alone
if {$handoff_sdc eq ""} {
  set sdc $::env(HANDOFF_SDC)
  progress "reading $sdc with the clock arrival helper"
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
} else {
  set handle [open $handoff_sdc]
  set text [read $handle]
  close $handle
  foreach pattern {{(^|\n)\s*source\s} {/opt/signoff} {at_mean_arrival} {mean_clock_arrival}} {
    if {[regexp $pattern $text]} {
      fail "$handoff_sdc does not stand alone, it matches '$pattern'"
    }
  }
  progress "reading $handoff_sdc alone"
  read_sdc $handoff_sdc
}

# Time as sign-off does
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the timer keeps each net's reduced model from before the loads were set
read_spef $spef

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Find the inputs whose paths start unclocked, such as the asynchronous resets
# They are timed only under set_max_delay -ignore_clock_latency, which drops the reference register's latency from a
# port delay at the far end of such a path but can't drop it from a plain number. These inputs, and the paths from
# them to outputs, are left out of the port figures. The worst slacks keep them.
proc unclocked_inputs {} {
  set found {}
  foreach port [all_inputs] {
    set clocked 0
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
      if {[get_property $path startpoint_clock] ni {"" NULL}} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend found [get_full_name $port]
    }
  }
  return $found
}

# Worst slack at endpoints other than the outputs
proc internal_slack {side} {
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  foreach count {200 5000 1000000} {
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count] {
      if {[get_full_name [get_property $path endpoint]] ni $outputs} {
        return [get_property $path slack]
      }
    }
  }
  fail "no $side path ends inside"
}

# Write the worst slacks and each port's slack, for setup and hold
proc collect {handle credit} {
  global unclocked
  foreach side {max min} {
    set worst [sta::worst_slack -$side]
    if {![finite $worst]} {
      fail "no $side path is timed"
    }
    puts $handle [join [list $credit design design $side $worst -] \t]
    puts $handle [join [list $credit internal internal $side [internal_slack $side] -] \t]

    # Take each input's worst slack, and its worst path straight to an output for each clock there. The second
    # tells how much of the first rests on an output's port delay.
    set outputs [all_outputs]
    foreach port [all_inputs] {
      set name [get_full_name $port]
      set value [get_property $port slack_$side]
      if {$name in $unclocked || ![finite $value]} {
        continue
      }
      puts $handle [join [list $credit $name input $side $value -] \t]
      foreach path [find_timing_paths -from $port -to $outputs -path_delay $side -group_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock in {"" NULL}} {
          continue
        }
        set clock [get_name $clock]
        puts $handle [join [list $credit $name>$clock through $side [get_property $path slack] $clock] \t]
      }
    }

    # Take each output's worst path from a clocked start, for the reason above
    set outputs {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 50] {
      if {[get_property $path startpoint_clock] in {"" NULL}} {
        continue
      }
      set name [get_full_name [get_property $path endpoint]]
      set value [get_property $path slack]
      if {![dict exists $outputs $name] || $value < [lindex [dict get $outputs $name] 0]} {
        dict set outputs $name [list $value [get_name [get_property $path endpoint_clock]]]
      }
    }
    dict for {name figures} $outputs {
      puts $handle [join [list $credit $name output $side {*}$figures] \t]
    }
  }
}

set unclocked [unclocked_inputs]
progress "unclocked inputs, left out: [expr {$unclocked eq "" ? "none" : $unclocked}]"
set handle [open $slacks_path.tmp w]
collect $handle on
progress [format "with the credit: setup WNS %.2f ps, hold WNS %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
sta::set_crpr_enabled 0
collect $handle off
progress [format "without the credit: setup WNS %.2f ps, hold WNS %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
sta::set_crpr_enabled 1
foreach name $unclocked {
  puts $handle [join [list unclocked $name input - - -] \t]
}

# Record the early and late arrival of each reference register that the helper picked
if {$handoff_sdc eq ""} {
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      fail "the reference register of $clock, $pin, reads '$text'"
    }
    puts $handle [join [list reference $pin $clock - $early $late] \t]
  }
}
close $handle
file rename -force $slacks_path.tmp $slacks_path
progress "wrote $slacks_path"
