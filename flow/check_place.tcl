# Placement checks

source flow/common.tcl
set stage 5_global_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
open_stage $stage
read_constraints
set block [ord::get_db_block]
set failures 0

# Report one result
proc result {passed name text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# Check endpoints against the constraints
result [check_setup -verbose -unconstrained_endpoints] unconstrained_endpoints "every endpoint is constrained"

# Check each macro's placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  set xl [$box xMin]
  set yl [$box yMin]
  set xh [$box xMax]
  set yh [$box yMax]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed/$name [$inst getPlacementStatus]
  set inside [expr {$xl >= [$core xMin] && $yl >= [$core yMin] && $xh <= [$core xMax] && $yh <= [$core yMax]}]
  result $inside macro_inside/$name "box $xl $yl $xh $yh in core"
  lassign [$inst getLocation] x y
  result [expr {$x % $grid == 0 && $y % $grid == 0}] macro_grid/$name "origin $x $y on the $grid grid"
  foreach other $boxes {
    lassign $other other_name ol ob oh ot
    set apart [expr {$xh <= $ol || $oh <= $xl || $yh <= $ob || $ot <= $yl}]
    if {!$apart} {
      result 0 macro_overlap/$name "overlaps $other_name"
    }
  }
  lappend boxes [list $name $xl $yl $xh $yh]
}
result [expr {$macros > 0}] macros_found "$macros macros"

# Check that every supply pin is on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
result [expr {$open_supplies == 0}] supplies_connected "$open_supplies supply pins off their nets"

puts "check_place: $failures failed"
if {$failures > 0} {
  error "placement checks failed"
}
