# Bank abstract for the top

source flow/common.tcl
open_stage 7_detail_place

# Read the bank's constraints without driving cells, which would add their delay to every arc of the model
if {[info exists ::env(ABSTRACT_SDC)] && $::env(ABSTRACT_SDC) ne ""} {
  set abstract_sdc $::env(ABSTRACT_SDC)
}
set ::skip_port_drivers 1
read_sdc $abstract_sdc
source $platform/setRC.tcl

# Write the timing model at the slow corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$abstract_corner -cell_name $design $results/${design}_place_$abstract_corner.lib

# Block M1 to M6 over the whole bank, so that the top routes over it on M7 alone
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $results/${design}_place.lef
puts "Wrote $results/${design}_place.lef and ${design}_place_$abstract_corner.lib"
