First placement of both levels
==============================

Both levels were taken through floorplan, tap cells, power grid, scan swap,
global placement with the scan stitch, repair and detailed placement at the
SS corner, with scan flops, clock gates, 5% derates and 35 ps of setup
uncertainty, and ideal clocks.

.. image:: img/snoop_bank_place.png
   :width: 45%

.. image:: img/snoop_slice_place.png
   :width: 45%

The pictures are written by ``scripts/picture.tcl`` from the placed DEFs.

Cause and fix
-------------

The first run of the slice missed the target on test inputs only: WNS was
-71.5 ps (TNS -135 ps), on ``test_mode`` and ``scan_enable`` into NE, while
every path between registers and on the functional ports had +60.1 ps. The
flow constraints of the bank left ``test_mode`` arriving with the clock, so
the bank's repair built a slow tree for it, and its timing model then asked
the top for ``test_mode`` about 1,000 ps and ``scan_enable`` about 450 ps ahead
of the edge. The bank's flow constraints now give ``test_mode`` an input delay
of 300 ps, ``scan_enable`` 720 ps and ``scan_out`` an output delay of 770 ps,
and the slice's flow constraints time its test controls as arriving with the
clock. In every sign-off mode those controls are either constant or timed
against the 10 ns shift clock, so only the flow's repair sees these figures.

=====  ================  ===============  ===========
Level  Before (WNS, ps)  After (WNS, ps)  Commit
=====  ================  ===============  ===========
bank   +52.5             +64.7            ``d25b882``
slice  -71.5             +25.5            ``d25b882``
=====  ================  ===============  ===========

Figures of the run at ``d25b882``
---------------------------------

=======================  ================  =================================
Figure                   Bank              Slice
=======================  ================  =================================
die (um)                 176.256 x 89.640  365.472 x 243.540
cells after synthesis    14,011            7,230
utilization              54.9%             hub 34.1%
movable cell area (um2)  2,493             1,857
scan chains              16 of 190 or 191  0 to 15: 915 to 920 flops, 16: 73
WNS, TNS (ps)            +64.7, 0          +25.5, 0
=======================  ================  =================================

The slice's field is 232.637 x 38.260 um, 10.01% of the slice, and every
channel is 12.000 um. The floorplan and scan check passed 39 items on the bank
and 60 on the slice.

Not run
-------

Clock tree, routing, extraction and hold were not run in this pass. The top's
boundary paths were timed against the placed bank's timing model, not flat.
