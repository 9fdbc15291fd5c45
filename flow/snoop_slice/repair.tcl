# Slice port buffers

set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Buffer the inputs that buffer_ports skips because the flow holds them by case analysis. Synthesis can leave
# such a port driving many cells, and scan shift still switches it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] in $clock_ports || [llength [$net getITerms]] < 2} {
    continue
  }
  set base [regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${base}_port_buffer \
    -net_name ${base}_buffered
  puts "Buffered port [$bterm getName] under case analysis"
}

# Move the buffer of each port over a bank to the band edge straight across the bank, and give it the drive for
# the M7 wire. Left to the legalizer, the buffer goes to the nearest channel, and its wire must run along the die
# edge, where the bank leaves no layer in that direction.
source flow/snoop_slice/port_wires.tcl
# An inverter there stays an inverter, at a size for the wire into the hub, since repair never sees the slew of
# test_mode, which these constraints hold constant.
set wire_driver [[ord::get_db] findMaster $bank_wire_driver]
set wire_inverter [[ord::get_db] findMaster $bank_wire_inverter]
set moved 0
foreach wire [bank_port_wires] {
  lassign $wire bterm net buffer x target_y
  set master [[$buffer getMaster] getName]
  if {[string match BUF* $master]} {
    $buffer swapMaster $wire_driver
  } elseif {[string match INV* $master]} {
    $buffer swapMaster $wire_inverter
  }
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x - $width / 2}] $target_y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Moved $moved port buffers to the band edge across the banks"
hold_bank_port_wires
