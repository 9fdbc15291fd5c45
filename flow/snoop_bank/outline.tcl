# Bank outline

# These are release 1.0's figures, which the outline rule gave from that release's synthesized area (specification,
# Floorplan). They are fixed, so a change in the cell count moves the utilization and never the outline.

# Die and core, in um
set die_area {0 0 184.896 89.640}
set core_area {0.432 0.540 184.464 89.100}

# Macros along the pin strip, lower left corner and orientation
set macro_places {
  tag0 {0.432 4.860 MY}
  presence0 {56.950 4.860 R0}
  age {73.670 4.860 MY}
  presence1 {111.226 4.860 MY}
  tag1 {167.744 4.860 R0}
}

# Scan ports on the south edge, one pair a chain
set scan_pins {
  {scan_in[0]} 5.943 {scan_out[0]} 6.423
  {scan_in[1]} 17.445 {scan_out[1]} 17.925
  {scan_in[2]} 28.947 {scan_out[2]} 29.427
  {scan_in[3]} 40.449 {scan_out[3]} 40.929
  {scan_in[4]} 51.951 {scan_out[4]} 52.431
  {scan_in[5]} 63.453 {scan_out[5]} 63.933
  {scan_in[6]} 74.955 {scan_out[6]} 75.435
  {scan_in[7]} 86.457 {scan_out[7]} 86.937
  {scan_in[8]} 97.959 {scan_out[8]} 98.439
  {scan_in[9]} 109.461 {scan_out[9]} 109.941
  {scan_in[10]} 120.963 {scan_out[10]} 121.443
  {scan_in[11]} 132.465 {scan_out[11]} 132.945
  {scan_in[12]} 143.967 {scan_out[12]} 144.447
  {scan_in[13]} 155.469 {scan_out[13]} 155.949
  {scan_in[14]} 166.971 {scan_out[14]} 167.451
  {scan_in[15]} 178.473 {scan_out[15]} 178.953
}

# Other signal pins on the south edge between these x positions, as the pin placer spread them in release 1.0
set signal_pins {47.004 126.396}
