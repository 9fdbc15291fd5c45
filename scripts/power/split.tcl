# Power split of one level

set run $::env(POWER_RUN)
set layout $::env(POWER_DB)
set table_path $::env(POWER_TABLE)
set level [file tail $run]

proc progress {text} {
  global level
  puts "power-breakdown $level: $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL $text"
  flush stdout
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "missing/$path: file not found"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Take the inputs of the sign-off power script
# Its paths name the folder that the run was made in, which is mapped onto the folder given here.
set power_script [read_text $run/power/power.tcl]
foreach {key pattern} {here {set ::so::here "([^"]+)"} libs {set ::so::libs \[list ([^\]]*)\]} \
  spef {set ::so::spef "([^"]*)"} annotate {set ::so::annotate "([^"]+)"}} {
  if {![regexp $pattern $power_script -> value]} {
    fail "parse/$run/power/power.tcl: no ::so::$key"
  }
  set recorded($key) $value
}
set recorded_run [file dirname $recorded(here)]
proc mapped {path} {
  global recorded_run run
  if {[string first $recorded_run/ $path] == 0} {
    set path $run/[string range $path [string length $recorded_run/] end]
  }
  if {![file readable $path]} {
    fail "missing/$path: file not found"
  }
  return $path
}

# Read the typical corner and the layout
progress "reading Liberty, $layout and the typical parasitics"
foreach lib $recorded(libs) {
  read_liberty [mapped [string trim $lib \"]]
}
read_db $layout
if {$recorded(spef) eq ""} {
  fail "parse/$run/power/power.tcl: the sign-off power ran without parasitics"
}
read_spef [mapped $recorded(spef)]
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [mapped $run/power/ports.sdc]

# Apply the workload activity
# The activity file sets each pin in SI units through the timer's low-level setters, which this session lacks, so
# they are given here on top of set_power_activity in the session's time unit (ns).
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
progress "reading the workload activity"
source [mapped $recorded(annotate)]

# Sort the instances
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set instances [sta::network_leaf_instances]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set kind [dict create]
foreach inst $instances {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] in $macro_masters} {
    dict set kind $name macro
  } elseif {[dict exists $registers $name]} {
    dict set kind $name register
  } else {
    dict set kind $name other
  }
}

# Compute the power with the workload activity
progress "computing the power of [llength $instances] instances"
set scene [sta::cmd_scene]
foreach inst $instances {
  set full([get_full_name $inst]) [sta::instance_power $inst $scene]
}

# Stop every pin of the registers and macros but their clock pins
# Each pin keeps its duty, so that state-dependent clock pin power is unchanged. What the register or macro then
# draws is the power of its clock pins alone.
set stopped 0
foreach inst $instances {
  if {[dict get $kind [get_full_name $inst]] eq "other"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || ![llength [get_nets -quiet -of_objects $pin]] || [get_property $pin is_clock]} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      fail "activity/[get_full_name $pin]: no workload activity for a connected pin"
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($key) 1]
    incr stopped
  }
}
progress "computing again with $stopped register and macro pins stopped"
set changed 0
foreach inst $instances {
  set name [get_full_name $inst]
  set clocked($name) [sta::instance_power $inst $scene]
  if {[dict get $kind $name] eq "other" && abs([lindex $clocked($name) 3] - [lindex $full($name) 3]) > 1e-12} {
    incr changed
  }
  if {[dict get $kind $name] ne "other" && [lindex $clocked($name) 1] > 1e-12} {
    fail "method/$name: switching power [lindex $clocked($name) 1] W left with its outputs stopped"
  }
}
if {$changed} {
  fail "method: stopping register and macro pins changed the power of $changed other instances"
}

# Trace the clock network from the mode's clock sources
# Every cell reached from a clock source before a register or macro clock pin is part of the tree, so an enable
# path into a clock gate is not.
read_sdc [mapped $run/power/mode.sdc]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front $source
  }
}
set clock_cells 0
set seen [dict create]
while {[llength $front]} {
  set next {}
  foreach driver $front {
    foreach net [get_nets -quiet -of_objects $driver] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          continue
        }
        set inst [get_cells -of_objects $load]
        set name [get_full_name $inst]
        if {[dict get $kind $name] ne "other" || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        dict set kind $name clock
        incr clock_cells
        lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
      }
    }
  }
  set front $next
}
progress "$clock_cells cells carry a clock"

# Write one row an instance
set table [open $table_path w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
foreach inst $instances {
  set name [get_full_name $inst]
  lassign $full($name) internal switching leakage
  set clock_pin [expr {[dict get $kind $name] in {register macro} ? [lindex $clocked($name) 0] : 0.0}]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] [dict get $kind $name] \
    $internal $switching $leakage $clock_pin] \t]
}
close $table
progress "wrote $table_path"
