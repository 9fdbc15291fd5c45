# Deliberately broken copy of the final slice

set database $::env(BROKEN_SOURCE)
set broken $::env(BROKEN_DB)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the field from its hard placement blockage
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set field [$blockage getBBox]
  }
}

# Widen the channel between NW and NE to 14 um
set bank [$block findInst u_bank_ne]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 2 * $micron}] $y
puts "break-final: u_bank_ne moved 2 um east"

# Drop an inverter into the field
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    break
  }
}
$inst setLocation [$field xCenter] [$field yCenter]
puts "break-final: [$inst getName] moved into the field"

# Route a new net on M4 straight across the field
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [expr {[$field xMin] - $micron}] [$field yCenter]
$encoder addPoint [expr {[$field xMax] + $micron}] [$field yCenter]
$encoder end
puts "break-final: net keepout_probe routed on M4 across the field"

write_db $broken
puts "break-final: wrote $broken"
