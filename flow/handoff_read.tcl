# Routed netlist of one level at one corner

source flow/backend.tcl

# Read the abstracts, so that the clock arrival helper tells macros and blocks from registers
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

# Read the corner's timing views and the netlist with its parasitics
read_corner_libraries [list $corner]
read_verilog $netlist
link_design $design
read_spef $spef
