# Slice power grid

# Rails and M5, M6 straps for the cells, an M7 to M9 mesh over all, M9 as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
  -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
  -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 as the via rules ask, since the grid's own arrays break their spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the banks' M6 supply pins to the M7 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {snoop_bank}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Feed the queue macros through dense M5 straps over their M4 supply bars. The core's M5 straps alone
# crossed each macro once or twice and left it 2.4% below the supply.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid queue -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $queue_strap_pitch -offset $queue_strap_offset -number_of_straps $queue_straps
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
