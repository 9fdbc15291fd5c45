Spare cells at both levels
==========================

Both levels were built to GDS and views with the spare cells of commit
``cdfacff`` (Snoop filter slice specification, Spare cells): 20 groups of seven
cells in the bank and 10 at the top. The bank's layout was then judged by the
sign-off groups that spare cells can upset (equivalence with the synthesized
netlist and the RTL, structure, placement, slack, electrical and clocks) and by
the layout groups, and the slice's by the same groups with the new bank views.
The scan shift simulation ran on both routed netlists, and the floorplan check
and its broken copies on both placed levels.

Tie cells at the slice
----------------------

The first slice layout came out of routing with 130 spare cells instead of 70.
The repair in the slice's clock tree stage had given each of six tied inputs
of every group a tie cell of its own, 60 in all, placed free beside the group
and not dont_touch. The slice's back end reads the placed DEF against the
banks' final abstracts, and a DEF carries no dont_touch, so the marks set at
global placement were gone from the clock tree on. The bank reads its database
and kept its 20 tie cells.

The back end now marks the spare gates, tie cells and tie nets dont_touch
again as soon as it has read the placed DEF (``flow/backend.tcl``, 60 cells at
the slice). The slice was rebuilt from the clock tree on and keeps its 70
spare cells to the end. The bank's stages reran with the changed script and
gave a byte-identical final DEF and netlist, so its sign-off below stands.

Spare cells
-----------

=====  ======  ===  ========  ====  ===  ===  ======  ====  ==========  ==========
Level  Groups  Tie  Inverter  NAND  NOR  AOI  Buffer  Flop  Cells       Area (um2)
=====  ======  ===  ========  ====  ===  ===  ======  ====  ==========  ==========
bank   20      20   20        20    20   20   20      20    140 (1.0%)  16.6
slice  10      10   10        10    10   10   10      10    70 (0.9%)   8.3
=====  ======  ===  ========  ====  ===  ===  ======  ====  ==========  ==========

In the bank the groups stand at x = 25.5 and 45.4 um over the logic column of
ways 0 to 3 and at x = 136.4 and 156.2 um over that of ways 4 to 7, each at
y = 9.2, 27.0, 44.6, 62.4 and 80.2 um. At the top they stand in two rows of
the hub, at y = 108.3 and 146.1 um, from x = 11.4 to 115.6 um. One group of the
north row moved from x = 63.5 to 52.2 um, west of the queue macros. The
hand-off lists give every cell.

All 30 spare flops hang on ungated leaves of ``clk``, traced from their clock
pins to the port through tree buffers alone. No leaf of a top spare flop drives
a bank clock pin.

Sign-off groups
---------------

=====  =================================  ==========================================
Level  Group                              Result
=====  =================================  ==========================================
bank   placement, structure, equiv, rtl   PASS, no item listed for the spares
bank   slack, electrical, clocks          PASS, 54, 19 and 15 items
slice  placement, structure, equiv, rtl   PASS, no item listed for the spares
slice  slack, electrical, clocks          PASS, 66, 19 and 24 items
bank   crossings, grid, routing, LVS      PASS, antenna N/A (the kit has no rules)
bank   DRC                                PASS, only rules that stock blocks break
slice  crossings, grid, routing, LVS      PASS, antenna N/A (the kit has no rules)
slice  DRC                                PASS, only rules that stock blocks break
=====  =================================  ==========================================

Equivalence and the RTL check accepted the spare flops, which only feed scan
inputs, with the existing scan entry that holds ``scan_enable`` at 0. The
structure check accepted the open outputs and tied inputs without a new entry.

=================================  ===============  ===============
Figure                             Revision 1.1     Spare cells
=================================  ===============  ===============
bank setup slack, SS               +71.3 ps         +52.7 ps
bank hold slack, FF                +10.7 ps         +12.3 ps
bank cell area                     2,776.0 um2      2,804.8 um2
bank utilization, routed           54.1%            54.3%
slice setup slack, SS              +50.6 ps         +49.9 ps
slice hold slack, FF               +10.3 ps         +11.8 ps
slice cell area                    2,102 um2        2,107.3 um2
scan flops, bank                   3,042            3,062
bank segments                      190 or 191       191 or 192
top segments                       155 or 156       157 or 158
longest chain                      948              926
=================================  ===============  ===============

Revision 1.1 is release 1.0's bank with the ECO's slice, whose 33 added flops
all went into chain 2, and its figures are those of their sign-off runs.

Against the same flow without spares
------------------------------------

To separate the spares from the rest of the branch, an export of commit
``668e2db``, the same flow without spare cells, was built to GDS in a folder
outside the repository from the same synthesized netlists, and its flat timing
was run. Its bank came out with release 1.0's flow figures. The figures are the
flow's own after extraction, and flat timing with the flow's parasitics.

=====================================  ===============  ===============
Figure                                 Without spares   Spare cells
=====================================  ===============  ===============
bank setup slack, SS, flow             +48.6 ps         +38.2 ps
bank hold slack, FF, flow              +13.7 ps         +11.4 ps
slice setup slack, SS, flow            +53.0 ps         +53.1 ps
slice hold slack, FF, flow             +14.7 ps         +15.1 ps
flat setup slack, func, SS             +55.6 ps         +40.0 ps
flat hold slack, func, FF              +13.7 ps         +13.3 ps
mean register arrival, top, SS         418.6 ps         414.5 ps
SE ``scan_out[5]`` output, func, SS    880.4 ps         914.4 ps
=====================================  ===============  ===============

The spares cost the bank 10.4 ps of setup slack in the flow's figure, and
18.6 ps at sign-off against release 1.0's run, whose flow figures the export
repeated. They cost it through the placement that they change, since no spare
cell is on a functional path. The bank's worst path runs from the port
``req_valid`` to ``idle_q``.

Flat timing fails the output budget of bank SE in func and bist at SS on both
layouts, 880.4 ps against 880 ps without spares and 914.4 ps with them, always
at ``scan_out[5]``. The SE copy's scan outputs (740 to 914 ps) are far later
than the same ports of NW, NE and SW (450 to 520 ps), although the four copies
share one netlist, so the load is on the top's side. Each SE scan output runs
about 70 um to the chain's last bypass mux, which the slice's global placement
puts at the mouth of the channel between SW and SE, and the slice's repair
never sees the bank's output budget on that net. The spares only moved the
slice's placement around it. This miss is not mended here.

Own checks
----------

=====================================  =================================================================================
Check                                  Result
=====================================  =================================================================================
``make check-floorplan``               bank 44 passed, slice 65 passed, spares items included
``make check-floorplan-fails``         every planted fault reported, the spare cell faults included
``make scan-shift``, routed netlists   PASS, 17 chains in 5 bypass settings, longest 926 flops
``make equivalence-bank``, placed      equivalent, on the placed bank with its spare flops
``make scan-shift-selftest``           PASS, broken chain 5 reported in all 5 bypass settings
``make handoff``                       both levels, every constraint file within 0.2 ps, spare lists in both manifests
``make check-targets``                 4 passed (SLVT share, macro slack, floorplan targets, chain length)
``make flat-timing``                   FAIL, 4 of 6 sessions passed, bank SE output budget missed in func and bist at SS
=====================================  =================================================================================

Not run: the remaining sign-off groups (the bench, coverage and mutants,
gate simulation, power, IR drop, macros, corners, parasitics, frozen, goals
and the record), the four-state simulation, which reads the RTL alone, and CI
as a whole. Of CI's flow part, the placement checks and their broken copy, the
early run on the placed bank and the bank's equivalence on its placed netlist
were run and passed.
