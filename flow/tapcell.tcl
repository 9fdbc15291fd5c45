# Tap cell stage

source flow/common.tcl
open_stage 1_floorplan

# Cut the rows around macros and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 2_tapcell
