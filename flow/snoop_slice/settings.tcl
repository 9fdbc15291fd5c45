# Slice layout settings

# Views, with the placed bank's abstract
set vt_flavors {R L SL}
set macro_cells {fakeregfile_128x64}
set bank_results build/snoop_bank
if {[info exists ::env(BANK_RESULTS)] && $::env(BANK_RESULTS) ne ""} {
  set bank_results $::env(BANK_RESULTS)
}
set extra_lefs [list $bank_results/snoop_bank_place.lef]
set extra_libs [list $bank_results/snoop_bank_place_ss.lib]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Constraints for placement and repair
set flow_sdc {constraints/snoop_slice/flow.sdc}

# Floorplan, around the fixed outline of outline.tcl
set field_layers {M1 M2 M3 M4 M5 M6 M7}
set macro_halo_x 1.296
set macro_halo_y 0.54

# Macros, found by master and instance name
set macro_roles {
  bank_nw {snoop_bank u_bank_nw}
  bank_ne {snoop_bank u_bank_ne}
  bank_sw {snoop_bank u_bank_sw}
  bank_se {snoop_bank u_bank_se}
  binv_a {fakeregfile_128x64 *u_ram_a*}
  binv_b {fakeregfile_128x64 *u_ram_b*}
}

# Pins: home node on the west, mesh stop on the north over the hub, APB and test on the south over SW
# The south edge runs west to east in this order, so that scan enable and test mode, which reach
# every bank, stand at the east end of SW next to the channel between the south banks, after the
# scan outputs, whose last bypass mux follows SE.
set pin_groups {
  west {hn_* clk rst_n}
  north {ms_*}
  south {apb_* scan_in* scan_bypass* scan_out* scan_enable test_mode}
}
set pin_hor_layers {M4}
set pin_ver_layers {M7}
set pin_min_distance 0.128

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set queue_strap_pitch 1.08
set queue_strap_offset 1.5
set queue_straps 5
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set strap_m7_width 0.544
set strap_m7_spacing 0.32
set strap_m7_pitch 5.4
set strap_m7_offset 2.0
set strap_m8_width 1.6
set strap_m8_spacing 1.0
set strap_m8_pitch 10.8
set strap_m8_offset 4.0
set strap_m9_width 1.6
set strap_m9_spacing 1.0
set strap_m9_pitch 21.6
set strap_m9_offset 4.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Scan: clk flops in 16 segments ahead of bank NW, APB flops in chain 16
set scan_exclude {*_sync.stage1* *_sync.stage2*}
set scan_groups {
  {clock clk chains 16 first 0 end_pin {u_bank_nw scan_in}}
  {clock apb_pclk chains 1 first 16 end_port scan_out}
}
set scan_cell_flavor R

# Global placement
set place_density 0.60

# Spare cells: ten groups in the hub, about 1% of the top's 7,400 logic cells. None stands in the channels, where a
# spare flop would load a clock branch to the banks and take repeater sites.
set spare_masters {
  inverter INVx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_regions {hub}
set spare_grid {5 2}

# Repair
set max_fanout 24

# Output port buffers strong enough for the M7 routes over the banks to the north and south pins
set keep_port_buffers 1
set port_buffer_cell BUFx4_ASAP7_75t_R
set bank_wire_driver BUFx12f_ASAP7_75t_L
set bank_wire_inverter INVx4_ASAP7_75t_L
set setup_margin 0.0
set wns_target -60.0
set test_ports {test_mode scan_enable scan_bypass* scan_in* scan_out*}
