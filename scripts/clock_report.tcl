# Clock tree report of one level

source flow/backend.tcl
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set lines {}

proc progress {text} {
  global design corner
  puts "clock-report $design $corner: $text"
  flush stdout
}

proc line {text} {
  global lines
  lappend lines $text
  puts "  $text"
}

# Read the corner, the routed layout and the sign-off parasitics
progress "reading $results/final.odb and $::env(CLOCK_SPEF)"
read_corner_libraries [list $corner]
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {![file readable $::env(CLOCK_SPEF)]} {
  puts "FAIL $design/$corner/input: $::env(CLOCK_SPEF) not found"
  exit 1
}
read_spef $::env(CLOCK_SPEF)

# Trace each clock's network from its port
# A cell reached before any register or macro clock pin belongs to the tree of that clock, and is entered only
# through the pin by which the clock reaches it.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] register
}
foreach inst [get_cells *] {
  if {[[sta::sta_to_db_inst $inst] getMaster] ne "" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] macro
      }
    }
  }
}
set tree [dict create]
set entry [dict create]
set clock_nets {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set front [get_property $clock sources]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach net [get_nets -quiet -of_objects $driver] {
        lappend clock_nets $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_property $load is_hierarchical] || [dict exists $sinks [get_full_name $load]]} {
            continue
          }
          set inst [get_cells -of_objects $load]
          set name [get_full_name $inst]
          if {[dict exists $tree $name]} {
            continue
          }
          dict set tree $name [get_name $clock]
          dict set entry $name $load
          lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
        }
      }
    }
    set front $next
  }
}
progress "[dict size $tree] tree cells, [dict size $sinks] register and macro clock pins"

# Count the tree's cells by clock and master
line "Tree cells by clock and master"
set masters [dict create]
dict for {name clock} $tree {
  dict incr masters "$clock [get_property [get_cells $name] ref_name]"
}
foreach key [lsort [dict keys $masters]] {
  line [format "  %-10s %-24s %5d" {*}$key [dict get $masters $key]]
}
line [format "  %-35s %5d" total [dict size $tree]]

# Count the tree cells between the port and a clock pin
proc depth_of {pin} {
  global tree entry
  set depth 0
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return $depth
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $tree $name]} {
      error "[get_full_name $pin] is driven by $name, which is no tree cell"
    }
    incr depth
    set pin [dict get $entry $name]
  }
}

# Measure the arrival at every clock pin of the main clock
# The arrival is the midpoint of the early and the late one, which takes out the constraints' 5% derate and is how
# flat timing compares the levels.
proc arrival_of {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {values unit} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [format "mean %.1f, min %.1f, max %.1f, std %.1f %s over %d pins" $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {sqrt($square / $count)}] $unit $count]
}

set groups [dict create]
dict for {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks} {
    continue
  }
  set owner [get_property [get_cells -of_objects $pin] ref_name]
  set group [expr {$kind eq "register" ? "registers" : $owner}]
  dict lappend groups "$group depth" [depth_of $pin]
  dict lappend groups "$group arrival" [arrival_of $pin]
}
line "Clock clk at [string toupper $corner], sign-off parasitics"
foreach group [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  set depths [dict get $groups "$group depth"]
  line [format "  %-20s tree cells on the way: min %d, max %d" $group [tcl::mathfunc::min {*}$depths] \
    [tcl::mathfunc::max {*}$depths]]
  line [format "  %-20s arrival: %s" $group [summary [dict get $groups "$group arrival"] ps]]
}

# List each block's clock pin
foreach pin [dict keys $sinks] {
  set inst [get_cells -of_objects [get_pins $pin]]
  if {[get_property $inst ref_name] eq "snoop_bank"} {
    line [format "  %-20s arrival %.1f ps after %d tree cells" $pin [arrival_of [get_pins $pin]] \
      [depth_of [get_pins $pin]]]
  }
}

# Add up the routed length of the clock nets
set length 0
foreach net [lsort -unique $clock_nets] {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set length [expr {$length + [$wire getLength]}]
  }
}
line [format "Clock nets: %d, routed length %.1f um" [llength [lsort -unique $clock_nets]] [microns $length]]

set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
progress "wrote $report_path"
