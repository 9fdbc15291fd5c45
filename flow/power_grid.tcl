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
    set layers {}
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
    if {[lsort -unique $layers] ne [list $supply_pin_layer]} {
      odb::dbBPin_destroy $bpin
    }
  }
}

save_stage 3_power_grid
