Fixed outline
=============

Both outlines are now set from release 1.0's figures instead of being computed
from the synthesized area. The floorplan stage reads them from
``flow/snoop_bank/outline.tcl`` and ``flow/snoop_slice/outline.tcl``, and the
floorplan check holds the die, the core, the field's blockage, the bank origins,
the hub and the pin extents to the same figures. Both levels were taken through
detailed placement with the current netlists at 4 threads (the bank's netlist
is release 1.0's, the slice's holds revision 1.1's function).

Cause and fix
-------------

The bank's signal pins were first held to their release 1.0 extent of 47.004
to 126.396 um by a pin region. With that region the pin placer moved all 302
signal pins, packed them into 71.196 to 126.300 um and moved ``clk`` from
80.796 to 101.532 um. The pins' wire length fell from 6,326.52 to 4,016.06 um
by the placer's estimate. Every other region that was tried, from 46.9 to
126.5 um out to 1 to 184 um, moved between 267 and 302 pins. Only a region over
the whole edge that also named ``clk`` kept them all in place.

The bank's pins are therefore placed as before, on the south edge alone, and
are placed again within the region only if one of them falls outside it. The
floorplan log gives the count (``Signal pins within 47.004 to 126.396 um: 302
of 302``). The second placement was seen to work on a copy with the extent
narrowed to 60 to 130 um, where 57 pins fell outside and all 302 then lay
between 71.484 and 129.948 um.

Results
-------

The bank's DEF after each stage from floorplan through detailed placement is
byte for byte the same as release 1.0's. The slice's floorplan has release
1.0's die, rows, tracks, blockages and macro places. Its north and south pins
are the same, but 109 west-edge pins (``hn_req_data``, ``hn_rsp_data``, the
handshakes, ``clk`` and ``rst_n``) lie up to 12.96 um (mean 4.16 um) from
their release 1.0 places, all within 90.640 to 164.240 um. The floorplan
computed from the area gives the same pins on this netlist, so the move comes
from the revision 1.1 netlist through the pin placer, and not from the fixed
outline. The floorplan check reports the new items on the placed levels as
follows.

::

  PASS outline/pins/south: 302 pins, 0 outside 47.004 to 126.396 um
  PASS outline/die: (0.000, 0.000) to (184.896, 89.640), wanted (0.000, 0.000) to (184.896, 89.640)
  PASS outline/pins/west: 117 pins, 0 outside 90.640 to 164.240 um
  PASS outline/origin/bank_ne: (197.136, 165.240), wanted (197.136, 165.240)
  PASS outline/field: 1 hard blockages, at (130.112, 101.640) to (328.672, 153.240), wanted (130.112, 101.640) to (328.672, 153.240)

======================  ==================  ==================
Figure                  Release 1.0         Fixed outline
======================  ==================  ==================
bank die (um)           184.896 x 89.640    184.896 x 89.640
bank utilization        52.4%               52.4%
bank placed WNS (ps)    +56.7               +56.7
slice die (um)          382.320 x 254.880   382.320 x 254.880
TSV field (um)          196.560 x 49.600    196.560 x 49.600
field share             10.00%              10.00%
hub utilization         24.4%               24.5%
slice placed WNS (ps)   +38.6               +26.9
floorplan check items   42 and 71 passed    42 and 71 passed
======================  ==================  ==================

The slice's WNS and hub utilization changed with its netlist. The bank's
placed utilization of 52.4% lies 0.4 points above the lower end of the check's
band (54 +/- 2%), so a power change that removes cells has little room before
the check fails.

Routed levels
-------------

Both levels were then routed by the current flow for ``make
floorplan-targets``, which runs the floorplan check on the final databases.
Every new item passed there, and the bank without its fill came to 54.1% of
the core, as in release 1.0. ``make floorplan-targets-selftest`` still finds
its four planted faults.

Not run
-------

Sign-off was not run on the new flow, apart from the early run of the bank on
its placed DEF, which passed.
