Revision 3.3 run
================

Revision 3.3 makes the slice grant the query-response credits after each
``rst_n`` (interface specification, Credits) as a metal-only ECO on release
3.0's routed slice, with the bank unchanged (specification, Revision 3.3).
The run was ``make signoff``, then ``make handoff`` and
``make handoff-selftest``, from a clean clone of commit ``1355a12``. It
rebuilt release 3.0's DEF and GDS at both levels, built the ECO stage on the
routed slice, gave ``SIGNOFF PASS`` for the bank and for revision 3.3's slice
in both grades and passed every own check. ``make signoff`` took 55
minutes and ``make handoff`` 52 minutes.

Result
------

The run ended::

    SIGNOFF PASS snoop_bank_850: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_eco3_850: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS chain_length: longest chain 926 flops over every bypass setting, limit 1500
    eco-cones-selftest: PASS, all 6 cones of the release's netlist failed
    eco-cones: 6 of 6 cones proved
    eco-four-state-selftest: PASS, the check failed on grants_owed left unknown by the reset
    flat-timing: 6 sessions passed, 0 failed
    four-state: PASS, no control output unknown after reset
    own-checks-eco: 3 groups passed, 0 failed
    own-checks-eco: grade 1000
    own-checks-eco: grade 850
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 926 flops
    signoff exit 0 after 55 min
    handoff-check: snoop_bank, 15 passed, 0 failed
    handoff-check: snoop_slice_3.3, 15 passed, 0 failed
    handoff exit 0 after 52 min
    handoff-selftest: PASS, every bad input failed

The released layouts rebuilt to release 3.0's checksums, and the ECO's
layout came out the same as in the working checkout's runs:

============  ============  ============  ==================================
Layout        DEF (md5)     GDS (md5)     Against
============  ============  ============  ==================================
bank          ``358ed0a1``  ``75239dea``  release 3.0, the same
slice         ``248ddfeb``  ``e7645c94``  release 3.0, the same
slice, ECO    ``87a9554e``  ``82ae3264``  the working checkout's ECO runs
============  ============  ============  ==================================

Sign-off's frozen table and goals on the ECO, the same in both grades::

    PASS  frozen       17 of 17 items passed
          ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
          layer/M5 to layer/M9, layer/V4 to layer/V8: 0 changes
    PASS  goals        10 of 10 items passed
          cells_added 0 (at most 0), cells_removed 0 (at most 0)
          cells_resized 0 (at most 0), cells_moved 0 (at most 0)
          nets_rerouted 35 (at most 35)

Sign-off reports lock (no locked limits beside a clone; ``signoff lock``
passes in the working checkout), antenna (no antenna rules in the kit),
rebuilt (no committed views) and faults (the own checks carry their planted
faults in their self-tests) as not applicable at both levels, and frozen and
levels at the bank, which is no ECO and holds no hardened block.

The change
----------

The owed-grant count is three spare flops in a Johnson code, loaded with 000
while the synchronized reset holds the slice, and stepped by ``credit_grant``,
which is ``clk_ready`` and not all granted and no return on that edge. The
grant enters ``ms_qrsp_credit_reg``'s input, so the port is still driven from
that register through its AND gate with ``rst_n``. ID bits 1 and 8 rise under
the released ID load. The plan (``flow/snoop_slice/eco3_plan.tsv``) uses 22
spare cells:

=========================  =====  ========  ===================  ==========================================================
Cell                       Group  Kind      Place (um)           Function
=========================  =====  ========  ===================  ==========================================================
``spare_8_flop``           8      flop      91.260, 146.070      ``grants_owed[0]``
``spare_2_flop``           2      flop      65.232, 108.270      ``grants_owed[1]``
``spare_7_flop``           7      flop      53.892, 146.070      ``grants_owed[2]``
``spare_8_inverter``       8      inverter  89.694, 146.070      ``grants_owed[2]``, true
``spare_8_nand``           8      NAND2     89.910, 146.070      ``clk_ready`` and no response valid
``spare_8_aoi``            8      AOI21     90.558, 146.070      ``credit_grant``
``spare_8_buffer``         8      buffer    90.990, 146.070      ``credit_grant`` to groups 2 and 7
``spare_8_nor``            8      NOR2      90.234, 146.070      ``grants_owed[0]``'s input
``spare_3_nor``            3      NOR2      90.234, 108.270      ``grants_owed[0]`` and no grant
``spare_3_aoi``            3      AOI21     90.558, 108.270      ``grants_owed[0]``'s next value, inverted
``spare_2_inverter``       2      inverter  63.666, 108.270      ``grants_owed[0]``, true
``spare_2_nand``           2      NAND2     63.882, 108.270      grant and ``grants_owed[0]``
``spare_2_aoi``            2      AOI21     64.530, 108.270      ``grants_owed[1]``'s input
``spare_2_nor``            2      NOR2      64.206, 108.270      neither response valid nor grant
``spare_7_nor``            7      NOR2      52.866, 146.070      ``ms_qrsp_credit_reg``'s input
``spare_7_inverter``       7      inverter  52.326, 146.070      ``grants_owed[1]``, true
``spare_7_nand``           7      NAND2     52.542, 146.070      grant and ``grants_owed[1]``
``spare_7_aoi``            7      AOI21     53.190, 146.070      ``grants_owed[2]``'s input
``spare_1_aoi``            1      AOI21     38.502, 108.270      NOR2 of ID bit 1's released input and the ID load
``spare_1_nand``           1      NAND2     37.854, 108.270      inverter into ``apb_prdata[1]``
``spare_1_nor``            1      NOR2      38.178, 108.270      NOR2 of ID bit 8's released input and the ID load
``spare_1_inverter``       1      inverter  37.638, 108.270      inverter into ``apb_prdata[8]``
=========================  =====  ========  ===================  ==========================================================

The stage found the released terms by query and checked their structure:
``clk_ready`` from its register's inverter (``_07862_``), the response valid
register's true and inverted nets at the credit register's AND2 (``_05179_``,
``net581``), the synchronized reset's inverse behind the same AND2
(``_03769_``) and the ID load, the AND4 on the C pin of ID bits 17 and 30
(``_05543_``). Its 35 changed nets are the 21 new ``eco3_*`` nets, those six
released nets, the old inputs of ``ms_qrsp_credit_reg`` (``_05202_``, now
unloaded) and of ID bits 1 and 8 (``_05506_``, ``_05540_``), the five groups'
tie nets and the three used flops' scan outputs. They were routed alone on M2
to M4 with the other 15,881 nets held as special wiring, with no violation,
in 1,041.3 um of wire; the layers they use::

    M1 122 (via bottoms)  V1 122  M2 512  V2 203  M3 518  V3 136  M4 208

.. image:: img/snoop_slice_revision_3.3_hub.png
   :width: 480

The picture shows the hub between x 33.6 and 96.6 um and y 87.0 and
166.5 um, with the 22 used spare cells, ``ms_qrsp_credit_reg`` and ID bits 1
and 8 marked and the changed nets drawn, from the ECO's final DEF.

Runs that decided something
---------------------------

1. The first spare plan formed ``credit_grant`` five gates after the flops
   and ``grants_owed[0]``'s input seven, bouncing between four groups. After
   the route it kept +70.1 ps of setup at SS on that path. The plan was
   redrawn so that one AOI21 forms ``credit_grant`` two gates after the flops
   and the credit register's input follows from it: +216.0 ps.
2. The first sign-off runs of the ECO in both grades failed electrical:
   ``credit_grant``'s AOI21x1 drove five loads in three groups at 354 ps of
   slew against 320 ps (``slew/func/SS: 6 pins over; worst spare_2_nand/A
   0.3537 ns``). The far loads moved to ``spare_8_buffer``, one more changed
   net. The stage then read +267.2 ps of setup at SS and +69.4 ps of hold at
   FF as the worst of the changed nets, and the quick sign-off run passed
   electrical (19 of 19), slack (66 of 66) and frozen (17 of 17). These runs
   also failed the bench, because the release bench's mesh stop started with
   its credits; the bench patch followed.
3. The first clean run, from ``4fbd7c9``, passed 29 checks of each ECO run and
   failed the record check on one figure that ``runs/signoff.csv`` lacked
   (``bench_first_mesh_message_from_c``). The record script now writes it.
4. The bench patch's directed tests showed a query leaving 69 edges after C,
   where the specification had quoted the workload's 1133; the specification
   was corrected before this run.

Against release 3.2
-------------------

Sign-off's worst setup and hold slack, register and output paths together,
written by ``scripts/release_table.py --level snoop_bank --level
snoop_slice_eco3`` from this run's reports:

==========  =====  ======  ==========================  ==========================
Level       Mode   Corner  1.0 GHz, setup / hold (ps)  850 MHz, setup / hold (ps)
==========  =====  ======  ==========================  ==========================
bank        func   SS      +37.3 / +23.0               +125.3 / +23.0
bank        func   TT      +111.6 / +21.2              +199.6 / +21.2
bank        func   FF      +134.8 / +12.5              +222.8 / +12.5
bank        bist   SS      +37.3 / +23.0               +125.3 / +23.0
bank        bist   TT      +111.6 / +21.2              +199.6 / +21.2
bank        bist   FF      +134.8 / +12.5              +222.8 / +12.5
bank        shift  SS      +4448.9 / +23.0             +4448.9 / +23.0
bank        shift  TT      +4608.6 / +21.2             +4608.6 / +21.2
bank        shift  FF      +4691.9 / +12.5             +4691.9 / +12.5
slice eco3  func   SS      +24.7 / +37.7               +200.7 / +37.7
slice eco3  func   TT      +115.4 / +25.1              +291.4 / +25.1
slice eco3  func   FF      +162.8 / +16.3              +338.8 / +16.3
slice eco3  bist   SS      +24.7 / +37.7               +200.7 / +37.7
slice eco3  bist   TT      +115.4 / +25.1              +291.4 / +25.1
slice eco3  bist   FF      +162.8 / +16.3              +338.8 / +16.3
slice eco3  shift  SS      +1163.8 / +37.7             +1163.8 / +37.7
slice eco3  shift  TT      +1406.3 / +25.1             +1406.3 / +25.1
slice eco3  shift  FF      +1537.9 / +16.3             +1537.9 / +16.3
==========  =====  ======  ==========================  ==========================

Release 3.2's slice read +24.9 / +37.7 ps at SS and +162.9 / +16.3 ps at FF in
func and bist (+200.9 and +338.9 ps of setup at 850 MHz), and the bank's rows
are release 3.2's to the digit. The slice's worst setup path still ends at
``u_query_engine.response_data[7]``, behind the mesh stop's answer inputs, and
lost 0.2 ps, because the response valid register's buffered output now has
one more load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2, 1.0 GHz
     - Revision 3.3, 1.0 GHz
     - Release 3.2, 850 MHz
     - Revision 3.3, 850 MHz
   * - flat timing, setup at SS, func / bist
     - +24.9 / +24.9 ps
     - +24.7 / +24.7 ps
     - +200.9 / +200.9 ps
     - +200.7 / +200.7 ps
   * - flat timing, hold at FF, every mode
     - +10.8 ps
     - +10.8 ps
     - +10.8 ps
     - +10.8 ps
   * - copies against the top, SS / FF
     - +1.7 to +8.9 / +6.3 to +7.3 ps
     - +1.7 to +8.8 / +6.3 to +7.3 ps
     - the same
     - the same
   * - BIST flag paths into the macros, SS
     - +52.9 ps
     - +52.6 ps
     - +228.9 ps
     - +228.6 ps
   * - nets rerouted against release 3.0
     - 0
     - 35
     - 0
     - 35
   * - power on the workload, slice with banks
     - 100.450 mW
     - 100.5 mW
     - 93.088 mW
     - 93.214 mW
   * - static IR drop, top, VDD / VSS
     - 0.82%
     - 0.81 / 0.82%
     - 0.76%
     - 0.75 / 0.76%
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

The power rose by about 0.05 mW at 1.0 GHz and 0.13 mW at 850 MHz, for the 22
spare cells now switching and the four grants after each reset.

Protocol model and bench
------------------------

``make -C model`` on the models of ``4bf108c`` (protocol models, Query-response
credits) passed every configuration under revision 3.3's rule, and its three
new failing configurations each reported ``invariant "the query-response
credits add up" failed``: release 3.2's rule (839 states), a grant merged
with a return (4,733 states) and grants that start as the synchronized reset
releases (169 states). Each counterexample became a test of the bench patch:
``stale_first``, ``grant_returns`` and ``mesh_reset_edges``, and the existing
generation counterexample ``stale_live_entry``. ``make eco-bench-release-rtl``
showed all six credit and ID tests failing on release 3.0's RTL, at the
first missing grant at C + 2, and the ID test also on 0x5346_0201. On the
patched copy all 12 bench runs, coverage and mutants passed at sign-off in
both grades.

Hand-off
--------

``make handoff`` wrote ``build/handoff/snoop_bank`` (release 3.2's bank
views) and ``build/handoff/snoop_slice_3.3``, whose manifest names revision
3.3, both grades and commit ``1355a12``. Each folder's constraint files were
timed alone against the sourced constraints, 15 of 15 modes and corners each.
The slice folder's spare cell list marks the 22 cells that revision 3.3 uses,
and its manifest lists the empty memory cells: 16 ``fakeram_256x128`` and 4
``fakeram7_256x32`` inside the banks and 2 ``fakeregfile_128x64`` at the top,
whose layouts are merged at the chip. ``make handoff-selftest`` passed, every
bad input failing.

Not run
-------

* The release 3.2 slice's own sign-off, which ``make signoff`` no longer
  runs; its runs are in the release 3.2 record.
* ``make port-windows`` and ``make power-breakdown``, since the bank and its
  budgets did not change and sign-off measured the ECO's power.
* A ``rst_n`` release that misses setup at the slice.
