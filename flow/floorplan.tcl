# Floorplan stage

source flow/common.tcl

# Read the netlist and the fixed outline
read_views
read_verilog $results/synth.v
link_design $design
source flow/$design/outline.tcl

# Make the die, the rows and the tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place macros by role
foreach {role place} $macro_places {
  lassign [dict get $macro_roles $role] master pattern
  set inst [find_one $master $pattern]
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "Placed $role [$inst getName] at ($x, $y) $orientation"
}

source flow/$design/floorplan.tcl
save_stage 1_floorplan
