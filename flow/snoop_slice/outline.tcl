# Slice outline

# These are release 1.0's figures, which the outline rule gave from that release's bank (specification, Floorplan).
# They are fixed, so the slice no longer follows the bank's synthesized area.

# Die and core, in um
set die_area {0 0 382.320 254.880}
set core_area {0 0 382.320 254.880}

# Banks in two rows, the south row mirrored, and the queue macros back to back on the hub's north side
set macro_places {
  bank_nw {0.240 165.240 R0}
  bank_ne {197.136 165.240 R0}
  bank_sw {0.240 0 MX}
  bank_se {197.136 0 MX}
  binv_a {56.646 127.320 R0}
  binv_b {65.006 127.320 MY}
}

# TSV field, a tenth of the slice, 60% east on the midline, and its keep-out margin
set field {131.112 102.640 327.672 152.240}
set field_keepout 1.0

# The hub fills the middle band west of the keep-out
set hub {0 89.640 130.112 165.240}

# Clock pin on the west edge at the hub's middle, on an M4 track, where the trunk starts
set clock_pin {0 127.452}

# Pin extents along the west edge (y) and the north and south edges (x), 1 um inside the hub and the banks they cross
set west_pins {90.640 164.240}
set north_pins {1.240 129.112}
set south_pins {1.240 184.136}
