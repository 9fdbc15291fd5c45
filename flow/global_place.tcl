# Global placement and scan stitch stage

source flow/common.tcl
source flow/scan.tcl
open_stage 4_scan_swap
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place once without timing, to learn where the flops go
global_placement -density $place_density

# Add the spare cells at fixed sites, so that the stitch below takes their flops in
source flow/spares.tcl

# Stitch each group of chains by location
foreach group $scan_groups {
  set clock [dict get $group clock]
  set chains [dict get $group chains]
  set first [dict get $group first]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [clock_port $inst] eq $clock} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $chains} {
    error "only [llength $flops] scan flops on $clock for $chains chains"
  }

  # Match the strips of flops to chains in the order of their ends along x
  set ends {}
  for {set k 0} {$k < $chains} {incr k} {
    set index [expr {$first + $k}]
    set start_port "scan_in\[$index\]"
    if {[dict exists $group end_port]} {
      set end [dict get $group end_port]\[$index\]
      set end_point [pin_centre [[ord::get_db_block] findBTerm $end]]
    } else {
      lassign [dict get $group end_pin] inst_name pin_name
      set end ""
      set end_point [pin_centre [[[ord::get_db_block] findInst $inst_name] findITerm "$pin_name\[$index\]"]]
    }
    lappend ends [list [lindex $end_point 0] $index $start_port $end $end_point]
  }
  set ends [lsort -integer -index 0 $ends]
  set strips [split_by_x $flops $chains]
  foreach chain $ends strip $strips {
    lassign $chain x index start_port end end_point
    set start_point [pin_centre [[ord::get_db_block] findBTerm $start_port]]
    set ordered [order_chain $strip $start_point $end_point]
    stitch_segment $start_port $end $ordered $scan_cell_flavor
    puts "Chain $index on $clock: [llength $ordered] flops from $start_port"
  }
}
connect_supplies

# Stop on an unconstrained endpoint, now that the chains are whole
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "the constraints leave endpoints unconstrained"
}

# Place the level's own cells that the placer can't judge, and hold them while it places the rest with timing
set held_cells {}
if {[file exists flow/$design/global_place.tcl]} {
  source flow/$design/global_place.tcl
}

# Place again with timing, from where the cells stand
global_placement -timing_driven -incremental -density $place_density
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

save_stage 5_global_place
