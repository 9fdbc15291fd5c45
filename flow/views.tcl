# Hand-off views of a hardened level

source flow/backend.tcl

# Load one corner only. With several in one session, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_corner_libraries [list $corner]
read_db $results/final.odb

# Read the constraints without port drivers, whose delay would otherwise go into every arc of the model
set ::clock_tree_built 1
set ::skip_port_drivers 1
foreach sdc $view_sdc {
  puts "Reading constraints $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires and time with them
set spef $results/views_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model of this corner
set lib $results/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
puts "Wrote $lib"

# Write the abstract and keep the parasitics once, from the slow corner's session. Every layer that the level uses
# is blocked over its whole area, so the top routes across it on the layers above alone.
if {$corner eq $view_main_corner} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  file rename -force $spef $results/final.spef
  puts "Wrote $results/$design.lef and final.spef"
} else {
  file delete $spef
}
