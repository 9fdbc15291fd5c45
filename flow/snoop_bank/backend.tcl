# Bank back-end settings

# Corners
set analysis_corners {ss ff}
set setup_corner ss
set hold_corner ff
set corner_libs {}

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_wire_layer M5
set clock_layers M4-M6

# Clock trunk
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_tap_buffer BUFx12f_ASAP7_75t_L
set trunk_gate_cell ICGx1_ASAP7_75t_R
set trunk_root_height 1.08
set trunk_gate_offset 1.08
set trunk_layers M5-M6
set trunk_tree_options {-distance_between_buffers 150 -sink_clustering_size 64 -sink_clustering_max_diameter 80}

# Gates of more registers than four full leaves get a tree a level deeper than the rest, so they hang on the pin net
set trunk_early_gate_size 256

# Keep the trunk at the layers' own width and double their spacing. The sign-off extraction prices a wider rule at
# the default width, so a wider trunk times faster in the flow than at sign-off and hold repair misses the difference.
set trunk_ndr_width {M5 0.024 M6 0.032}
set trunk_ndr_spacing {M5 0.048 M6 0.064}

# No hardened blocks to balance
set block_clock_balance {}
set block_clock_files {}

# Repair after the tree
set cts_setup_margin 10

# Repair hold 15 ps beyond zero, because flat timing of both levels reads hold inside the bank a few ps worse than
# the bank alone
set hold_margin 15

# Global routing
set route_adjustment 0.25
set route_wns_floor -30

# Macros that keep vias out of their pin edge, with the depth into the macro in um
set pin_edge_via_keepout {}

# Fill with decap cells before detailed routing and plain fillers after, in every threshold so that each implant
# is matched
set decap_cells {}
foreach flavor {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend decap_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set fill_cells [lsearch -all -inline $decap_cells FILLER*]
set physical_cells {TAPCELL* FILLER* DECAP*}

# Views for the top, written one corner a session. The slow corner's session also writes the abstract.
set view_main_corner ss
set view_sdc {constraints/snoop_bank/flow.sdc}

# Hardened blocks inside this level
set block_lefs {}
