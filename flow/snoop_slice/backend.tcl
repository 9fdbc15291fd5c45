# Slice back-end settings

# Bank views from its own back end, which replace the placed bank's abstract from the clock tree on
set bank_views build/snoop_bank
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
  set bank_views $::env(BANK_VIEWS)
}
set block_lefs [list $bank_views/snoop_bank.lef]

# Corners
set analysis_corners {ss ff}
set setup_corner ss
set hold_corner ff
set corner_libs [dict create \
  ss [list $bank_views/snoop_bank_ss.lib] \
  tt [list $bank_views/snoop_bank_tt.lib] \
  ff [list $bank_views/snoop_bank_ff.lib]]

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_wire_layer M5
set clock_layers M4-M7

# Blocks whose clock pins the tree balances to their registers' mean latency: master, pin and Liberty at the setup
# corner, and the latency files that the block's views sessions write
set block_clock_balance [list snoop_bank clk $bank_views/snoop_bank_ss.lib]
set block_clock_files [list $bank_views/snoop_bank_ss_clock.tcl $bank_views/snoop_bank_ff_clock.tcl]

# Hold uncertainty of the block's output budgets, as in its constraints
set block_hold_uncertainty 8

# Repair after the tree
set cts_setup_margin 10

# Repair hold 20 ps beyond zero, because in flat timing the port budgets count from the mean arrival of every
# register, the banks' included, which shares less of the tree with the top's registers
set hold_margin 20

# Global routing
set route_adjustment 0.25
# The mesh-stop and APB ports reach the hub on M7 over the banks, where no repeater can stand, and global routes
# read those wires longer than extraction does. Judge them after detailed routing unless they miss by more.
set route_wns_floor -60

# Macros that keep vias out of their pin edge, with the depth into the macro in um
set pin_edge_via_keepout {fakeregfile_128x64 0.1}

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

# Views for the chip, written one corner a session. The slow corner's session also writes the abstract.
set view_main_corner ss
set view_sdc {constraints/snoop_slice/flow.sdc}
