# Stand-alone constraints of one mode

source flow/backend.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_path $::env(HANDOFF_OUT)
set mode_sdc constraints/$design/$mode.sdc
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  set mode_sdc $::env(HANDOFF_SDC)
}

proc progress {text} {
  global design mode corner
  puts "handoff-sdc $design $mode $corner: $text"
  flush stdout
}

# Open the final database with its routed parasitics
# Sign-off times each corner in a session of its own, so the helper picks its register here as it does there.
progress "reading $results/final.odb and $results/final.spef"
read_corner_libraries [list $corner]
read_db $results/final.odb
read_spef $results/final.spef

# Load the clock arrival helper, and wrap the calls that the hand-off resolves
# The constraints source the helper themselves, which would replace the wrappers, so later sources of it are skipped.
namespace eval handoff {
  variable helper_files {}
  variable arrivals {}
  variable delays {}
}
set helper_sdc /opt/signoff/sdc.tcl
if {![file readable $helper_sdc]} {
  error "the clock arrival helper $helper_sdc is missing"
}
source $helper_sdc
rename at_mean_arrival ::handoff::at_mean_arrival
rename mean_clock_arrival ::handoff::mean_clock_arrival

proc at_mean_arrival {clock} {
  set words [::handoff::at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave '$words': no register of $clock has a propagated clock arrival, so the port delays can't be resolved"
  }
  dict set ::handoff::arrivals $clock [get_full_name [lindex $words $at+1]]
  return $words
}

proc mean_clock_arrival {args} {
  error "mean_clock_arrival $args: a bare mean in the constraints has no hand-off form"
}

# Nearest frame of a sourced file, as {file line}
proc ::handoff::origin {} {
  for {set level 2} {$level < [info frame]} {incr level} {
    set frame [info frame -$level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  error "a port delay was set outside a constraint file"
}

# Record each port delay that counts from a reference pin, with the words that the hand-off keeps
proc ::handoff::record {command words} {
  set clock ""
  set reference ""
  set flags {}
  set values {}
  for {set i 0} {$i < [llength $words] - 1} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr i]]
        if {[sta::is_object $clock]} {
          set clock [get_name $clock]
        }
      }
      -reference_pin {
        set reference [lindex $words [incr i]]
      }
      -max - -min - -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {
        lappend flags $word
      }
      default {
        lappend values $word
      }
    }
  }
  if {$reference eq ""} {
    return
  }
  if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    error "$command $words: expected one delay value"
  }
  set key [::handoff::origin]
  set entry [list $command $clock $flags [lindex $values 0]]
  variable delays
  if {[dict exists $delays $key] && [dict get $delays $key] ne $entry} {
    error "$command at [join $key :] ran twice with different values, so one line can't carry both"
  }
  dict set delays $key $entry
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::handoff::record COMMAND $args
    ::handoff::COMMAND {*}$args
  }]
}

rename ::source ::handoff::source
proc ::source {args} {
  set file [lindex $args end]
  if {[string match /opt/signoff/* $file]} {
    lappend ::handoff::helper_files $file
    return
  }
  uplevel 1 [list ::handoff::source {*}$args]
}

# Read the mode's constraints as sign-off does, after the clock tree
progress "reading $mode_sdc"
set ::clock_tree_built 1
source $mode_sdc
set_propagated_clock [all_clocks]

rename ::source {}
rename ::handoff::source ::source
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::handoff::$command ::$command
}

if {![dict size $::handoff::delays]} {
  error "$mode_sdc sets no port delay against the mean clock arrival"
}

# Measure each clock's mean arrival, and the early and late arrival of the helper's register
# The count follows the helper's rule: rising-edge registers, without macros, blocks and clock gates.
set arrivals [dict create]
dict for {clock reference} $::handoff::arrivals {
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      incr count
    }
  }
  set mean [::handoff::mean_clock_arrival $clock]
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
  if {$count == 0 || $mean <= 0.0 || ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "mean arrival of $clock is $mean ps over $count registers, and $reference reads '$text', so the clock tree or its parasitics are missing"
  }
  dict set arrivals $clock [dict create mean $mean early $early late $late count $count reference $reference]
  progress [format "%s: mean arrival %.2f ps over %d registers, %s early %.2f ps, late %.2f ps" \
    $clock $mean $count $reference $early $late]
}

# Resolve one port delay
# The helper makes each delay relative to the register nearest the mean, and the timer then takes that register's
# late arrival for late data and its early arrival for early data, under the derates. The plain numbers do the same,
# so that the hand-off times each port as sign-off did, apart from the reconvergence credit of the shared clock path.
proc resolve {command flags value arrival} {
  set late [expr {("-max" in $flags) == ($command eq "set_input_delay")}]
  set clock_time [dict get $arrival [expr {$late ? "late" : "early"}]]
  if {$command eq "set_input_delay"} {
    return [expr {$value + $clock_time}]
  }
  return [expr {$value - $clock_time}]
}

# Last word of a command line: a bracketed query or a plain word
proc last_word {line} {
  set line [string trimright $line]
  if {[string index $line end] ne "\]"} {
    return [lindex [regexp -all -inline {\S+} $line] end]
  }
  set depth 0
  for {set i [expr {[string length $line] - 1}]} {$i >= 0} {incr i -1} {
    switch -- [string index $line $i] {
      "\]" { incr depth }
      "\[" {
        incr depth -1
        if {$depth == 0} {
          return [string range $line $i end]
        }
      }
    }
  }
  error "unbalanced brackets in '$line'"
}

# Copy a constraint file with its project sources inlined and the helper's words replaced by numbers
proc inline {file} {
  global arrivals corner
  set path [file normalize $file]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set text {}
  set number 0
  foreach line $lines {
    incr number
    set key [list $path $number]
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[string match /opt/signoff/* $sourced]} {
        continue
      }
      if {[lindex $text end] ne ""} {
        lappend text ""
      }
      lappend text {*}[inline $sourced]
    } elseif {[dict exists $::handoff::delays $key]} {
      lassign [dict get $::handoff::delays $key] command clock flags value
      if {![regexp "^\\s*$command\\s" $line] || ![info complete $line]} {
        error "[join $key :] is not a single $command line"
      }
      regexp {^\s*} $line indent
      set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
      if {$sides eq ""} {
        set sides {-max -min}
      }
      set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
      foreach side $sides {
        set resolved [resolve $command [list $side] $value [dict get $arrivals $clock]]
        lappend text "$indent$command -clock $clock [join [concat $others $side]] [format %.1f $resolved] [last_word $line]"
      }
    } elseif {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock]} {
      set arrival [dict get $arrivals $clock]
      lappend text [format "# Delays on %s count from its mean arrival, %.1f ps at %s over the %d rising-edge registers of %s (macros, blocks and clock gates left out), in the routed database with its parasitics." \
        $clock [dict get $arrival mean] [string toupper $corner] [dict get $arrival count] $::design]
      lappend text [format "# As in sign-off, late data take the late arrival (%.1f ps) and early data the early arrival (%.1f ps) of the register nearest that mean, %s." \
        [dict get $arrival late] [dict get $arrival early] [dict get $arrival reference]]
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      error "[join $key :] calls the helper in a form that the hand-off can't resolve: $line"
    } else {
      lappend text $line
    }
  }
  return $text
}

# Write the file, and refuse it while it still leans on the helper
set text [list "# $design $mode constraints, [string toupper $corner] corner" ""]
lappend text {*}[inline $mode_sdc]
lappend text "" "# Time the clocks through the routed tree" "set_propagated_clock \[all_clocks\]"
set body [join $text "\n"]
foreach pattern {{\{\*\}\$\w*arrival} {at_mean_arrival} {mean_clock_arrival} {/opt/signoff} {(^|\n)\s*source\s}} {
  if {[regexp $pattern $body found]} {
    error "the constraints still hold '[string trim $found]', which the hand-off did not resolve"
  }
}
set handle [open $out_path.tmp w]
puts $handle $body
close $handle
file rename -force $out_path.tmp $out_path
progress "wrote $out_path"
