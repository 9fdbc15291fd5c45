# Deliberately broken floorplan

source flow/common.tcl
source flow/scan.tcl

set broken $::env(BROKEN_DB)
set expected [open $::env(BROKEN_EXPECT) w]
open_stage 7_detail_place
set block [ord::get_db_block]

proc expect {name reason} {
  upvar expected expected
  puts $expected $name
  puts "Planting a fault for $name: $reason"
}

if {$design eq "snoop_bank"} {

  # Turn tag 0 so that its pins face the die edge
  set tag [find_one fakeram_256x128 *u_tag0*]
  $tag setPlacementStatus PLACED
  $tag setOrient R0
  expect faces_logic/[$tag getName] "tag 0 turned to R0"
  expect column/tag0-presence0 "ways 0-3 no longer share a column"

  # Move a request pin to the north edge
  set pin [lindex [lsort [get_ports req_data*]] 0]
  place_pin -pin_name [get_property $pin name] -layer M5 -location [list 50.0 [microns [[$block getDieArea] yMax]]] -force_to_die_boundary
  expect pin_sides "one request pin on the north edge"

  # Cut a chain at one flop's scan input
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      break
    }
  }
  [$inst findITerm SI] disconnect
  expect chains_cover_flops "chain cut at [$inst getName]"

  # Move a response pin west of the signal pins' extent
  place_pin -pin_name {rsp_data[0]} -layer M5 -location {20.0 0} -force_to_die_boundary
  expect outline/pins/south "rsp_data\[0\] at x = 20 um"

  # Widen the die by one column
  set die [$block getDieArea]
  $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 0.432]}] [$die yMax]]
  expect outline/die "die 0.432 um wider"

} else {

  # Lift the M3 routing blockage off the field
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  expect field/routing_blockage/M3 "no M3 blockage over the field"

  # Drop an inverter into the field
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set field [$blockage getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
      break
    }
  }
  $inst setLocation [$field xCenter] [$field yCenter]
  expect field/cells "[$inst getName] moved into the field"

  # Place the SW bank unmirrored, with its pins on the die edge
  set bank [find_one snoop_bank u_bank_sw]
  $bank setPlacementStatus PLACED
  $bank setOrient R0
  expect orientation/bank_sw "SW placed R0"
  expect faces_logic/u_bank_sw "SW pins face the south edge"

  # Move the NE bank two rows south
  set bank [find_one snoop_bank u_bank_ne]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation $x [expr {$y - [dbu 0.54]}]
  expect outline/origin/bank_ne "NE 0.54 um south"

  # Move the field's placement blockage two columns east
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set shift [dbu 0.108]
      set moved [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $block {*}$moved
      break
    }
  }
  expect outline/field "placement blockage 0.108 um east"
  expect field/placement_blockage "the blockage no longer covers the west margin"

  # Move a home-node pin below its extent on the west edge
  place_pin -pin_name hn_req_valid -layer M4 -location {0 50.0} -force_to_die_boundary
  expect outline/pins/west "hn_req_valid at y = 50 um"

  # Widen the die by one column
  set die [$block getDieArea]
  $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 0.432]}] [$die yMax]]
  expect outline/die "die 0.432 um wider"
}

# Spare cells
# Move one spare gate out of its region and free it, and open another to repair. In the bank the gate comes from the
# east column, since tag 0 turned above already covers spares of the west one.
set spare [find_one * spare_0_inverter]
if {$design eq "snoop_bank"} {
  foreach inst [find_instances * spare_*_inverter] {
    if {[[$inst getBBox] xMin] > [[$spare getBBox] xMin]} {
      set spare $inst
    }
  }
  set right [[find_one fakeram_256x128 *u_presence1*] getBBox]
  set spare_x [expr {[$right xMin] - [dbu 2.0]}]
  set spare_y [$right yCenter]
  set spare_place "into the spine"
} else {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set spare_field [$blockage getBBox]
    }
  }
  set north [[find_one snoop_bank u_bank_nw] getBBox]
  set spare_x [expr {[$spare_field xMin] + [dbu 20.0]}]
  set spare_y [expr {([$spare_field yMax] + [$north yMin]) / 2}]
  set spare_place "into the channel above the field"
}
$spare setPlacementStatus PLACED
$spare setLocation $spare_x $spare_y
expect spares/inside "[$spare getName] moved $spare_place"
expect spares/fixed "[$spare getName] set PLACED"
set opened [find_one * spare_1_nand]
$opened setDoNotTouch 0
expect spares/dont_touch "[$opened getName] no longer dont_touch"

close $expected
write_db $broken
puts "Wrote $broken"
