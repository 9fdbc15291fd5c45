# Bank pins

# Fix the scan ports in pairs, one pair a chain
foreach {name x} $scan_pins {
  place_pin -pin_name $name -layer [lindex $pin_layers 0] -location [list $x 0] -force_to_die_boundary
}

# Place the clock pin for the slice's clock route
source flow/snoop_bank/clock_pin.tcl

# Put every other signal port on the pin edge
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_min_distance \
  -exclude left:* -exclude right:* -exclude top:*
