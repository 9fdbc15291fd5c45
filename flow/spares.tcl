# Spare cells

set block [ord::get_db_block]
set clock_net [port_net clk]
set enable_net [port_net scan_enable]

# Find the boxes that hold spare groups: logic columns between macro pairs, or the top's hub
set regions {}
foreach region $spare_regions {
  switch [lindex $region 0] {
    column {
      set left [[find_one {*}[dict get $macro_roles [lindex $region 1]]] getBBox]
      set right [[find_one {*}[dict get $macro_roles [lindex $region 2]]] getBBox]
      if {[$left xMin] > [$right xMin]} {
        lassign [list $right $left] left right
      }
      set core [$block getCoreArea]
      lappend regions [list [$left xMax] [$core yMin] [$right xMin] [$core yMax]]
    }
    hub {
      set north [[[find_one {*}[dict get $macro_roles bank_nw]] getBBox] yMin]
      set south [[[find_one {*}[dict get $macro_roles bank_sw]] getBBox] yMax]
      set east ""
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
          set east [[$blockage getBBox] xMin]
        }
      }
      if {$east eq ""} {
        error "no hard blockage marks the field, so the hub has no east edge"
      }
      lappend regions [list [[$block getDieArea] xMin] $south $east $north]
    }
    default {
      error "unknown spare region [lindex $region 0]"
    }
  }
}

# Collect what a group must not overlap: fixed cells, macros and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Width of one group, its cells side by side
set tie_master [[ord::get_db] findMaster $spare_tie]
set group_width [$tie_master getWidth]
foreach {kind master_name} $spare_masters {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is missing"
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}

# Find the row site nearest a point where a whole group fits inside the region and clear of obstacles
proc free_site {x y width region} {
  global block obstacles
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [lindex $region 1] || [$box yMax] > [lindex $region 3]} {
      continue
    }
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [expr {max([$box xMin], [lindex $region 0])}]
    set high [expr {min([$box xMax], [lindex $region 2]) - $width}]
    if {$high < $low} {
      continue
    }
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set nearby {}
    foreach obstacle $obstacles {
      if {[lindex $obstacle 1] < [$box yMax] && [lindex $obstacle 3] > [$box yMin]} {
        lappend nearby $obstacle
      }
    }
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site}]
        if {$x0 < $low || $x0 > $high} {
          continue
        }
        set x1 [expr {$x0 + $width}]
        set clear 1
        foreach obstacle $nearby {
          if {[lindex $obstacle 0] < $x1 && [lindex $obstacle 2] > $x0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $x0 [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  return ""
}

# Place each group on a grid over its region, one row of cells, tie cell first
lassign $spare_grid across up
set group 0
foreach region $regions {
  set width [expr {[lindex $region 2] - [lindex $region 0]}]
  set height [expr {[lindex $region 3] - [lindex $region 1]}]
  for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      set x [expr {[lindex $region 0] + round(($i + 0.5) * $width / $across)}]
      set y [expr {[lindex $region 1] + round(($j + 0.5) * $height / $up)}]
      set spot [free_site $x $y $group_width $region]
      if {$spot eq ""} {
        error [format "no free site for spare group %d near %.1f %.1f um" $group [microns $x] [microns $y]]
      }
      lassign $spot x0 y0 orient
      set prefix spare_$group

      # Tie every input of the group low through one tie cell
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
      set low [odb::dbNet_create $block ${prefix}_low]
      [$tie findITerm L] connect $low
      set cells [list $tie]
      foreach {kind master_name} $spare_masters {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
        if {[is_scan_flop $inst]} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $enable_net
          [$inst findITerm D] connect $low
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
        lappend cells $inst
      }

      # Lock the group in its row. The flop stays open to the tree builder, which refuses a dont_touch sink.
      foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus LOCKED
        if {![is_scan_flop $inst]} {
          $inst setDoNotTouch 1
        }
        set x0 [expr {$x0 + [[$inst getMaster] getWidth]}]
      }
      $low setDoNotTouch 1
      lappend obstacles [list [lindex $spot 0] $y0 $x0 [expr {$y0 + [[$tie getMaster] getHeight]}]]
      puts [format "Spare group %d at %.3f %.3f um, %s" $group [microns [lindex $spot 0]] [microns $y0] $orient]
      incr group
    }
  }
}
puts "Added $group spare groups of [expr {[llength $spare_masters] / 2 + 1}] cells"
