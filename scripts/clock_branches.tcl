# Clock branches to the bank pins

source flow/backend.tcl
set stage $::env(BRANCH_STAGE)
set corner $::env(BRANCH_CORNER)
read_corner_libraries [list $corner]
read_db $results/$stage.odb
read_constraints
set_propagated_clock [all_clocks]

# Time the clock tree stage with its estimates, the routed layout with the given parasitics
if {$stage eq "8_clock_tree"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "clock-branches: $stage at $corner, estimated wires"
} else {
  read_spef $::env(BRANCH_SPEF)
  puts "clock-branches: $stage at $corner, parasitics $::env(BRANCH_SPEF)"
}

# Walk from a pin back to the clock root, one row a buffer
proc branch_rows {pin} {
  set rows {}
  set load [get_pins $pin]
  while {1} {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set cell_delay ""
    if {[llength $inputs]} {
      set cell_delay [format %.1f [expr {[get_property $driver arrival_max_rise] - [get_property [lindex $inputs 0] arrival_max_rise]}]]
    }
    lappend rows [format "  %-22s %-20s cell %6s ps  net %-20s %6.2f fF  wire %5.1f ps  at load %6.1f ps" \
      [get_full_name $cell] [get_property $cell ref_name] $cell_delay [get_full_name $net] [get_property $net capacitance] \
      [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}] \
      [get_property $load arrival_max_rise]]
    if {![llength $inputs]} {
      break
    }
    set load [lindex $inputs 0]
  }
  return [lreverse $rows]
}

# Report every bank clock pin's branch
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == snoop_bank" *] -filter "name == clk"] {
  puts "clock-branches: [get_full_name $pin] at [format %.1f [get_property $pin arrival_max_rise]] ps"
  foreach row [branch_rows $pin] {
    puts $row
  }
}
