# Floorplan and scan check

source flow/common.tcl
source flow/scan.tcl

set db_path $::env(CHECK_DB)
set report_path $::env(CHECK_REPORT)
set passed 0
set failed 0
set figures {}

# Targets
set expected_utilization 54.0
set utilization_window 2.0
set expected_max_layer [dict get {snoop_bank M6 snoop_slice M7} $design]
set expected_supply_layer [dict get {snoop_bank M6 snoop_slice M9} $design]
set keepout_expected 1.0
set channel_limit 12.0
set longest_chain 1500

# Release 1.0's outline in um, pin extents along their edges
# These are kept apart from the floorplan's settings, so that an edit there fails here too.
if {$design eq "snoop_bank"} {
  set expected_die {0 0 184.896 89.640}
  set expected_core {0.432 0.540 184.464 89.100}
  set expected_pins {south {47.004 126.396}}
} else {
  set expected_die {0 0 382.320 254.880}
  set expected_core {0 0 382.320 254.880}
  set expected_origins {bank_nw {0.240 165.240} bank_ne {197.136 165.240} bank_sw {0.240 0} bank_se {197.136 0}}
  set expected_field {131.112 102.640 327.672 152.240}
  set expected_hub {0 89.640 130.112 165.240}
  set expected_pins {west {90.640 164.240} north {1.240 129.112} south {1.240 184.136}}
}

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc figure {name value} {
  global figures
  lappend figures "FIGURE $name $value"
  puts "FIGURE $name $value"
}

proc um {value} {
  return [format %.3f [microns $value]]
}

proc box_of {object} {
  if {[string match *Rect* $object] || [string match *dbSBox* $object]} {
    set box $object
  } else {
    set box [$object getBBox]
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap_area {a b} {
  set w [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set h [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * $h}]
}

proc covers {outer inner} {
  return [expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1]
                && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}]
}

proc area {box} {
  return [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
}

proc box_um {box} {
  return "([um [lindex $box 0]], [um [lindex $box 1]]) to ([um [lindex $box 2]], [um [lindex $box 3]])"
}

proc dbu_box {box} {
  return [lmap value $box {dbu $value}]
}

proc same_box {a b} {
  global tolerance
  foreach p $a q $b {
    if {abs($p - $q) > $tolerance} {
      return 0
    }
  }
  return 1
}

# Open the placed design
puts "Checking $db_path for $design"
if {[string match *.odb $db_path]} {
  read_libraries
  read_db $db_path
} else {
  read_views
  read_def $db_path
}
set block [ord::get_db_block]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
set tolerance [dbu 0.01]

# Collect the macros and find each role's instance
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set roles [dict create]
foreach {role spec} $macro_roles {
  lassign $spec master pattern
  set found [find_instances $master $pattern]
  verdict macro_found/$role [expr {[llength $found] == 1}] "[llength $found] $master named $pattern"
  if {[llength $found] == 1} {
    dict set roles $role [lindex $found 0]
  }
}

# Find the edge that holds all of a macro's signal pins
proc pin_edge {inst} {
  set box [box_of $inst]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getMPins] eq ""} {
      continue
    }
    lappend pins [box_of $iterm]
  }
  set reach [dbu 1.0]
  foreach edge {west east south north} {
    set all 1
    foreach pin $pins {
      switch $edge {
        west { set ok [expr {[lindex $pin 0] - [lindex $box 0] <= $reach}] }
        east { set ok [expr {[lindex $box 2] - [lindex $pin 2] <= $reach}] }
        south { set ok [expr {[lindex $pin 1] - [lindex $box 1] <= $reach}] }
        north { set ok [expr {[lindex $box 3] - [lindex $pin 3] <= $reach}] }
      }
      if {!$ok} {
        set all 0
        break
      }
    }
    if {$all && [llength $pins] > 0} {
      return $edge
    }
  }
  return none
}

# The strip in front of a macro's pin edge
proc facing_strip {inst edge depth} {
  lassign [box_of $inst] x0 y0 x1 y1
  switch $edge {
    west { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
  return {0 0 0 0}
}

# Every macro's pin edge faces rows of logic, never another macro
set probe [dbu 4.0]
foreach inst $macros {
  set edge [pin_edge $inst]
  if {$edge eq "none"} {
    verdict pin_edge/[$inst getName] 0 "signal pins lie on no single edge"
    continue
  }
  set strip [facing_strip $inst $edge $probe]
  set blocked {}
  foreach other $macros {
    if {$other ne $inst && [overlap_area $strip [box_of $other]] > 0} {
      lappend blocked [$other getName]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap_area $strip [box_of $row]]}]
  }
  set share [expr {$rows / [area $strip]}]
  verdict faces_logic/[$inst getName] [expr {$blocked eq "" && $share >= 0.25}] \
    "[$inst getOrient], pins on the $edge edge, [format %.0f [expr {100 * $share}]]% rows in front[expr {$blocked eq "" ? "" : ", facing $blocked"}]"
}

# Pins of each port group on their edge
proc port_edge {bterm} {
  global die
  set box [box_of $bterm]
  if {[lindex $box 0] <= [lindex $die 0]} { return west }
  if {[lindex $box 2] >= [lindex $die 2]} { return east }
  if {[lindex $box 1] <= [lindex $die 1]} { return south }
  if {[lindex $box 3] >= [lindex $die 3]} { return north }
  return inside
}

proc pin_group {name} {
  global design pin_groups
  if {$design eq "snoop_bank"} {
    return south
  }
  set wanted none
  foreach {group patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $group
      }
    }
  }
  return $wanted
}

set edge_counts [dict create west 0 east 0 south 0 north 0 inside 0]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [port_edge $bterm]
  dict incr edge_counts $edge
  set wanted [pin_group [$bterm getName]]
  if {$edge ne $wanted} {
    lappend misplaced "[$bterm getName] on $edge, wanted $wanted"
  }
}
foreach edge {west north south east} {
  figure pins_$edge [dict get $edge_counts $edge]
}
verdict pin_sides [expr {$misplaced eq ""}] "[llength $misplaced] misplaced[expr {$misplaced eq "" ? "" : ": [lrange $misplaced 0 4]"}]"

# Pins of each group within their extent along the edge
# clk and the bank's scan ports are left out, because the clock tree and the chains set their places.
set extent_counts [dict create]
set strays [dict create]
foreach {edge extent} $expected_pins {
  dict set extent_counts $edge 0
  dict set strays $edge {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {$design eq "snoop_bank" && [regexp {^scan_(in|out)\[} $name]} {
    continue
  }
  set edge [pin_group $name]
  if {![dict exists $expected_pins $edge]} {
    continue
  }
  lassign [box_of $bterm] x0 y0 x1 y1
  set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  lassign [dict get $expected_pins $edge] from to
  dict incr extent_counts $edge
  if {$along < [dbu $from] - $tolerance || $along > [dbu $to] + $tolerance} {
    dict lappend strays $edge "$name at [um $along]"
  }
}
foreach {edge extent} $expected_pins {
  set outside [dict get $strays $edge]
  set count [dict get $extent_counts $edge]
  verdict outline/pins/$edge [expr {$count > 0 && $outside eq ""}] \
    "$count pins, [llength $outside] outside [join $extent " to "] um[expr {$outside eq "" ? "" : ": [lrange $outside 0 4]"}]"
}

# Routing and supply layers, in the settings and in the database
set layer_numbers [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_numbers [$layer getName] [$layer getRoutingLevel]
  }
}
set top_level [dict get $layer_numbers $expected_max_layer]
verdict routing_layers [expr {$max_routing_layer eq $expected_max_layer}] "signals up to $max_routing_layer, wanted $expected_max_layer"
verdict supply_pin_layer [expr {$supply_pin_layer eq $expected_supply_layer}] "supply pins on $supply_pin_layer, wanted $expected_supply_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_layers [expr {$high_pins eq ""}] "[llength $high_pins] pins off their layers[expr {$high_pins eq "" ? "" : ": [lrange $high_pins 0 4]"}]"

# Supply wires stay within the level's layers, and only supply nets use M8 and M9
set stray {}
set supply_top [dict get $layer_numbers $expected_supply_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $supply_top || ($level > $top_level && [$net getSigType] ni {POWER GROUND})} {
        lappend stray "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict supply_layers [expr {$stray eq ""}] "[llength $stray] wires above their layers[expr {$stray eq "" ? "" : ": [lrange [lsort -unique $stray] 0 4]"}]"

# Every supply pin on its net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {$floating eq ""}] "[llength $floating] supply pins off their nets[expr {$floating eq "" ? "" : ": [lrange $floating 0 4]"}]"

# Outline and utilization
figure die_um "[um [expr {[lindex $die 2] - [lindex $die 0]}]] x [um [expr {[lindex $die 3] - [lindex $die 1]}]]"
verdict outline/die [same_box $die [dbu_box $expected_die]] "[box_um $die], wanted [box_um [dbu_box $expected_die]]"
verdict outline/core [same_box $core [dbu_box $expected_core]] "[box_um $core], wanted [box_um [dbu_box $expected_core]]"
set used 0.0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  if {[[$inst getMaster] getName] eq "snoop_bank"} {
    continue
  }
  set used [expr {$used + [overlap_area [box_of $inst] $core]}]
}
set utilization [expr {100.0 * $used / [area $core]}]

if {$design eq "snoop_bank"} {
  figure utilization_pct [format %.1f $utilization]
  verdict utilization [expr {abs($utilization - $expected_utilization) <= $utilization_window}] \
    "[format %.1f $utilization]% of the core, wanted $expected_utilization +/- $utilization_window"

  # Ways 0-3 and ways 4-7 each face one column, pin edge to pin edge
  foreach {tag presence} {tag0 presence0 tag1 presence1} {
    if {![dict exists $roles $tag] || ![dict exists $roles $presence]} {
      verdict column/$tag 0 "macros missing"
      continue
    }
    set a [dict get $roles $tag]
    set b [dict get $roles $presence]
    lassign [lsort -integer -index 1 [list [list $a [lindex [box_of $a] 0]] [list $b [lindex [box_of $b] 0]]]] left right
    set left [lindex $left 0]
    set right [lindex $right 0]
    set gap [list [lindex [box_of $left] 2] [lindex [box_of $left] 1] [lindex [box_of $right] 0] [lindex [box_of $left] 3]]
    set between {}
    foreach other $macros {
      if {$other ne $left && $other ne $right && [overlap_area $gap [box_of $other]] > 0} {
        lappend between [$other getName]
      }
    }
    set ok [expr {[pin_edge $left] eq "east" && [pin_edge $right] eq "west" && $between eq ""}]
    verdict column/$tag-$presence $ok "[$left getName] pins [pin_edge $left], [$right getName] pins [pin_edge $right], column [um [expr {[lindex $gap 2] - [lindex $gap 0]}]] um[expr {$between eq "" ? "" : ", holds $between"}]"
    figure column_${tag}_um [um [expr {[lindex $gap 2] - [lindex $gap 0]}]]
  }

  # The age macro sits at the pin edge
  if {[dict exists $roles age]} {
    set rise [expr {[lindex [box_of [dict get $roles age]] 1] - [lindex $core 1]}]
    verdict age_at_pins [expr {$rise <= [dbu [expr {$pin_strip + 1.0}]]}] "[um $rise] um above the core's pin edge"
  }

} else {

  # Banks: north row as drawn, south row mirrored, columns and rows 12 um apart
  set band_low 0
  set band_high 0
  foreach {role orient} {bank_nw R0 bank_ne R0 bank_sw MX bank_se MX} {
    if {[dict exists $roles $role]} {
      set inst [dict get $roles $role]
      verdict orientation/$role [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], wanted $orient"
      set origin [lrange [box_of $inst] 0 1]
      set wanted [dbu_box [dict get $expected_origins $role]]
      verdict outline/origin/$role [same_box $origin $wanted] \
        "([um [lindex $origin 0]], [um [lindex $origin 1]]), wanted ([um [lindex $wanted 0]], [um [lindex $wanted 1]])"
    }
  }
  if {[dict size $roles] >= 4} {
    set nw [box_of [dict get $roles bank_nw]]
    set ne [box_of [dict get $roles bank_ne]]
    set sw [box_of [dict get $roles bank_sw]]
    set se [box_of [dict get $roles bank_se]]
    set north_gap [expr {[lindex $ne 0] - [lindex $nw 2]}]
    set south_gap [expr {[lindex $se 0] - [lindex $sw 2]}]
    verdict channel/north [expr {$north_gap > 0 && $north_gap <= [dbu $channel_limit] + $tolerance}] "NW to NE [um $north_gap] um"
    verdict channel/south [expr {$south_gap > 0 && $south_gap <= [dbu $channel_limit] + $tolerance}] "SW to SE [um $south_gap] um"
    figure channel_columns_um [um $north_gap]

    # Field and its keep-out at their fixed boxes, drawn as the one hard placement blockage
    set width [expr {[lindex $die 2] - [lindex $die 0]}]
    set height [expr {[lindex $die 3] - [lindex $die 1]}]
    set keep [dbu $keepout_expected]
    set field [dbu_box $expected_field]
    set keepout [list [expr {[lindex $field 0] - $keep}] [expr {[lindex $field 1] - $keep}] \
      [expr {[lindex $field 2] + $keep}] [expr {[lindex $field 3] + $keep}]]
    set drawn {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend drawn [box_of $blockage]
      }
    }
    verdict outline/field [expr {[llength $drawn] == 1 && [same_box [lindex $drawn 0] $keepout]}] \
      "[llength $drawn] hard blockages[expr {[llength $drawn] ? ", at [box_um [lindex $drawn 0]]" : ""}], wanted [box_um $keepout]"
    if {[llength $drawn] > 0} {
      lassign [lindex $drawn 0] x0 y0 x1 y1
      set measured [list [expr {$x0 + $keep}] [expr {$y0 + $keep}] [expr {$x1 - $keep}] [expr {$y1 - $keep}]]
      figure field_um "[um [expr {$x1 - $x0 - 2 * $keep}]] x [um [expr {$y1 - $y0 - 2 * $keep}]] at ([um [lindex $measured 0]], [um [lindex $measured 1]])"
      figure field_share_pct [format %.2f [expr {100.0 * [area $measured] / [area $die]}]]
    }
    verdict aspect [expr {abs(double($width) / $height - 1.5) <= 0.005}] "W/H [format %.4f [expr {double($width) / $height}]]"
    verdict channel/field [expr {[lindex $nw 1] - [lindex $keepout 3] <= [dbu $channel_limit] + $tolerance
                                 && [lindex $keepout 1] - [lindex $sw 3] <= [dbu $channel_limit] + $tolerance
                                 && [lindex $nw 1] > [lindex $keepout 3] && [lindex $keepout 1] > [lindex $sw 3]}] \
      "rows [um [expr {[lindex $nw 1] - [lindex $keepout 3]}]] and [um [expr {[lindex $keepout 1] - [lindex $sw 3]}]] um from the keep-out"

    # Keep-out: a placement blockage and a routing blockage on each of M1 to M7
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [covers [box_of $blockage] $keepout]} {
        set placement_blocked 1
      }
    }
    verdict field/placement_blockage $placement_blocked "over the field and its [format %.1f $keepout_expected] um margin"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      set blocked 0
      foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [box_of $obstruction] $keepout]} {
          set blocked 1
        }
      }
      verdict field/routing_blockage/$layer $blocked "over the field and its margin"
    }

    # Nothing stands or runs in the keep-out on M1 to M7
    set intruders {}
    foreach inst [$block getInsts] {
      if {[overlap_area [box_of $inst] $keepout] > 0} {
        lappend intruders [$inst getName]
      }
    }
    verdict field/cells [expr {$intruders eq ""}] "[llength $intruders] cells in the keep-out[expr {$intruders eq "" ? "" : ": [lrange $intruders 0 4]"}]"
    set crossing 0
    foreach row [$block getRows] {
      if {[overlap_area [box_of $row] $keepout] > 0} {
        incr crossing
      }
    }
    verdict field/rows [expr {$crossing == 0}] "$crossing rows cross the keep-out"
    set wires {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set level [[$via getBottomLayer] getRoutingLevel]
          } else {
            set level [[$box getTechLayer] getRoutingLevel]
          }
          if {$level <= $top_level && [overlap_area [box_of $box] $keepout] > 0} {
            lappend wires [$net getName]
          }
        }
      }
    }
    verdict field/wires [expr {$wires eq ""}] "[llength $wires] shapes on M1 to M7 in the keep-out"

    # Queue macros in the hub, on its north side
    set band_low [lindex $sw 3]
    set band_high [lindex $nw 1]
    foreach role {binv_a binv_b} {
      if {[dict exists $roles $role]} {
        set box [box_of [dict get $roles $role]]
        set in_hub [expr {[lindex $box 2] <= [lindex $keepout 0] && [lindex $box 1] >= $band_low && [lindex $box 3] <= $band_high}]
        set north_side [expr {([lindex $box 1] + [lindex $box 3]) / 2 > ($band_low + $band_high) / 2}]
        verdict hub/$role [expr {$in_hub && $north_side}] "([um [lindex $box 0]], [um [lindex $box 1]]) to ([um [lindex $box 2]], [um [lindex $box 3]])"
      }
    }
    set hub [list 0 $band_low [lindex $keepout 0] $band_high]
    set hub_used 0.0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "snoop_bank"} {
        set hub_used [expr {$hub_used + [overlap_area [box_of $inst] $hub]}]
      }
    }
    figure hub_um "[um [lindex $keepout 0]] x [um [expr {$band_high - $band_low}]]"
    verdict outline/hub [same_box $hub [dbu_box $expected_hub]] "[box_um $hub], wanted [box_um [dbu_box $expected_hub]]"
    figure hub_utilization_pct [format %.1f [expr {100.0 * $hub_used / [area $hub]}]]
  }
}

# A repeater is a cell with one signal input and one signal output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# Follow a net through repeaters to the pins it reaches
proc reach {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Trace each scan segment from its input port
set chained [dict create]
set lengths [dict create]
set bank_lengths [dict create]
if {$design eq "snoop_slice"} {
  set bank_report $bank_results/check_floorplan.rpt
  if {![file exists $bank_report]} {
    verdict bank_segments 0 "$bank_report is missing"
  } else {
    set handle [open $bank_report]
    while {[gets $handle line] >= 0} {
      if {[regexp {^FIGURE chain_flops\[(\d+)\] (\d+)$} $line -> index count]} {
        dict set bank_lengths $index $count
      }
    }
    close $handle
    verdict bank_segments [expr {[dict size $bank_lengths] == 16}] "[dict size $bank_lengths] bank segments read from $bank_report"
  }
}
foreach group $scan_groups {
  set clock [dict get $group clock]
  for {set k 0} {$k < [dict get $group chains]} {incr k} {
    set index [expr {[dict get $group first] + $k}]
    set start "scan_in\[$index\]"
    if {[dict exists $group end_port]} {
      set end [list port "[dict get $group end_port]\[$index\]"]
    } else {
      lassign [dict get $group end_pin] inst_name pin_name
      set end [list pin "$inst_name/$pin_name\[$index\]"]
    }
    set net [port_net $start]
    set count 0
    set problem ""
    set wrong_clock 0
    while {$problem eq ""} {
      set next {}
      set ended 0
      foreach item [reach $net] {
        lassign $item kind object
        if {$kind eq "port" && $end eq [list port $object]} {
          set ended 1
        }
        if {$kind eq "pin"} {
          set inst [$object getInst]
          if {$end eq [list pin "[$inst getName]/[[$object getMTerm] getName]"]} {
            set ended 1
          } elseif {[[$object getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
            lappend next $inst
          }
        }
      }
      if {$ended && [llength $next] == 0} {
        break
      }
      if {[llength $next] != 1} {
        set problem "[llength $next] scan inputs after $count flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $chained [$inst getName]]} {
        set problem "[$inst getName] is in a chain twice"
        break
      }
      dict set chained [$inst getName] $index
      if {[clock_port $inst] ne $clock} {
        incr wrong_clock
      }
      incr count
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$inst getName] has no output net"
      }
    }
    set total $count
    if {[dict exists $group end_pin]} {
      foreach bank {0 1 2 3} {
        if {[dict exists $bank_lengths $index]} {
          incr total [dict get $bank_lengths $index]
        }
      }
    }
    figure chain_flops\[$index\] $count
    if {$total != $count} {
      figure chain_total_flops\[$index\] $total
    }
    verdict chain/$index [expr {$problem eq "" && $wrong_clock == 0 && $total <= $longest_chain}] \
      "$start to [lindex $end 1]: $count flops here, $total in the whole chain, on $clock[expr {$wrong_clock ? ", $wrong_clock on another clock" : ""}][expr {$problem eq "" ? "" : ", $problem"}]"
  }
}

# Every scan flop sits in a chain, and no excluded flop was swapped
set loose {}
set excluded_scan {}
set excluded_count 0
foreach inst [$block getInsts] {
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded && ([is_scan_flop $inst] || [scan_twin [[$inst getMaster] getName]] ne "")} {
    incr excluded_count
  }
  if {![is_scan_flop $inst]} {
    continue
  }
  if {$excluded} {
    lappend excluded_scan [$inst getName]
  }
  if {![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
figure scan_flops [dict size $chained]
verdict chains_cover_flops [expr {$loose eq ""}] "[llength $loose] scan flops outside every chain[expr {$loose eq "" ? "" : ": [lrange $loose 0 4]"}]"
verdict synchronizers_unscanned [expr {$excluded_scan eq "" && ($scan_exclude eq "" || $excluded_count > 0)}] \
  "$excluded_count flops match the exclusions, [llength $excluded_scan] of them scanned"

# Scan enable reaches every scan flop through a tree of repeaters
set widest 0
set enable_pins 0
set queue [list [port_net scan_enable]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop $inst]} {
      incr enable_pins
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict scan_enable_tree [expr {$enable_pins == [dict size $chained] && $widest <= $max_fanout}] \
  "reaches $enable_pins of [dict size $chained] scan flops, widest net drives $widest pins, limit $max_fanout"

# Spare cells
# Every spare cell stands over a logic column of the bank or in the top's hub, is fixed there, and every spare gate
# is dont_touch. The spare flops hang on the clk port net itself and sit in a chain.
if {$design eq "snoop_bank"} {
  set spare_boxes {}
  foreach {left right} {tag0 presence0 presence1 tag1} {
    if {[dict exists $roles $left] && [dict exists $roles $right]} {
      set a [box_of [dict get $roles $left]]
      set b [box_of [dict get $roles $right]]
      lappend spare_boxes [list [expr {min([lindex $a 2], [lindex $b 2])}] [lindex $core 1] \
        [expr {max([lindex $a 0], [lindex $b 0])}] [lindex $core 3]]
    }
  }
  set spare_place "over a logic column"
} else {
  # Take the hub as the band between the bank rows above and below the keep-out, west of the keep-out
  set spare_boxes {}
  set spare_field ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set spare_field [box_of $blockage]
    }
  }
  if {$spare_field ne ""} {
    set spare_south ""
    set spare_north ""
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "snoop_bank"} {
        continue
      }
      set box [box_of $inst]
      if {[lindex $box 3] <= [lindex $spare_field 1] && ($spare_south eq "" || [lindex $box 3] > $spare_south)} {
        set spare_south [lindex $box 3]
      }
      if {[lindex $box 1] >= [lindex $spare_field 3] && ($spare_north eq "" || [lindex $box 1] < $spare_north)} {
        set spare_north [lindex $box 1]
      }
    }
    if {$spare_south ne "" && $spare_north ne ""} {
      lappend spare_boxes [list [lindex $die 0] $spare_south [lindex $spare_field 0] $spare_north]
    }
  }
  set spare_place "in the hub"
}
set spare_kinds [dict create]
set spare_outside {}
set spare_loose {}
set spare_touchable {}
set spare_flop_faults {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  regexp {^spare_\d+_(.+)$} [$inst getName] -> kind
  dict incr spare_kinds $kind
  set inside 0
  foreach box $spare_boxes {
    if {[covers $box [box_of $inst]]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend spare_outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend spare_loose "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[is_scan_flop $inst]} {
    incr spare_flops
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ne [[port_net clk] getName] || ![dict exists $chained [$inst getName]]} {
      lappend spare_flop_faults [$inst getName]
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend spare_touchable [$inst getName]
  }
}
set spare_total [tcl::mathop::+ 0 {*}[dict values $spare_kinds]]
set spare_counts [lsort -unique [dict values $spare_kinds]]
dict for {kind count} $spare_kinds {
  figure spare_cells/$kind $count
}
verdict spares/count [expr {$spare_total > 0 && [llength $spare_counts] == 1}] \
  "$spare_total spare cells, [join [lmap {kind count} $spare_kinds {list $count $kind}] {, }]"
verdict spares/inside [expr {$spare_boxes ne "" && $spare_outside eq ""}] \
  "[llength $spare_outside] of $spare_total not $spare_place[expr {$spare_outside eq "" ? "" : ": [lrange $spare_outside 0 4]"}]"
verdict spares/fixed [expr {$spare_loose eq ""}] \
  "[llength $spare_loose] free to move[expr {$spare_loose eq "" ? "" : ": [lrange $spare_loose 0 4]"}]"
verdict spares/dont_touch [expr {$spare_touchable eq ""}] \
  "[llength $spare_touchable] spare gates open to repair[expr {$spare_touchable eq "" ? "" : ": [lrange $spare_touchable 0 4]"}]"
verdict spares/flops [expr {$spare_flops > 0 && $spare_flop_faults eq ""}] \
  "$spare_flops spare flops, [llength $spare_flop_faults] off the clk net or outside every chain[expr {$spare_flop_faults eq "" ? "" : ": [lrange $spare_flop_faults 0 4]"}]"

# Write the figures and the verdict
set handle [open $report_path w]
puts $handle "# Generated by scripts/check_floorplan.tcl from $db_path"
foreach line $figures {
  puts $handle $line
}
puts $handle "$passed passed, $failed failed"
close $handle
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
