Revision 2.1 ECO run
====================

Revision 2.1 changes what STALL_COUNT counts and sets the ID to 0x5346_0201
(specification, Revision 2.1) by a metal-only ECO on release 2.0's routed slice.
The integration run built it in the working build on top of release 2.0's
databases and signed it off. The release run then repeated ``make signoff`` and
``make handoff`` from a clean clone of commit ``aea88cf``. ``make signoff``
rebuilt release 2.0 at both levels with the checksums of its release record,
signed both off, built the ECO and signed it off, and every own check passed on
both. ``make signoff`` took 49 minutes and ``make handoff`` 2. A first
release run from ``c98a327`` had given the same layouts, verdicts and own
checks. The bench then gained three tests (``status``, ``apb_pulse`` and
``entries_free``) for survivors of a second mutant draw on the patched copy
(testbench guide, Revision 2.1), and the release run was repeated.

Result
------

The release run ended::

    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    flat-timing: 6 sessions passed, 0 failed
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 926 flops
    check-targets: 4 passed, 0 failed
    eco-cones: 4 of 4 cones proved
    SIGNOFF PASS snoop_slice_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    flat-timing: 6 sessions passed, 0 failed
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 926 flops
    check-targets: 4 passed, 0 failed
    eco2-proofs: stall_counter passes
    eco-cones: 4 of 4 cones proved
    eco2-cones-selftest: PASS, all 4 cones of the release's netlist failed
    handoff-check: snoop_bank, 9 passed, 0 failed
    handoff-check: snoop_slice, 9 passed, 0 failed
    handoff-check: snoop_slice, 9 passed, 0 failed

The first group is release 2.0, the second revision 2.1 (its four-state
simulation on the patched copy's RTL), and the last line the hand-off of
revision 2.1's slice in ``build/handoff/snoop_slice_2.1``. The scan chains in
that hand-off are those of release 2.0 in every bypass setting.

========================  ============  ============
Layout                    DEF (md5)     GDS (md5)
========================  ============  ============
bank, release 2.0         ``665d2ba1``  ``804ed1a4``
slice, release 2.0        ``49287a1a``  ``f8d69e58``
slice, revision 2.1       ``f5b77d11``  ``390ab799``
========================  ============  ============

The integration run gave the same revision 2.1 checksums. There every check of
the ECO's sign-off passed but ``record``, because ``runs/signoff.csv`` had no
row for it yet; the figures were then written with ``make record-signoff``.
The lock check is not applicable in a clone, which holds no locked limits
beside it.

The change
----------

The change was designed on release 2.0's synthesized netlist, whose net names
the routed netlist keeps. ``accept_open`` has no equal net there, so one spare
NOR2 forms it from the inverse of the BIST idle decode and ``clk_ready``'s QN.
The ID-load term is already a net: the NOR2 that feeds the C input of the AO221
at each bit where the ID reads 1 (``_05592_``). So the change takes 7 of the
hub's 40 logic spares and 1 of its 10 flops, against the plan's estimate of 20
to 25, all from groups 2 and 3, the nearest to the logic that they join.

====================  =========  ==================  ====================================================
Spare cell            Cell       Place (um)          Function
====================  =========  ==================  ====================================================
``spare_2_nor``       NOR2x1     (64.206, 108.270)   ``accept_open``
``spare_2_flop``      SDFHx1     (65.232, 108.270)   ``accept_seen``, ``accept_open`` registered
``spare_2_inverter``  INVx2      (63.666, 108.270)   inverse of the old stall term
``spare_2_aoi``       AOI21x1    (64.530, 108.270)   stall term AND ``accept_seen``, A1 and A2 joined
``spare_3_inverter``  INVx2      (89.694, 108.270)   inverse of bit 8's old input
``spare_3_nor``       NOR2x1     (90.234, 108.270)   bit 8's input AND NOT the ID load
``spare_3_aoi``       AOI21x1    (90.558, 108.270)   NOT (bit 9's input OR the ID load), A1 and A2 joined
``spare_3_nand``      NAND2x1    (89.910, 108.270)   inverter of the AOI, A and B joined, into bit 9
====================  =========  ==================  ====================================================

The places are the lower left corners of the cells. Both changed cones were
proved against the patched copy's synthesis before the database was edited,
from the design applied to the release's netlist (``cones_hand``), and again on
the netlist that the ECO stage wrote before its route (``cones_connect``)::

    eco-cones: next state of spare_2_flop equals u_registers.accept_seen's
    eco-cones: next state of u_registers.stalled equals u_registers.stalled's
    eco-cones: next state of u_apb.apb_prdata[8] equals u_apb.apb_prdata[8]'s
    eco-cones: next state of u_apb.apb_prdata[9] equals u_apb.apb_prdata[9]'s
    eco-cones: 4 of 4 cones proved

On the release's own netlist all four cones fail (``make eco2-cones-selftest``).

The stage reconnected 25 pins and changed 16 nets. Seven are new, on the spare
outputs: ``eco2_accept_open``, ``eco2_stall_term_inverse``,
``eco2_stall_next``, ``eco2_data8_inverse``, ``eco2_data8_next``,
``eco2_data9_inverse`` and ``eco2_data9_next``. Nine existed and took or lost
loads: ``_04539_`` (idle decode's inverse), ``_02570_`` (``clk_ready``'s QN),
``_08102_`` (old stall term), ``spare_2_flop_scan_out``, ``_05592_`` (ID load),
``_05594_`` and ``_05597_`` (old inputs of bits 8 and 9), and the tie nets
``spare_2_low`` and ``spare_3_low``.

.. image:: img/snoop_slice_revision_2.1_hub.png
   :width: 480

The picture shows the hub of the release run's layout from x = 59.7 to 95.0 um
and y = 90.0 to 123.3 um, with the eight spare cells and the three registers
whose inputs changed marked, and the 16 changed nets drawn. Group 2 stands at
the left and group 3 at the right of the middle row. ``_05592_`` keeps its
released wires to the other AO221 gates of the ID, and it is drawn whole.

The route
---------

The 16 nets were routed in a session loaded from the connected DEF, with the
other 15,673 routed nets held as special wiring (326,802 shapes), on M2 to M4
only. The router left no violation. Their wiring, 290.6 um in all, was spliced
into the connected DEF. A comparison of the two final DEFs found every other
line of the release's DEF unchanged, but the count of nets (15,699 to 15,706).
The route placed shapes on these layers, counting each via's two landings:

======  ======  ======  ======  ======  ======  ======  ======
Layer   M1      V1      M2      V2      M3      V3      M4
======  ======  ======  ======  ======  ======  ======  ======
Shapes  47      47      150     49      160     53      80
======  ======  ======  ======  ======  ======  ======  ======

The M1 shapes are the lower landings of the V1 vias on the cells' pins. M5 to
M9 and V4 to V8 are frozen in the sign-off configuration, and sign-off found
no change on them.

Timing on the changed paths, read before the route on placement estimates and
after it on extracted wires, with the flow's constraints, in ps:

================  ===============  ===============  ==============  ==============
Output            setup SS before  hold FF before   setup SS after  hold FF after
================  ===============  ===============  ==============  ==============
``spare_2_nor``   +809.9           +49.0            +801.3          +52.7
``spare_2_flop``  +891.8           +42.3            +923.6          +34.9
``spare_2_aoi``   +414.5           +57.2            +502.5          +44.4
``spare_3_nor``   +33.0            +151.0           +126.4          +121.1
``spare_3_nand``  +39.9            +121.4           +82.9           +100.2
================  ===============  ===============  ==============  ==============

The two setup figures of bits 8 and 9 are the flow's maximum delay from
``test_mode``, which the flow leaves free. Every sign-off mode holds
``test_mode`` by a case value, and there bits 8 and 9 have 5 ns of slack. The
lowest hold figure, +34.9 ps, is the new register's path into the stall flop.
No fix was needed.

Before and after
----------------

Release 2.0's figures are those of this run's rebuild of release 2.0, whose
layouts are the release run's. Timing is sign-off's, and flat timing's where
named.

=========================================  ======================  ======================
Figure                                     Release 2.0             Revision 2.1
=========================================  ======================  ======================
setup, func and bist, SS                   +111.7 ps               +111.7 ps
hold, func and bist, SS                    +50.4 ps                +50.4 ps
setup, func and bist, FF                   +274.0 ps               +274.0 ps
hold, func and bist, FF                    +19.3 ps                +19.3 ps
setup, shift, SS / FF                      +1194.6 / +1523.3 ps    +1194.6 / +1523.3 ps
hold, shift, SS / FF                       +46.8 / +14.7 ps        +46.8 / +14.7 ps
flat timing, setup SS (func, bist)         +49.5 ps                +49.5 ps
flat timing, setup FF (func)               +244.3 ps               +242.9 ps
flat timing, setup shift SS                +1129.5 ps              +1134.0 ps
flat timing, hold FF (every mode)          +6.6 ps                 +6.6 ps
top's mean register arrival, SS / FF       335.8 / 215.7 ps        335.8 / 215.7 ps
copies against the top, SS                 -0.5 to +6.1 ps         -0.5 to +6.0 ps
copies against the top, FF                 +3.9 to +7.0 ps         +3.9 to +6.9 ps
bank clock pins, SS (clock branches)       165.9 to 171.2 ps       165.9 to 171.2 ps
nets rerouted                              none                    16
wire length                                279,214 um              279,448 um
power on the workload                      92.460 mW               92.460 mW
static IR drop, VDD / VSS                  0.744% / 0.750%         0.744% / 0.750%
DRC                                        0 violations            0 violations
LVS                                        0 shorts, 0 opens       0 shorts, 0 opens
cells, added / removed / resized / moved   none                    0 / 0 / 0 / 0
=========================================  ======================  ======================

The copies' balance moves by 0.1 ps at most. No clock wire changed (sign-off's
frozen clock tree and the held route), and ``make clock-branches-eco2`` gives
the same arrival at every bank clock pin, to 0.1 ps, at SS and at FF, so the
move comes through extraction, where the new wires couple to their
neighbours. That was not traced further. The
sign-off wire length grows by 234 um, less than the 290.6 um of the changed
nets, because the tie nets lost their wires to the moved pins.

Sign-off
--------

The revision 2.1 sign-off's frozen and goal items, from the release run::

    PASS  frozen       17 of 17 items passed
      ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
      layer/M5 to layer/M9, layer/V4 to layer/V8: 0 changes
    PASS  equiv        6 of 6 items passed
      registers: 2614 of 2614 registers' next states proved equal to the synthesised netlist
    PASS  goals        10 of 10 items passed
      power_mw: 92.46 (at most 120.3)
      cells_added: 0 (at most 0)
      cells_removed: 0 (at most 0)
      cells_resized: 0 (at most 0)
      cells_moved: 0 (at most 0)
      nets_rerouted: 16 (at most 16)
    PASS  levels       1 of 1 items passed
      snoop_bank: build/signoff/snoop_bank/report.json says PASS
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
      opens: 0 of 15708 nets open

The item lines are shortened from the report.

What was not run
----------------

* The four-state simulation reads RTL, so it ran on the patched copy's RTL. The
  ECO's netlist was simulated by the sign-off command's gate simulation only.
* The equivalence tool gave no answer on the whole slice netlist against the patched
  synthesis (``tools/``), so the own equivalence check covers the four changed
  cones, and the sign-off command's equivalence check the whole netlist.
* No repair, antenna or DRC step of the router ran after the splice. The
  sign-off command's DRC deck and routing check judged the spliced layout.
