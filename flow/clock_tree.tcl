# Clock tree stage

source flow/backend.tcl
open_placement $analysis_corners
read_constraints

# Hold the level's port wires again, since the placement was read from DEF, which keeps no such mark
if {[file exists flow/$design/port_wires.tcl]} {
  source flow/$design/port_wires.tcl
  hold_bank_port_wires
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
file mkdir $results/reports

# Price clock wires as the upper layer that the tree is routed on, not the platform's average
set_wire_rc -clock -layer $clock_wire_layer

# Balance each hardened block to its registers' mean clock latency
# The tree builder takes a block's latency from the latest clock-tree path of its Liberty model, which clocks the
# block's registers early on average. The difference goes onto the block's clock pin as a latency that the tree
# builds as skew and then removes.
set tree_options {}
foreach clock_file $block_clock_files {
  source $clock_file
}
foreach {master pin liberty} $block_clock_balance {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.e]+),[^\}]*\}\s*cell_fall\([^)]*\)\s*\{\s*values\("([-0-9.e]+),} \
    $text -> rise fall]} {
    error "$liberty gives no max_clock_tree_path for $master"
  }
  set modelled [expr {($rise + $fall) / 2.0}]
  set mean $register_clock_latency($setup_corner)
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == $pin"]
  if {![llength $pins]} {
    error "no instance of $master has a pin $pin"
  }
  set_clock_latency [expr {$modelled - $mean}] $pins
  set tree_options -latency_as_skew
  puts [format "Clock pins of %s: modelled latency %.1f ps, mean register latency %.1f ps, %.1f ps built as skew on %d pins" \
    $master $modelled $mean [expr {$modelled - $mean}] [llength $pins]]
}

# Build the level's own trunk first, where it has one. The trunk script names the nets below its taps in
# tree_nets, and the tree builder then builds only those, leaving the trunk as placed.
set tree_nets {}
if {[file exists flow/$design/clock_trunk.tcl]} {
  source flow/$design/clock_trunk.tcl
}
if {[llength $tree_nets]} {
  lappend tree_options -clk_nets $tree_nets
}

# Build the tree. The macros stay on the clock net, so that the tree builder gives them leaves of the register tree,
# balanced with the registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$tree_options
set_propagated_clock [all_clocks]
detailed_placement

# Finish the level's trunk now that the trees below it stand
if {[info procs finish_clock_trunk] ne ""} {
  finish_clock_trunk
}

# Read the constraints again now that the tree stands, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constrain_block_outputs
report_corner_slack "Clock tree"
report_clock_skew -digits 1
report_macro_clocks
report_corner_paths $results/reports/8_clock_tree_built.rpt

# Repair setup against the propagated clock
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
report_corner_slack "Setup repair"

# Repair hold at both corners, with a small margin for the flat timing of the levels together
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Report the repaired tree
estimate_parasitics -placement
report_corner_slack "Hold repair"
report_clock_skew -digits 1
report_macro_clocks
report_corner_paths $results/reports/8_clock_tree.rpt
report_design_area

save_stage 8_clock_tree
