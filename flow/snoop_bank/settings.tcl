# Bank layout settings

# Views
set vt_flavors {R L SL}
set macro_cells {fakeram_256x128 fakeram7_256x32}
set extra_lefs {}
set extra_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Constraints for placement and repair
set flow_sdc {constraints/snoop_bank/flow.sdc}

# Floorplan, around the fixed outline of outline.tcl
set macro_halo_x 1.296
set macro_halo_y 0.54
set pin_strip 4.32

# Macros, found by master and instance name
set macro_roles {
  tag0 {fakeram_256x128 *u_tag0*}
  presence0 {fakeram_256x128 *u_presence0*}
  age {fakeram7_256x32 *u_age*}
  presence1 {fakeram_256x128 *u_presence1*}
  tag1 {fakeram_256x128 *u_tag1*}
}

# Pins
set pin_layers {M5}
set pin_min_distance 0.096

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513

# Scan: the clock's flops split into segments, each from scan_in[i] to scan_out[i]
set scan_exclude {}
set scan_groups {
  {clock clk chains 16 first 0 end_port scan_out}
}
set scan_cell_flavor R

# Global placement
set place_density 0.60

# Spare cells: ten groups over each logic column, about 1% of the bank's 14,000 logic cells
set spare_masters {
  inverter INVx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_regions {{column tag0 presence0} {column presence1 tag1}}
set spare_grid {2 5}

# Repair
set max_fanout 24

# Port buffers
set keep_port_buffers 0
set port_buffer_cell BUFx2_ASAP7_75t_R
set setup_margin 0.0
set wns_target -60.0
set test_ports {test_mode scan_enable scan_in* scan_out*}

# Abstract for the top
set abstract_sdc constraints/snoop_bank/flow.sdc
set abstract_corner ss
