# Power grid stage

source flow/common.tcl
open_stage 2_tapcell

# Join every supply pin to its net
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$design/pdn.tcl
pdngen -failed_via_report $results/pdn_failed_vias.rpt

# Keep the supply pins on their own layer alone, since the grid also pins straps that end on the die edge
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set keep {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend keep [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    if {[llength $keep]} {
      set pin [odb::dbBPin_create $bterm]
      foreach shape $keep {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
    }
  }
}

save_stage 3_power_grid
