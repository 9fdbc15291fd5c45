# Revision 1.1 functional ECO on the released slice

source flow/backend.tcl
source flow/scan.tcl
source flow/$design/eco1.tcl

# Open the released routed database at both corners
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
read_corner_libraries $analysis_corners
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach clock_file $block_clock_files {
  source $clock_file
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
file mkdir $results/reports
set block [ord::get_db_block]
set db [ord::get_db]
puts "ECO: start from $start_db, patch $patch_file"

# The database keeps the brackets of a flattened register's name escaped. Names are compared without the escapes.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} [plain_name $name]]
}

proc is_physical {inst} {
  global physical_cells
  set master [[$inst getMaster] getName]
  foreach pattern $physical_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Record the released design
set release_insts {}
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set release_insts [plain_name [$inst getName]] [$inst getMaster]
  }
}
set decaps_before [count_masters DECAP*]
puts [format "ECO: released design has %d cells, %d decap cells" [dict size $release_insts] $decaps_before]

# Time the routed design with its extracted wires, to compare with the end
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack "Released"
global_route -start_incremental

# Nets whose pins change, whose wires are destroyed before the route
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} {
    dict set touched [$net getName] 1
  }
}

proc find_or_make_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Resolve a reference of the patch to a net of the database
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the patch names net $name, which the database lacks"
      }
      return $net
    }
    new {
      return [find_or_make_net $name]
    }
    port {
      # Take an input port after its buffer, as its other loads do
      set net [port_net $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the patch names instance $name, which the database lacks"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [find_or_make_net "eco1_[regsub -all {[^A-Za-z0-9]+} $name _]_[string tolower $pin]"]
      }
      return [$iterm getNet]
    }
  }
  error "unknown reference $reference in the patch"
}

# Read the patch
set handle [open $patch_file]
set patch_lines {}
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend patch_lines [split $line \t]
  }
}
close $handle

# Add the new registers as scan flops, and the new gates
set added {}
set added_registers {}
foreach entry $patch_lines {
  lassign $entry kind name master_name
  if {$kind eq "register"} {
    set master_name [scan_twin $master_name]
    if {$master_name eq ""} {
      error "no scan twin for the register $name"
    }
    lappend added_registers $name
  } elseif {$kind ne "cell"} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  lappend added $inst
}
foreach entry $patch_lines {
  lassign $entry kind name pin reference
  if {$kind ne "connect"} {
    continue
  }
  set net [patch_net $reference]
  [[$block findInst $name] findITerm $pin] connect $net
  touch $net
}
puts "ECO: added [llength $added_registers] registers and [expr {[llength $added] - [llength $added_registers]}] gates"

# Move each changed input onto its new cone
set sinks {}
foreach entry $patch_lines {
  lassign $entry kind name pin reference
  if {$kind ne "sink"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names sink $name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
  touch $net
  lappend sinks $iterm
}
puts "ECO: moved [llength $sinks] inputs onto new cones"

# Remove the cells that lost their last load, and then the nets left empty
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[is_physical $inst] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    lappend removed [plain_name [$inst getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      touch $net
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "ECO: removed [llength $removed] cells that lost their last load"
set handle [open $results/eco1_removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle

# Aim each new cell at the mean of the pins that it connects to, the stall flop at the ingress's ready register
set anchor_inst [$block findInst $stall_anchor]
if {$anchor_inst eq "NULL"} {
  error "no instance $stall_anchor for the stall flop"
}
set target {}
foreach inst $added {
  dict set target [$inst getName] [instance_centre $anchor_inst]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set name [$inst getName]
    if {$name eq $stall_flop} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $target [$other_inst getName]]} {
          lassign [dict get $target [$other_inst getName]] x y
        } else {
          lassign [instance_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set target $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Free a window around the targets: remove the decap and filler cells there, until it has room for twice the new
# cells' area. Everything else stays where it is.
set needed 0
foreach inst $added {
  set needed [expr {$needed + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set needed [expr {$needed * $window_room}]
set reach [dbu $window_start]
set window_fill {}
while {1} {
  set boxes {}
  foreach inst $added {
    lassign [dict get $target [$inst getName]] x y
    lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  set window_fill {}
  set room 0
  foreach inst [$block getInsts] {
    if {![string match "CORE_SPACER" [[$inst getMaster] getType]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [instance_centre $inst] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend window_fill $inst
        set room [expr {$room + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        break
      }
    }
  }
  if {$room >= $needed} {
    break
  }
  set reach [expr {$reach + [dbu 1.0]}]
}
set window_decaps 0
foreach inst $window_fill {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    incr window_decaps
  }
  odb::dbInst_destroy $inst
}
puts [format "ECO: freed a window of %.1f um around the targets, removing %d fill cells (%d decap cells)" \
  [microns $reach] [llength $window_fill] $window_decaps]

# Place the new cells at their targets and legalize them with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  set moved [expr {max($moved, [distance [instance_centre $inst] [list $x $y]])}]
}
puts [format "ECO: placed the new cells, at most %.1f um from their targets" [microns $moved]]

# Is a flop's clock the main clock through buffers alone?
proc ungated_main_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# Hang the stall flop on the ready register's clock leaf, and each counter flop on the leaf of the nearest flop that
# runs on the main clock through buffers alone. The scan enable comes from the same flop's net.
set main_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [lsearch -exact $added_registers [plain_name [$inst getName]]] < 0 && [ungated_main_clock $inst]} {
    lappend main_flops $inst
  }
}
set leaf_added {}
foreach name $added_registers {
  set inst [$block findInst $name]
  if {$name eq $stall_flop} {
    set source $anchor_inst
  } else {
    set best ""
    set best_distance 0
    foreach candidate $main_flops {
      set leaf [[[$candidate findITerm CLK] getNet] getName]
      if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $leaf_room} {
        continue
      }
      set d [distance [instance_centre $candidate] [instance_centre $inst]]
      if {$best eq "" || $d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    set source $best
  }
  set clock_net [[$source findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$source findITerm SE] getNet]
  touch $clock_net
  touch [[$source findITerm SE] getNet]
  dict incr leaf_added [$clock_net getName]
}
foreach {leaf count} $leaf_added {
  puts "ECO: clock leaf $leaf takes $count new flops"
}

# Find the scan input port that a flop's chain starts from
proc chain_port {inst} {
  set iterm [$inst findITerm SI]
  for {set step 0} {$step < 10000} {incr step} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      set iterm [$source findITerm SI]
    } else {
      set iterm ""
      foreach candidate [$source getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
          break
        }
      }
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}

# Stitch the new flops into the named chain, between the chain's flop nearest to them and the next scan input
set new_flops [lmap name $added_registers {$block findInst $name}]
set centre_x 0
set centre_y 0
foreach inst $new_flops {
  lassign [instance_centre $inst] x y
  set centre_x [expr {$centre_x + $x / [llength $new_flops]}]
  set centre_y [expr {$centre_y + $y / [llength $new_flops]}]
}
set after ""
set after_distance 0
foreach candidate $main_flops {
  set d [distance [instance_centre $candidate] [list $centre_x $centre_y]]
  if {($after eq "" || $d < $after_distance) && [chain_port $candidate] eq "scan_in\[$eco_chain\]"} {
    set after $candidate
    set after_distance $d
  }
}
if {$after eq ""} {
  error "no flop of chain $eco_chain runs on the main clock"
}
set chain_net [[$after findITerm QN] getNet]

# The next scan input is the SI pin that the chain reaches from this flop, through hold buffers if any
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set next [next_scan_input $chain_net]
if {$next eq ""} {
  error "the chain after [$after getName] reaches no scan input"
}
set next_net [$next getNet]
set end_point [pin_centre $next]
set ordered [order_chain $new_flops [instance_centre $after] $end_point]
$next disconnect
set net $next_net
foreach inst $ordered {
  [$inst findITerm SI] connect $net
  touch $net
  set net [[$inst findITerm QN] getNet]
}
$next connect $net
touch $net
puts "ECO: stitched [llength $ordered] flops into chain $eco_chain after [$after getName], before [[$next getInst] getName]"
connect_supplies

# Find the timing pin of a database pin, whose instance name may hold brackets
proc timing_pin {iterm} {
  set name [string map {[ \\[ ] \\] * \\* ? \\?} [plain_name [[$iterm getInst] getName]]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}

# Worst path to a pin, over every path group, and its slack
proc worst_path {iterm corner kind} {
  set worst ""
  set worst_slack 1e9
  foreach path [find_timing_paths -to [timing_pin $iterm] -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst_slack} {
      set worst $path
      set worst_slack $slack
    }
  }
  return [list $worst $worst_slack]
}

proc endpoint_slack {iterm corner kind} {
  return [lindex [worst_path $iterm $corner $kind] 1]
}

# Buffer the new nets of high fanout. The copied cones carry the fanout of the netlist before placement, which the
# flow's own repair buffered. A repair of the whole design would also rework released nets on estimated wires.
global_route -end_incremental -congestion_report_file $results/reports/eco1_congestion.rpt
global_route -start_incremental
set fanout_buffers 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [list [lindex [instance_centre [$other getInst]] 0] $other]
      }
    }
    if {[llength $loads] <= $eco_max_fanout} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $eco_max_fanout - 1) / $eco_max_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set other [lindex $member 1]
        lappend pins [timing_pin $other]
        lassign [instance_centre [$other getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      insert_buffer -buffer_cell $fanout_buffer_cell -load_pins $pins \
        -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
        -buffer_name eco1_fanout -net_name eco1_fanout_net
      incr fanout_buffers
    }
    touch $net
  }
}
puts "ECO: $fanout_buffers buffers on new nets of more than $eco_max_fanout loads"

# Legalize the buffers and resized cells with every released cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $release_insts [plain_name [$inst getName]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies
global_route -end_incremental -congestion_report_file $results/reports/eco1_congestion_repaired.rpt
estimate_parasitics -global_routing

proc faster_masters {master_name} {
  global dont_use_cells
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base size flavor]} {
    return {}
  }
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name] || $name eq $master_name} {
        continue
      }
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend found $name
      }
    }
  }
  return $found
}

# Size up each new driver whose loads see a slower edge than the target, to the size that gives the fastest edge
proc load_slew {iterm} {
  set worst 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      set worst [expr {max($worst, [get_property [timing_pin $other] slew_max])}]
    }
  }
  return $worst
}
set slew_sized 0
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  set original [[$inst getMaster] getName]
  if {[dict exists $release_insts $name] || [is_physical $inst] || [regexp {^(SDF|DFF|TIE)} $original]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getMTerm]
    }
  }
  if {$output eq "" || [load_slew [$inst findITerm [$output getName]]] <= $eco_slew_target} {
    continue
  }
  set best $original
  set best_slew [load_slew [$inst findITerm [$output getName]]]
  foreach candidate [faster_masters $original] {
    replace_cell [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]] $candidate
    set slew [load_slew [$inst findITerm [$output getName]]]
    if {$slew < $best_slew} {
      set best $candidate
      set best_slew $slew
    }
  }
  replace_cell [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]] $best
  if {$best ne $original} {
    incr slew_sized
    puts [format "ECO: %s to %s for a %.1f ps edge" $name $best $best_slew]
  }
}
puts "ECO: $slew_sized new drivers sized for slew"
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [$inst findITerm D]
}
lappend endpoints {*}$sinks

# Repair setup at the slow corner on the new endpoints: size the new cells of the worst path up, one at a time,
# keeping each change that raises the slack
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [get_full_name $cell] ne ""} {
      lappend cells [regsub -all {\\(.)} [get_full_name $cell] {\1}]
    }
  }
  return [lsort -unique $cells]
}

set sized 0
for {set round 0} {$round < $eco_sizing_rounds} {incr round} {
  set worst ""
  set worst_slack 1e9
  foreach iterm $endpoints {
    set slack [endpoint_slack $iterm $setup_corner max]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $iterm
    }
  }
  if {$worst_slack >= $eco_setup_margin} {
    break
  }
  set path [lindex [worst_path $worst $setup_corner max] 0]
  set best_gain 0
  set best_change {}
  foreach name [path_cells $path] {
    if {[dict exists $release_insts $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the worst path names $name, which the database lacks"
    }
    set original [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $original]} {
      continue
    }
    foreach candidate [faster_masters $original] {
      replace_cell [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]] $candidate
      set gain [expr {[endpoint_slack $worst $setup_corner max] - $worst_slack}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_change [list $name $candidate]
      }
    }
    replace_cell [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]] $original
  }
  if {![llength $best_change]} {
    break
  }
  lassign $best_change name candidate
  replace_cell [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]] $candidate
  incr sized
  puts [format "ECO: %s to %s, %+.1f ps at %s" $name $candidate $best_gain [get_full_name [timing_pin $worst]]]
}
puts "ECO: $sized new cells sized for setup"

# Repair hold at the fast corner with the flow's margin: a delay buffer ahead of each endpoint that misses it
global_route -start_incremental
set hold_buffers 0
foreach iterm $endpoints {
  for {set round 0} {$round < 8} {incr round} {
    set slack [endpoint_slack $iterm $hold_corner min]
    if {$slack >= $hold_margin} {
      break
    }
    touch [$iterm getNet]
    lassign [instance_centre [$iterm getInst]] x y
    insert_buffer -buffer_cell $hold_buffer_cell -load_pins [timing_pin $iterm] \
      -location [list [microns $x] [microns $y]] -buffer_name eco1_hold -net_name eco1_hold_net
    incr hold_buffers
    touch [$iterm getNet]
  }
}
puts "ECO: $hold_buffers hold buffers ahead of the new endpoints"

# Legalize the buffers with every other cell locked again
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $release_insts [plain_name [$inst getName]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies
global_route -end_incremental -congestion_report_file $results/reports/eco1_congestion_hold.rpt
estimate_parasitics -global_routing

# Report the new endpoints: setup at the slow corner, hold at the fast one
set worst_setup 1e9
set worst_hold 1e9
set worst_setup_pin ""
set worst_hold_pin ""
foreach iterm $endpoints {
  set slack [endpoint_slack $iterm $setup_corner max]
  if {$slack < $worst_setup} {
    set worst_setup $slack
    set worst_setup_pin $iterm
  }
  set slack [endpoint_slack $iterm $hold_corner min]
  if {$slack < $worst_hold} {
    set worst_hold $slack
    set worst_hold_pin $iterm
  }
}
puts [format "ECO: new endpoints on global routes: setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" \
  $worst_setup $setup_corner $worst_hold $hold_corner]
set report $results/reports/eco1_endpoints.rpt
report_checks -path_delay max -corner $setup_corner -to [timing_pin $worst_setup_pin] -format full_clock_expanded \
  -fields {slew cap fanout} > $report
report_checks -path_delay min -corner $hold_corner -to [timing_pin $worst_hold_pin] -format full_clock_expanded >> $report
puts "Wrote $report"
if {$worst_setup < 0} {
  error "the new endpoints miss setup"
}

# Destroy the wires of the touched nets alone, and route them. The incremental global routes have already removed
# the wires of the nets whose pins changed in their sessions, so this takes the rest.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, of which $rerouted still had wires, now destroyed"
set drc_report $results/reports/eco1_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no violation report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $results/reports/eco1_antenna.rpt]
puts "Detailed route violations: $violations, antenna violations: $antennas"
if {$violations > 0 || $antennas > 0} {
  write_db $results/eco1_violations.odb
  error "the ECO route left $violations violations and $antennas antenna violations"
}

# Refill the window with plain fillers
filler_placement $fill_cells
connect_supplies
check_placement -verbose
set decaps_after [count_masters DECAP*]

# Count the change against the released design
set now {}
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set now [plain_name [$inst getName]] 1
  }
}
set cells_added 0
foreach name [dict keys $now] {
  if {![dict exists $release_insts $name]} {
    incr cells_added
  }
}
set cells_removed 0
foreach name [dict keys $release_insts] {
  if {![dict exists $now $name]} {
    incr cells_removed
  }
}
puts "ECO: cells added $cells_added, removed $cells_removed, decap cells $decaps_before before and $decaps_after after"

# Write the final database, its DEF and the netlist without physical cells
save_stage final
write_verilog -remove_cells $physical_cells $results/final.v
puts "Wrote $results/final.v"

# Time the extracted layout at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack "Final"
report_clock_skew -digits 1
report_macro_clocks
report_corner_paths $results/reports/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
report_design_area
