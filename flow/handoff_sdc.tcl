# Stand-alone constraints of one mode

set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set grade $::env(HANDOFF_GRADE)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set mode_sdc $::env(HANDOFF_SDC)
set out_path $::env(HANDOFF_OUT)
set plain_path $::env(HANDOFF_PLAIN_OUT)

proc progress {text} {
  global design mode corner
  puts "handoff-sdc $design $mode $corner: $text"
  flush stdout
}

# Read the routed netlist with sign-off's parasitics
# The clock arrival helper picks its register from these parasitics, so it picks the one that sign-off picked.
progress "reading $netlist and $spef"
source [file join [file dirname [info script]] handoff_read.tcl]

# Load the clock arrival helper, and wrap the calls that the hand-off resolves
# The constraints source the helper themselves, which would replace the wrappers, so later sources of it are skipped.
namespace eval handoff {
  variable references {}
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
  dict set ::handoff::references $clock [get_full_name [lindex $words $at+1]]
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
        set reference [get_full_name [lindex $words [incr i]]]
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
  set entry [list $command $clock $reference $flags [lindex $values 0]]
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
    return
  }
  uplevel 1 [list ::handoff::source {*}$args]
}

# Read the mode's constraints as sign-off does, after the clock tree
progress "reading $mode_sdc"
set ::clock_tree_built 1
source $mode_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

rename ::source {}
rename ::handoff::source ::source
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::handoff::$command ::$command
}

if {![dict size $::handoff::delays]} {
  error "$mode_sdc sets no port delay against the mean clock arrival"
}

# Read the parasitics again, because the timer keeps each net's reduced model from before the loads were set
read_spef $spef

# Measure each clock's mean arrival, and the early and late arrival of its reference register
set arrivals [dict create]
dict for {clock reference} $::handoff::references {
  set mean [::handoff::mean_clock_arrival $clock]
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
  if {$mean <= 0.0 || ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "mean arrival of $clock is $mean ps, and $reference reads '$text', so the clock tree or its parasitics are missing"
  }
  dict set arrivals $clock [dict create mean $mean early $early late $late reference $reference]
  progress [format "%s: mean arrival %.2f ps, reference %s early %.2f ps, late %.2f ps" \
    $clock $mean $reference $early $late]
}

# Plain number of one port delay
# The register's arrival is taken on the pessimistic side of each check, as a capture or launch clock that shares no
# path with the port's register would be. Sign-off's timer takes a reference pin's arrival on the data's own side
# instead, so at the outputs these numbers read less by the register's early-to-late spread.
proc plain_value {command side value arrival} {
  set late [expr {($side eq "-max") == ($command eq "set_input_delay")}]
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

# Copy a constraint file with its project sources inlined and the helper's words replaced, in one of two forms: the
# reference register's clock pin or plain numbers
proc inline {file form} {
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
      lappend text {*}[inline $sourced $form]
    } elseif {[dict exists $::handoff::delays $key]} {
      lassign [dict get $::handoff::delays $key] command clock reference flags value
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
        set words [concat $others $side]
        if {$form eq "reference"} {
          lappend text "$indent$command -clock $clock -reference_pin \[get_pins {$reference}\] [join $words] [format %g $value] [last_word $line]"
        } else {
          set number_value [plain_value $command $side $value [dict get $arrivals $clock]]
          lappend text "$indent$command -clock $clock [join $words] [format %.3f $number_value] [last_word $line]"
        }
      }
    } elseif {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock]} {
      set arrival [dict get $arrivals $clock]
      set register [file dirname [dict get $arrival reference]]
      lappend text [format "# Delays on %s count from %s, the register nearest its mean arrival (%.1f ps at %s)." \
        $clock $register [dict get $arrival mean] [string toupper $corner]]
      if {$form eq "reference"} {
        lappend text "# Sign-off's timer takes the register's arrival on the data's own side, late for setup and early for hold."
      } else {
        lappend text [format "# These plain numbers add its arrival on each check's pessimistic side, late (%.1f ps) for input setup and" \
          [dict get $arrival late]]
        lappend text [format "# output hold and early (%.1f ps) for input hold and output setup, and share no clock path with any register." \
          [dict get $arrival early]]
      }
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      error "[join $key :] calls the helper in a form that the hand-off can't resolve: $line"
    } else {
      lappend text $line
    }
  }
  return $text
}

# Write both files, and refuse either while it still leans on the helper
foreach {form path} [list reference $out_path plain $plain_path] {
  set title [expr {$form eq "reference" ? "$design $mode constraints" : "$design $mode constraints in plain numbers"}]
  set text [list "# $title, [string toupper $corner] corner, $grade"]
  dict for {clock arrival} $arrivals {
    lappend text "# Reference register of $clock: [file dirname [dict get $arrival reference]]"
  }
  if {$form eq "plain"} {
    lappend text "# Plain numbers with no clock path, which read each port's slack without the credit of a shared clock path."
  }
  lappend text ""
  lappend text {*}[inline $mode_sdc $form]
  lappend text "" "# Time the clocks through the routed tree" "set_propagated_clock \[all_clocks\]"
  set body [join $text "\n"]
  foreach pattern {{\{\*\}\$\w*arrival} {at_mean_arrival} {mean_clock_arrival} {/opt/signoff} {(^|\n)\s*source\s}} {
    if {[regexp $pattern $body found]} {
      error "the constraints still hold '[string trim $found]', which the hand-off did not resolve"
    }
  }
  set handle [open $path.tmp w]
  puts $handle $body
  close $handle
  progress "wrote $path"
}
file rename -force $out_path.tmp $out_path
file rename -force $plain_path.tmp $plain_path
