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

# Margin over the block's input minimum of 0, and the buffer that pads a path short of it. The estimate on global
# routes put bank NW's earliest input 15 ps later than the extracted layout did.
set block_input_hold_margin 25
set block_input_pad_cell BUFx2_ASAP7_75t_R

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

# Clock trunk: buffers from the clock port to the four bank clock pins and to the hub's tap, routed on M6 and M7 at
# double spacing. The wires keep the layers' own width, because sign-off's extraction prices a wider rule at the
# default width, which would clock the banks later at sign-off than the trunk was balanced for.
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_branch_buffer BUFx12f_ASAP7_75t_L
set trunk_layers M6-M7
set trunk_turn_clearance 8.0
set trunk_branch_offset 1.0
set hub_delay_buffer BUFx4f_ASAP7_75t_SL
set branch_buffer_sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set branch_spread_limit 3.0
set trunk_correction_gain 2.0

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the trunk's nets their wide rule and layers, and the four branches to the banks one length. The layer and
# length requests live in the session, so every back-end stage applies them again.
proc apply_clock_trunk_rules {} {
  global trunk_layers
  require_layout_hooks
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {M6:M7 *2}
  }
  set nets {}
  set branches {}
  set legs {}
  foreach net [$block getNets] {
    if {[string match clk_trunk_*_net [$net getName]]} {
      lappend nets [$net getName]
      assign_ndr -ndr clock_trunk -net [$net getName]
      if {[regexp {^clk_trunk_(north|south)_(west|east)_net$} [$net getName]]} {
        lappend branches [$net getName]
      }
      if {[regexp {^clk_trunk_(north|south)_turn_net$} [$net getName]]} {
        lappend legs [$net getName]
      }
    }
  }
  if {![llength $nets]} {
    return
  }
  restrict_net_layers $trunk_layers [get_nets $nets]
  match_net_lengths 1.0 [get_nets $branches]
  match_net_lengths 1.0 [get_nets $legs]
  puts "Clock trunk rules on [llength $nets] nets, [llength $branches] branches matched in length"
}

# Mean register arrival of each bank copy: its clock pin's arrival and the bank's own mean latency
proc bank_copy_means {corner} {
  global register_clock_latency
  set means {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == snoop_bank" *] -filter "name == clk"] {
    lassign [clock_arrival_at $pin $corner] early late
    dict set means [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2 + $register_clock_latency($corner)}]
  }
  return $means
}

# Report the hub's and each copy's mean register arrival
proc report_trunk_means {label} {
  global analysis_corners
  foreach corner $analysis_corners {
    set hub [mean_clock_arrival clk $corner]
    set line [format "%s: hub registers %.1f ps at %s" $label $hub $corner]
    dict for {bank mean} [bank_copy_means $corner] {
      append line [format ", %s %.1f (%+.1f)" $bank $mean [expr {$mean - $hub}]]
    }
    puts $line
  }
}

# Mean clock arrival over named register clock pins at one corner
proc mean_pin_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set times [clock_arrival_at [get_pins $name] $corner]
    if {[llength $times]} {
      set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "none of [llength $pins] register clock pins has a clock arrival at $corner"
  }
  return [expr {$sum / $count}]
}

# Gaps between the banks' mean register arrival and that of the given registers, at the setup and hold corners
proc hub_gaps {pins} {
  global setup_corner hold_corner
  if {![info exists ::hub_estimate]} {
    set ::hub_estimate -placement
  }
  estimate_parasitics $::hub_estimate
  set gaps {}
  foreach corner [list $setup_corner $hold_corner] {
    set banks [dict values [bank_copy_means $corner]]
    set target [expr {[tcl::mathop::+ {*}$banks] / [llength $banks]}]
    lappend gaps [expr {$target - [mean_pin_arrival $pins $corner]}]
  }
  return $gaps
}

# Put one delay buffer ahead of a pin and return its input pin
proc delay_ahead_of {pin name} {
  global hub_delay_buffer
  set load [get_cells -of_objects $pin]
  set net [get_nets -of_objects $pin]
  unset_dont_touch $load
  unset_dont_touch $net
  lassign [lmap value [centre_of [[[ord::get_db_block] findInst [get_name $load]] getBBox]] {microns $value}] x y
  set inst [insert_buffer -buffer_cell $hub_delay_buffer -load_pins $pin -location [list [expr {$x + 0.6}] $y] \
    -buffer_name $name -net_name ${name}_net]
  set cell [get_cells [get_name $inst]]
  set_dont_touch $load
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# Delay one hub feed by a chain of buffers ahead of it, so that its registers are clocked with the banks'. Three
# buffers are put in first, the third to learn a chain buffer's delay at each corner, and the chain takes the count
# that leaves the smaller gap at the worse corner. The buffers are SLVT, whose delay falls from SS to FF about as
# the banks' branches and trees do.
proc tune_hub_feed {feed_cell pins label} {
  global setup_corner hold_corner
  set feed [get_pins $feed_cell/A]
  lassign [hub_gaps $pins] setup_gap hold_gap
  puts [format "%s gap to the banks without a delay stage: %.1f ps at %s, %.1f ps at %s" $label $setup_gap \
    $setup_corner $hold_gap $hold_corner]
  if {$setup_gap <= 0} {
    puts "$label delay stage: none, since these registers are clocked after the banks'"
    return
  }
  set feed [delay_ahead_of $feed ${feed_cell}_delay_0]
  set feed [delay_ahead_of $feed ${feed_cell}_delay_1]
  lassign [hub_gaps $pins] setup_two hold_two
  set feed [delay_ahead_of $feed ${feed_cell}_delay_2]
  lassign [hub_gaps $pins] setup_three hold_three
  set setup_step [expr {$setup_two - $setup_three}]
  set hold_step [expr {$hold_two - $hold_three}]
  if {$setup_step <= 0 || $hold_step <= 0} {
    error [format "a delay buffer moved the %s by %.1f ps at %s and %.1f ps at %s" $label $setup_step $setup_corner \
      $hold_step $hold_corner]
  }
  set best 3
  set best_worst ""
  for {set count 3} {$count <= 40} {incr count} {
    set worst [expr {max(abs($setup_three - ($count - 3) * $setup_step), abs($hold_three - ($count - 3) * $hold_step))}]
    if {$best_worst eq "" || $worst < $best_worst} {
      set best $count
      set best_worst $worst
    }
  }
  for {set count 3} {$count < $best} {incr count} {
    set feed [delay_ahead_of $feed ${feed_cell}_delay_$count]
  }
  lassign [hub_gaps $pins] setup_gap hold_gap
  puts [format "%s delay stage: %d buffers of %.1f ps at %s and %.1f ps at %s, leaving %.1f ps and %.1f ps" $label \
    $best $setup_step $setup_corner $hold_step $hold_corner $setup_gap $hold_gap]
}

# Set the hub's delay stages: the gates' feed only where the registers behind the gates are clocked before the
# banks', then the free registers' feed against the mean of all the hub's registers, which the flat timing holds
# to the banks' means
proc finish_clock_trunk {} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  report_trunk_means "Trunk before the delay stage"
  tune_hub_feed clk_trunk_gates $::hub_gated_registers "Gated registers'"
  tune_hub_feed clk_trunk_hub [concat $::hub_free_registers $::hub_gated_registers] "Hub registers'"
  detailed_placement
  apply_clock_trunk_rules
  report_trunk_means "Trunk with the delay stage"

  # Keep repair off the trunk
  set_dont_touch [get_cells clk_trunk_*]
  set_dont_touch [get_nets clk_trunk_*]
}

# Take one delay buffer out of a hub feed's chain, the first after the root
proc remove_first_delay {feed_cell} {
  set block [ord::get_db_block]
  set first ""
  foreach inst [$block getInsts] {
    if {[string match ${feed_cell}_delay_* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && ![string match ${feed_cell}_delay_* [$driver getName]]} {
        set first $inst
      }
    }
  }
  if {$first eq ""} {
    return 0
  }
  set input [[$first findITerm A] getNet]
  set output [[$first findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$first findITerm Y]]
  $first setDoNotTouch 0
  $output setDoNotTouch 0
  $input setDoNotTouch 0
  odb::dbInst_destroy $first
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm connect $input
    $load setDoNotTouch $held
  }
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
  return 1
}

# Register clock pins below a clock net, through buffers and, where asked, through clock gates
proc registers_below {net_name through_gates} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# Delay of one hub delay buffer at a corner, from the arrivals at the pins of the first that the hub has
proc hub_delay_step {feed_cell corner} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_trunk_*_delay_* [$inst getName]]} {
      set cell [get_cells [$inst getName]]
      lassign [clock_arrival_at [get_pins -of_objects $cell -filter "direction == input"] $corner] early_in late_in
      lassign [clock_arrival_at [get_pins -of_objects $cell -filter "direction == output"] $corner] early_out late_out
      return [expr {($early_out + $late_out - $early_in - $late_in) / 2}]
    }
  }
  error "the hub has no delay buffers to measure"
}

# Correct the trunk once on the global routes, ahead of repair: size the bank branches' last buffers where the four
# bank pins are clocked apart, then add or take out hub delay buffers so that the hub's registers are clocked with
# the banks' again
proc correct_clock_trunk {} {
  global setup_corner hold_corner branch_buffer_sizes branch_spread_limit
  set block [ord::get_db_block]
  set ::hub_estimate -global_routing
  estimate_parasitics -global_routing
  report_trunk_means "Trunk on global routes"
  report_wire_length -net [get_nets clk_trunk_*] -global_route -verbose

  # Arrival at each bank pin, midway between early and late as the branches report takes it
  set branches {}
  foreach row {north south} {
    foreach side {west east} {
      set pin [get_pins -of_objects [get_nets clk_trunk_${row}_${side}_net] -filter "direction == input"]
      dict set branches clk_trunk_${row}_$side $pin
    }
  }
  proc branch_arrival {pin} {
    lassign [clock_arrival_at $pin $::setup_corner] early late
    return [expr {($early + $late) / 2}]
  }
  set arrivals [dict map {cell pin} $branches {branch_arrival $pin}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  dict for {cell arrival} $arrivals {
    puts [format "Branch %s reaches %s at %.1f ps at %s" $cell [get_full_name [dict get $branches $cell]] $arrival $setup_corner]
  }

  # Slow each early branch by a smaller last buffer where that brings it nearer the latest
  if {$spread > $branch_spread_limit} {
    dict for {cell pin} $branches {
      set inst [$block findInst $cell]
      set best [[$inst getMaster] getName]
      set best_gap [expr {$latest - [dict get $arrivals $cell]}]
      unset_dont_touch [get_cells $cell]
      foreach size $branch_buffer_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -global_routing
        set gap [expr {abs($latest - [branch_arrival $pin])}]
        if {$gap < $best_gap} {
          set best $size
          set best_gap $gap
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      $inst setPlacementStatus PLACED
      set_dont_touch [get_cells $cell]
      puts [format "Branch %s takes %s, %.1f ps from the latest" $cell $best $best_gap]
    }
  } else {
    puts [format "Branches within %.1f ps of each other, left as built" $spread]
  }

  # Set the delay stages again on the routes
  set gated [registers_below clk_trunk_gates_tap_net 1]
  set all [concat $gated [registers_below clk_trunk_hub_tap_net 0]]
  foreach {feed_cell pins label} [list clk_trunk_gates $gated "Gated registers'" clk_trunk_hub $all "Hub registers'"] {
    estimate_parasitics -global_routing
    lassign [hub_gaps $pins] setup_gap hold_gap

    # Leave a stage that the tree stage found no need for empty. Its registers are clocked after the banks', and a
    # buffer added now would only move them further.
    set stage_buffers 0
    foreach inst [$block getInsts] {
      if {[string match ${feed_cell}_delay_* [$inst getName]]} {
        incr stage_buffers
      }
    }
    if {$stage_buffers == 0} {
      puts [format "%s gap on global routes: %.1f ps at %s, %.1f ps at %s, no delay stage, left empty" \
        $label $setup_gap $setup_corner $hold_gap $hold_corner]
      continue
    }
    set setup_step [hub_delay_step $feed_cell $setup_corner]
    set hold_step [hub_delay_step $feed_cell $hold_corner]
    set change 0
    set best [expr {max(abs($setup_gap), abs($hold_gap))}]
    set counts [expr {$feed_cell eq "clk_trunk_gates" ? {1 2} : {-2 -1 1 2}}]
    if {$feed_cell eq "clk_trunk_gates" && $setup_gap <= 0} {
      set counts {}
    }
    foreach count $counts {
      set worst [expr {max(abs($setup_gap - $count * $setup_step), abs($hold_gap - $count * $hold_step))}]
      if {$worst < $best - $::trunk_correction_gain} {
        set change $count
        set best $worst
      }
    }
    puts [format "%s gap on global routes: %.1f ps at %s, %.1f ps at %s, a delay buffer %.1f and %.1f ps, %+d buffers" \
      $label $setup_gap $setup_corner $hold_gap $hold_corner $setup_step $hold_step $change]
    for {set count 0} {$count < -$change} {incr count} {
      if {![remove_first_delay $feed_cell]} {
        break
      }
    }
    set feed [get_pins $feed_cell/A]
    for {set count 0} {$count < $change} {incr count} {
      set feed [delay_ahead_of $feed ${feed_cell}_delay_routed_$count]
    }
  }

  # Legalize and hold the trunk again
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  set_dont_touch [get_cells clk_trunk_*]
  set_dont_touch [get_nets clk_trunk_*]
  apply_clock_trunk_rules
  estimate_parasitics -global_routing
  report_trunk_means "Trunk corrected on global routes"
}
