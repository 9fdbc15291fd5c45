# Back-end session set-up

source flow/common.tcl
source flow/$design/backend.tcl

# Read the cells, macros and blocks of each analysis corner
proc read_corner_libraries {corners} {
  global platform vt_flavors macro_cells corner_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set kit_corner [string toupper $corner]
    foreach flavor $vt_flavors {
      # Skip the later SIMPLE library of the RVT fast corner, which lacks some arcs of the first.
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${kit_corner}_nldm_2\[12\]*.lib*]] {
        read_liberty {*}$option $lib
      }
    }
    # The macros have a typical view only, which stands for every corner under the derate of the constraints.
    foreach cell $macro_cells {
      read_liberty {*}$option $platform/lib/NLDM/$cell.lib
    }
    if {[dict exists $corner_libs $corner]} {
      foreach lib [dict get $corner_libs $corner] {
        read_liberty {*}$option $lib
      }
    }
  }
}

# Open a stage's database for the given corners
proc open_backend_stage {stage corners} {
  global results
  read_corner_libraries $corners
  read_db $results/$stage.odb
}

# Open the placed database. A level with hardened blocks reads the placed DEF against the blocks' final abstracts
# instead, because the database still holds the abstracts that placement was made with.
proc open_placement {corners} {
  global results platform vt_flavors macro_cells block_lefs
  read_corner_libraries $corners
  if {![llength $block_lefs]} {
    read_db $results/7_detail_place.odb
    return
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach cell $macro_cells {
    read_lef $platform/lef/$cell.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $results/7_detail_place.def

  # Mark the spare gates, tie cells and tie nets dont_touch again, because a DEF carries no such mark. Without it the
  # tree stage's repair gives each tied input a tie cell of its own.
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "Spare cells held dont_touch: $held"
}

# Report setup at the slow corner and hold at every corner
proc report_corner_slack {label} {
  global setup_corner analysis_corners
  require_layout_hooks
  set corner [analysis_corner $setup_corner]
  set setup [sta::worst_slack -max -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  set line [format "%s: setup WNS %.1f ps TNS %.1f ps at %s" $label $setup $tns $setup_corner]
  set hold {}
  foreach name $analysis_corners {
    set slack [sta::worst_slack -min -corner [analysis_corner $name]]
    lappend hold $slack
    append line [format ", hold WNS %.1f ps at %s" $slack $name]
  }
  puts $line
  return [list $setup $tns [tcl::mathfunc::min {*}$hold]]
}

# Write the worst paths of both corners into a report
proc report_corner_paths {file} {
  global setup_corner hold_corner
  report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > $file
  report_checks -path_delay min -corner $hold_corner -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded >> $file
  puts "Wrote $file"
}

# Report the clock arrival at each macro's or block's clock pins against the registers' mean, at every corner.
# A block's own latency comes on top of the arrival at its pin.
proc report_macro_clocks {} {
  global analysis_corners
  foreach corner $analysis_corners {
    set mean [mean_clock_arrival clk $corner]
    puts [format "Mean clock arrival at the registers %.1f ps at %s" $mean $corner]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach name {clk wclk rclk} {
        if {[$inst findITerm $name] eq "NULL"} {
          continue
        }
        set pin [get_pins [$inst getName]/$name]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          set arrival [expr {($early + $late) / 2}]
          puts [format "  %s/%s %.1f ps, %+.1f ps from the mean" [$inst getName] $name $arrival [expr {$arrival - $mean}]]
        }
      }
    }
  }
}

# Early and late arrival of a rising clock at a pin at one corner, empty if it has none
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# Hold each path from a block's output to the block's own output budget at the hold corner
# The block's model gives its outputs' real clock-to-output, while its budget lets them change as early as its
# registers' mean clock arrival plus the hold uncertainty. A minimum delay on each output, of the difference, makes
# hold repair give the top's side of every such path the delay that the budget asks for.
proc constrain_block_outputs {} {
  global block_clock_balance hold_corner register_clock_latency block_hold_uncertainty
  if {![llength $block_clock_balance]} {
    return
  }
  set uncertainty $block_hold_uncertainty
  set count 0
  foreach {master pin liberty} $block_clock_balance {
    foreach inst [get_cells -filter "ref_name == $master" *] {
      lassign [clock_arrival_at [get_pins [get_full_name $inst]/$pin] $hold_corner] early late
      set mean [expr {($early + $late) / 2 + $register_clock_latency($hold_corner)}]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        with_output_to_variable text [list report_arrival -scene $hold_corner -digits 3 $output]
        if {![regexp {\(clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
          continue
        }
        set times [list $rise $fall]
        set excess [expr {[tcl::mathfunc::min {*}$times] - $mean - $uncertainty}]
        if {$excess > 0} {
          set_min_delay $excess -through $output
          incr count
        }
      }
    }
  }
  if {$count} {
    puts "Block outputs held to their budgets: $count"
  }
}

# Pad each path into a block's input that reaches it sooner after the block's registers' mean clock arrival than the
# block's input budgets allow at the hold corner
# The block's model holds an input to its real internal hold, while its budgets give every input a minimum of 0
# from that mean. Hold repair sees only the first, so a short path from the top's scan segment can pass hold and
# still break the budget. A buffer ahead of the pin, placed by the legalizer, adds the delay.
proc pad_block_inputs {} {
  global block_clock_balance hold_corner register_clock_latency block_input_hold_margin block_input_pad_cell
  if {![llength $block_clock_balance]} {
    return 0
  }
  set padded 0
  set closest ""
  foreach {master pin liberty} $block_clock_balance {
    foreach inst [get_cells -filter "ref_name == $master" *] {
      lassign [clock_arrival_at [get_pins [get_full_name $inst]/$pin] $hold_corner] early late
      set mean [expr {($early + $late) / 2 + $register_clock_latency($hold_corner)}]
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_name $input] eq $pin} {
          continue
        }
        for {set round 0} {$round < 4} {incr round} {
          estimate_parasitics -global_routing
          with_output_to_variable text [list report_arrival -scene $hold_corner -digits 3 $input]
          if {![regexp {\(clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
            break
          }
          set short [expr {$mean + $block_input_hold_margin - min($rise, $fall)}]
          if {$round == 0 && ($closest eq "" || $short > [lindex $closest 0])} {
            set closest [list $short [get_full_name $input]]
          }
          if {$short <= 0} {
            break
          }
          set name [regsub -all {\W} "[get_full_name $inst]_[get_name $input]_pad$round" _]
          insert_buffer -buffer_cell $block_input_pad_cell -load_pins [get_full_name $input] -buffer_name $name \
            -net_name ${name}_net
          puts [format "Padded %s, %.1f ps short of the budget's minimum at %s" [get_full_name $input] $short $hold_corner]
          incr padded
        }
      }
    }
  }
  if {$closest ne ""} {
    puts [format "Block input nearest its minimum at %s: %s, %.1f ps short with the margin" $hold_corner \
      [lindex $closest 1] [lindex $closest 0]]
  }
  return $padded
}
