# Layout session set-up

set design $::env(DESIGN)
set results build/$design
if {[info exists ::env(RESULTS)] && $::env(RESULTS) ne ""} {
  set results $::env(RESULTS)
}
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/settings.tcl
source flow/layout_hooks.tcl

# Read the technology, the cells and the macros
proc read_views {} {
  global platform vt_flavors macro_cells extra_lefs extra_libs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach cell $macro_cells {
    read_lef $platform/lef/$cell.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_libraries
}

# Read the slow corner, which every stage up to placement times
proc read_libraries {} {
  global platform vt_flavors macro_cells extra_libs
  foreach flavor $vt_flavors {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach cell $macro_cells {
    read_liberty $platform/lib/NLDM/$cell.lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# Open the database of an earlier stage
proc open_stage {stage} {
  global results
  read_libraries
  read_db $results/$stage.odb
}

# Read the constraints that placement and repair work to
proc read_constraints {} {
  global flow_sdc platform dont_use_cells
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set flow_sdc $::env(FLOW_SDC)
  }
  foreach sdc $flow_sdc {
    if {![file exists $sdc]} {
      error "constraints $sdc are missing"
    }
    puts "Reading constraints $sdc"
    read_sdc $sdc
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Join every supply pin to its net, new cells too
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Write the database and a DEF of a finished stage
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "Wrote $results/$stage.odb and .def"
}

# Find instances of a master whose names match a pattern
proc find_instances {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find exactly one instance, or stop
proc find_one {master_pattern name_pattern} {
  set found [find_instances $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    error "expected one $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Put a buffer between each port and any logic that the repairs left on its net, so that every port that switches
# meets a buffer or an inverter. A held net keeps the cell that the level placed on it.
proc buffer_bare_ports {} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[$net isDoNotTouch]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set base [regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${base}_port_buffer \
      -net_name ${base}_buffered
    puts "Buffered port [$bterm getName], which met logic"
    incr buffered
  }
  return $buffered
}
