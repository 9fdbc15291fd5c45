Release 3.4 run
===============

Release 3.4 ends a ``clk`` register access that ``rst_n`` cuts with PSLVERR
(interface specification, APB registers) and keeps revision 3.3's
query-response credits. It is a new layout of the slice from a patched copy of
the frozen RTL, in release 3.0's outline with release 3.0's pins and bank
(specification, Release 3.4). The run was ``make signoff``, then ``make
handoff`` and ``make handoff-selftest``, from a clean clone of commit
``33237f2``. It built the bank and release 3.0's slice to their release
checksums, laid release 3.4's slice out, gave ``SIGNOFF PASS`` for the bank
and for release 3.4's slice in both grades and passed every own check.
``make signoff`` took 64 minutes, beside a CI run, and ``make handoff`` 60
minutes. The commits after ``33237f2`` change the floorplan check's input in
CI, the README hunk of revision 3.3's bench patch (the patched copy's bench
files are the same), the port group summary script and documents, so no
layout, sign-off input or hand-off file changes with them.

Result
------

The run ended::

    SIGNOFF PASS snoop_bank_850: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_r34_850: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_r34: 30 passed; not applicable: lock, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    rel-four-state-selftest: PASS, the check failed on grants_owed left unknown by the reset
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 927 flops
    PASS chain_length: longest chain 927 flops over every bypass setting, limit 1500
    flat-timing: 6 sessions passed, 0 failed
    own-checks-rel: 3 groups passed, 0 failed
    signoff exit 0 after 64 min
    handoff-check: snoop_bank, 15 passed, 0 failed
    handoff-check: snoop_slice_3.4, 15 passed, 0 failed
    handoff exit 0 after 60 min
    handoff-selftest: PASS, every bad input failed

The layouts came out the same as in the working checkout's runs:

============  ============  ============  =============================================
Layout        DEF (md5)     GDS (md5)     Against
============  ============  ============  =============================================
bank          ``358ed0a1``  ``75239dea``  release 3.0, the same
slice 3.0     ``248ddfeb``  ``e7645c94``  release 3.0, the same
slice 3.4     ``2a2309e6``  ``343585db``  the working checkout's run of the same commits
============  ============  ============  =============================================

Sign-off's frozen table on release 3.4's slice, against release 3.0's DEF, the
same in both grades (the check's line and its items and figures from
``report.json``)::

    PASS  frozen       4 of 4 items passed
          ports, pins, pin_order, outline: 0 changes
          figures: cells_added 3910, cells_removed 3277, cells_resized 5507,
          cells_moved 11412, nets_rerouted 17659

The figures show a new layout: the top's cells were placed and its nets routed
anew, while the pins and outline stayed.

Sign-off reports antenna (no antenna rules in the kit), rebuilt (no committed
views) and faults (the own checks carry their planted faults in their
self-tests) as not applicable at both levels, and frozen and levels at the
bank, which is no change of a layout and holds no hardened block. Lock is not
applicable in a clean clone, which holds no locked limits beside it; in the
working checkout's runs of both grades it passed.

The change
----------

The ``clk`` side no longer resets its register answer, so the answer is stable
while the synchronized request or acknowledge is high, across ``rst_n`` too. A
flag, ``answer_void``, is set by the synchronized reset and held until the
request has been seen low, and the void mark is that flag ORed with the
synchronized reset, which the reset synchronizer asserts at once.
``apb_pslverr`` alone takes the mark at the edge that takes the answer, and
``apb_prdata`` is 0 while ``apb_pslverr`` is 1. ID reads 0x5346_0304.
Synthesis of the patched copy gave 7,595 cells and 2,608 flops at the top,
against 7,437 and 2,604 for release 3.0's RTL; the four flops are revision
3.3's owed-grant count and the flag.

Sign-off finds the mark's crossing in func and bist and takes it on its
reason (``crossings/crossings.tsv``)::

    func  u_registers.answer_void  clk  u_apb.apb_pslverr  apb_pclk  other/u_reset_sync.stage2
    func  u_reset_sync.stage2      clk  u_apb.apb_pslverr  apb_pclk  other/u_reset_sync.stage2

The constraints bound the mark's two halves by 1.0 ns, the bound on paths from
``clk`` and from ``rst_n`` into ``apb_pclk``, and sign-off times them. A timer
session on this layout in the working checkout (the sign-off parasitics at SS,
func constraints) read the synchronizer's output to ``apb_pslverr`` at
520.2 ps and ``rst_n`` to the synchronizer's reset pin at 116.8 ps. The timer
leaves a flop's clear-to-output arc out of data paths, so neither sign-off nor
those readings time the clear between the halves. With that arc turned on
(``sta::set_preset_clr_arcs_enabled 1``) the same session read the whole
path::

    rst_n (in)                                           9.5
    u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1)     201.0
    u_apb.apb_pslverr$_DFFE_PP_/D (SDFHx1)             585.6
    max_delay 1000.0, library setup 37.4, slack (MET)  377.0

So a reset asserted 1.0 ns before the edge that takes the answer is set up in
that register with about 377 ps to spare at SS.

Runs that decided something
---------------------------

#. Run A, the first layout of the patched copy, let the pin placer place the
   home-node pins along the west edge as for release 3.0. It met timing with
   room (``Final: setup WNS 38.0 ps``, hold 47.4 ps at SS and 18.6 ps at FF,
   in the layout tool's reading), but the placer had ordered the pins by the
   new hub: 108 of the 117 west pins stood elsewhere than in release 3.0, so
   the chip's wiring to the slice would have to change. Rejected.
#. Run B, this layout, places the west pins from a table of release 3.0's
   routed DEF (``flow/snoop_slice/west_pins_3.0.tcl``, from
   ``scripts/pin_table.py``) and holds every pin to that DEF in sign-off.
   The stages read, in the layout tool's timer (the placed stage against its
   target of -60 ps):

   ====================  ===============  ============  ===========  ===========
   Stage                 Setup WNS (ps)   TNS (ps)      Hold SS      Hold FF
   ====================  ===============  ============  ===========  ===========
   placed                -155.1           not read      not read     not read
   clock tree, repaired  -33.8            -51.9         +30.0        +20.0
   global route          -18.9            -68.8         +40.9        +20.0
   final                 -10.8            -38.2         +29.0        +14.3
   ====================  ===============  ============  ===========  ===========

   The worst final path in that reading ran from ``u_bist.bist_mode`` to
   ``u_binv_queue.u_ram_a.u_macro/wdata_in[27]``, 1231.8 ps against a
   required 1220.9 ps. Hold repair had put four buffers
   (``hold108`` to ``hold111``) on the flag's own net next to its register,
   so every branch of the flag carries them, and the queue macro's write
   clock is gated and comes late. Two rebuffers on the way drive
   22 and 37 fF at 119 and 152 ps of slew. Sign-off, with its own extraction,
   read the layout at +7.0 ps (``hn_rsp_ready`` to the egress lane 1 clock
   gate) and the flag's path at +7.6 ps, so no ECO repair followed and the
   layout was taken as it stands. Its margin is 17.7 ps below revision 3.3's.
#. ``make rel-bench-earlier`` first listed ``reset_cut_access`` among the
   tests that must fail on release 3.0's RTL. It did, but only on the credit
   check's 40 errors, so that list now holds revision 3.3's tests and the ID
   test alone, and the test is judged on revision 3.3's RTL. There six tests
   fail on their reads of ID alone, which the target now accepts; its first
   pattern missed the reads at offsets 0x001 and 0x002, which also return the
   ID.

Against revision 3.3
--------------------

Sign-off's worst setup and hold slack, register and output paths together,
written by ``scripts/release_table.py --level snoop_bank --level
snoop_slice_r34`` from this run's reports:

=========  =====  ======  ==========================  ==========================
Level      Mode   Corner  1.0 GHz, setup / hold (ps)  850 MHz, setup / hold (ps)
=========  =====  ======  ==========================  ==========================
bank       func   SS      +37.3 / +23.0               +125.3 / +23.0
bank       func   TT      +111.6 / +21.2              +199.6 / +21.2
bank       func   FF      +134.8 / +12.5              +222.8 / +12.5
bank       bist   SS      +37.3 / +23.0               +125.3 / +23.0
bank       bist   TT      +111.6 / +21.2              +199.6 / +21.2
bank       bist   FF      +134.8 / +12.5              +222.8 / +12.5
bank       shift  SS      +4448.9 / +23.0             +4448.9 / +23.0
bank       shift  TT      +4608.6 / +21.2             +4608.6 / +21.2
bank       shift  FF      +4691.9 / +12.5             +4691.9 / +12.5
slice r34  func   SS      +7.0 / +28.9                +183.0 / +28.9
slice r34  func   TT      +122.1 / +21.3              +298.1 / +21.3
slice r34  func   FF      +154.8 / +14.4              +330.8 / +14.4
slice r34  bist   SS      +7.0 / +28.9                +183.0 / +28.9
slice r34  bist   TT      +122.1 / +21.3              +298.1 / +21.3
slice r34  bist   FF      +154.8 / +14.4              +330.8 / +14.4
slice r34  shift  SS      +1140.0 / +28.9             +1140.0 / +28.9
slice r34  shift  TT      +1381.0 / +21.3             +1381.0 / +21.3
slice r34  shift  FF      +1516.5 / +14.4             +1516.5 / +14.4
=========  =====  ======  ==========================  ==========================

Revision 3.3's slice read +24.7 / +37.7 ps at SS and +162.8 / +16.3 ps at FF in
func and bist (+200.7 and +338.8 ps of setup at 850 MHz), and the bank's rows
are revision 3.3's to the digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3.3, 1.0 GHz
     - Release 3.4, 1.0 GHz
     - Revision 3.3, 850 MHz
     - Release 3.4, 850 MHz
   * - flat timing, setup at SS, func / bist
     - +24.7 / +24.7 ps
     - +7.0 / +7.0 ps
     - +200.7 / +200.7 ps
     - +183.0 / +183.0 ps
   * - flat timing, hold at FF, every mode
     - +10.8 ps
     - +11.3 ps
     - +10.8 ps
     - +11.3 ps
   * - copies against the top, SS / FF
     - +1.7 to +8.8 / +6.3 to +7.3 ps
     - -2.2 to +2.9 / +3.0 to +5.5 ps
     - the same
     - the same
   * - mean register arrival at the top, SS
     - 333.0 ps
     - 331.5 ps
     - the same
     - the same
   * - BIST flag paths into the macros, SS
     - +52.6 ps
     - +7.6 ps
     - +228.6 ps
     - +183.6 ps
   * - functional macro paths, SS, into / out of
     - +105.1 / +177.7 ps
     - +105.1 / +187.1 ps
     - +281.1 / +353.7 ps
     - +281.1 / +363.1 ps
   * - top cells after synthesis, flops
     - 7,437, 2,604 (release 3.0's netlist)
     - 7,595, 2,608
     - the same
     - the same
   * - cell area at the top, sign-off
     - 2,188 um2
     - 2,197 um2
     - the same
     - the same
   * - power on the workload, slice with banks
     - 100.5 mW
     - 100.355 mW
     - 93.214 mW
     - 93.091 mW
   * - static IR drop, top, VDD / VSS
     - 0.81 / 0.82%
     - 0.81 / 0.82%
     - 0.75 / 0.76%
     - 0.75 / 0.76%
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

Bench
-----

On the patched copy all 12 bench runs, coverage and mutants passed at
sign-off in both grades, ``reset_cut_access`` inside the ``registers`` run.
``make rel-bench-earlier`` in this run::

    rel-bench-release-3.0: stale_first fails as it must, 10 errors
    rel-bench-release-3.0: reset_repeat fails as it must, 6 errors
    rel-bench-release-3.0: grant_returns fails as it must, 40 errors
    rel-bench-release-3.0: mesh_reset_edges fails as it must, 25 errors
    rel-bench-release-3.0: stale_live_entry fails as it must, 11 errors
    rel-bench-release-3.0: id fails as it must, 17 errors
    rel-bench-revision-3.3: reset fails on its reads of ID alone, 1 errors
    rel-bench-revision-3.3: stall_resets fails on its reads of ID alone, 1 errors
    rel-bench-revision-3.3: registers fails on its reads of ID alone, 4 errors
    rel-bench-revision-3.3: apb_reset fails on its reads of ID alone, 1 errors
    rel-bench-revision-3.3: stall_count fails on its reads of ID alone, 2 errors
    rel-bench-revision-3.3: readback fails on its reads of ID alone, 22 errors
    rel-bench-revision-3.3: id fails as it must, 8 errors
    rel-bench-revision-3.3: reset_cut_access fails as it must, 26 errors, first:
    BENCH ERROR: reset_cut_access: BIST_CTRL BIST start with rst_n at E + 9.775 ns,
      20.225 ns before apb_pready rose, ended with PSLVERR 0 and PRDATA 00000000,
      expected PSLVERR and 0

and the 26 other test runs on revision 3.3's RTL passed. On release 3.0's RTL
each listed test failed first on the missing query-response grant at C + 2,
and the ID test also on 0x5346_0201.

Hand-off
--------

``make handoff`` wrote ``build/handoff/snoop_bank`` (release 3.2's bank
views) and ``build/handoff/snoop_slice_3.4``, whose manifest names release
3.4, both grades and commit ``33237f2``. Each folder's constraint files were
timed alone against the sourced constraints, 15 of 15 modes and corners each.
The slice folder's spare cell list marks no cell as used, its register map
reads ID 0x5346_0304, and its manifest lists the empty memory cells: 16
``fakeram_256x128`` and 4 ``fakeram7_256x32`` inside the banks and 2
``fakeregfile_128x64`` at the top. ``make handoff-selftest`` passed, every bad
input failing.

The clock reconvergence spread of the slice's reference register at SS is
63.3 ps on ``clk`` and 16.8 ps on ``apb_pclk``. The port groups' worst slack
over every mode and corner, from ``build/handoff/port_groups.txt`` by
``scripts/port_group_summary.py`` (which first stopped on the folder's new
name and was mended to read it):

=====  =======  ============  =============  ============  ============  ===========
Level  Grade    Port group    Setup, credit  Setup, plain  Hold, credit  Hold, plain
=====  =======  ============  =============  ============  ============  ===========
bank   1.0 GHz  inputs        +37.3          +37.3         +13.9         +13.9
bank   1.0 GHz  outputs       +63.5          +16.9         +43.3         +14.5
bank   1.0 GHz  rst_n         +66.9          +66.9         +41.1         +41.1
bank   850 MHz  inputs        +125.3         +125.3        +13.9         +13.9
bank   850 MHz  outputs       +151.5         +104.9        +43.3         +14.5
bank   850 MHz  rst_n         +154.9         +154.9        +41.1         +41.1
slice  1.0 GHz  apb_inputs    +5167.4        +5167.4       +22.3         +22.3
slice  1.0 GHz  apb_outputs   +1803.1        +1786.2       +69.8         +60.5
slice  1.0 GHz  hn_inputs     +7.0           +7.0          +19.7         +19.7
slice  1.0 GHz  hn_outputs    +238.6         +175.3        +82.1         +45.6
slice  1.0 GHz  ms_inputs     +37.3          +37.3         +21.7         +21.7
slice  1.0 GHz  ms_outputs    +62.1          -1.2          +76.4         +39.9
slice  1.0 GHz  test inputs   +272.7         +272.7        +14.4         +14.4
slice  1.0 GHz  test outputs  +223.8         +160.6        +102.4        +68.5
slice  850 MHz  apb_inputs    +5167.4        +5167.4       +22.3         +22.3
slice  850 MHz  apb_outputs   +1803.1        +1786.2       +69.8         +60.5
slice  850 MHz  hn_inputs     +183.0         +183.0        +19.7         +19.7
slice  850 MHz  hn_outputs    +414.6         +351.3        +82.1         +45.6
slice  850 MHz  ms_inputs     +213.3         +213.3        +21.7         +21.7
slice  850 MHz  ms_outputs    +238.1         +174.8        +76.4         +39.9
slice  850 MHz  test inputs   +378.3         +378.3        +14.4         +14.4
slice  850 MHz  test outputs  +329.4         +266.2        +102.4        +68.5
=====  =======  ============  =============  ============  ============  ===========

Without the credit, ``ms_qry_data[0]`` reads -1.2 ps at SS in func and bist
at 1.0 GHz, the only port below zero; its credit is the reference register's
63.3 ps spread. In the release 3.2 run, whose table the integration notes
gave before, every port was positive without the credit, the ``ms_`` outputs
at +70.9 ps. The same port, from ``u_query_engine.message[75]``, was the worst
path after the clock tree stage of run B.

Not run
-------

* Release 3.2's slice's own sign-off, which ``make signoff`` does not run;
  its runs are in the release 3.2 record, and ``make signoff-release-slice``
  runs it.
* ``make port-windows`` and ``make power-breakdown``.
* A ``rst_n`` release that misses setup at the slice, and any simulation with
  delays of the void mark.
