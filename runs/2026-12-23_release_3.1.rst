Release 3.1 run
===============

Release 3.1 is release 3.0's routed layouts of both levels, signed off once
for the 1.0 GHz grade and once for the 850 MHz grade, and handed off with
constraints that time as sign-off does (specification, Release 3.1). The
release run was ``make signoff``, then ``make handoff`` and ``make
handoff-selftest``, from a clean clone of commit ``1b6f9bd``. It rebuilt
release 3.0's DEF and GDS at both levels, gave ``SIGNOFF PASS`` at both levels
in both grades, passed every own check of both grades and wrote the hand-off
of both grades. ``make signoff`` took 33 minutes and ``make handoff``
51 minutes.

Result
------

The release run ended::

    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS snoop_bank_850: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_850: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 926 flops
    PASS chain_length: longest chain 926 flops over every bypass setting, limit 1500
    own-checks: grade 1000
    flat-timing: 6 sessions passed, 0 failed
    flat-timing func SS: 38 passed, 0 failed, report in build/targets/macros/func_SS.rpt
    own-checks: grade 850
    flat-timing: 6 sessions passed, 0 failed
    flat-timing func SS: 38 passed, 0 failed, report in build/targets_850/macros/func_SS.rpt
    own-checks: 3 groups passed, 0 failed
    handoff-check: snoop_bank, 15 passed, 0 failed
    handoff-check: snoop_slice, 15 passed, 0 failed
    handoff-selftest: PASS, every bad input failed

Its checksums are release 3.0's:

======  ============  ============  =====================
Level   DEF (md5)     GDS (md5)     Release 3.0
======  ============  ============  =====================
bank    ``358ed0a1``  ``75239dea``  the same DEF and GDS
slice   ``248ddfeb``  ``e7645c94``  the same DEF and GDS
======  ============  ============  =====================

The lock check is not applicable in a clone, which holds no locked limits
beside it. The commits after ``1b6f9bd`` change documents, run records and two
scripts that write tables for the documents, none of which ``make signoff``
or ``make handoff`` runs.

``make picture-final PICTURE_WIDTH=600`` in the release clone drew the routed
levels. The files are byte for byte release 3.0's pictures, as the layouts
are release 3.0's.

.. image:: img/snoop_slice_release_3.1.png
   :width: 480

.. image:: img/snoop_bank_release_3.1.png
   :width: 480

Runs that decided something
---------------------------

=====  ================================================  ==================================================  ==============================================
Run    What ran                                          Result                                              Decision
=====  ================================================  ==================================================  ==============================================
1      flat timing of release 3.0's layouts with each    325.6 ps from the flow's, 333.0 ps from sign-off's  flat timing and the port windows read the
       extraction at 4 and 8 threads                     at either thread count                              grade's sign-off extraction (run record
                                                                                                             Release 3.1, Figures that repeat)
2      both levels rebuilt after the grade split, in     release 3.0's DEF and GDS at both levels            the layout reads none of the sign-off
       the working checkout                                                                                  constraints
3      first sign-off of both grades, budgets 667, 384   1.0 GHz both PASS; 850 MHz both fail ``record``     850 MHz figures recorded
       and 753 ps (755, 472, 841 at 850 MHz)             only, having no rows yet
4      port windows with the bank's side from            middles 667.5, 384.6, 754.2 ps (755.5, 472.6,       budgets 668, 385, 754 ps and 756, 473, 842 ps;
       sign-off's extraction                             842.2 at 1.176 ns)                                  both banks signed off again (PASS)
5      release 3.0's plain hand-off files timed alone    up to 46.2 ps (bank) and 69.0 ps (slice) below      reference-pin form, timed by the timer that
       with the credit on at 1.0 ns                      the project's constraints at outputs                sign-off runs
6      the reference-pin files in the layout tool's      another reference register, and +28.19 ps where     hand-off timed in OpenROAD (tools guide,
       timer                                             sign-off reads +44.28 ps at the bank                Hand-off timing)
=====  ================================================  ==================================================  ==============================================

Runs 2 to 6 ran in the working checkout, on the default thread counts.

Both grades side by side
------------------------

Sign-off's worst setup and hold slack, register and output paths together, by
level, mode and corner, written by ``scripts/release_table.py`` from the four
reports of the release run:

=====  =====  ======  ==========================  ==========================
Level  Mode   Corner  1.0 GHz, setup / hold (ps)  850 MHz, setup / hold (ps)
=====  =====  ======  ==========================  ==========================
bank   func   SS      +34.3 / +23.0               +122.3 / +23.0
bank   func   TT      +108.6 / +21.2              +196.6 / +21.2
bank   func   FF      +131.8 / +12.5              +219.8 / +12.5
bank   bist   SS      +38.9 / +23.0               +126.9 / +23.0
bank   bist   TT      +108.8 / +21.2              +196.8 / +21.2
bank   bist   FF      +130.7 / +12.5              +218.7 / +12.5
bank   shift  SS      +4448.9 / +23.0             +4448.9 / +23.0
bank   shift  TT      +4608.6 / +21.2             +4608.6 / +21.2
bank   shift  FF      +4691.9 / +12.5             +4691.9 / +12.5
slice  func   SS      +24.9 / +37.7               +200.9 / +37.7
slice  func   TT      +115.6 / +25.1              +291.6 / +25.1
slice  func   FF      +162.9 / +16.3              +338.9 / +16.3
slice  bist   SS      +24.9 / +37.7               +200.9 / +37.7
slice  bist   TT      +115.6 / +25.1              +291.6 / +25.1
slice  bist   FF      +162.9 / +16.3              +338.9 / +16.3
slice  shift  SS      +1163.8 / +37.7             +1163.8 / +37.7
slice  shift  TT      +1406.3 / +25.1             +1406.3 / +25.1
slice  shift  FF      +1537.9 / +16.3             +1537.9 / +16.3
=====  =====  ======  ==========================  ==========================

Shift runs at 10 ns in both grades, so its figures are equal. Hold does not
depend on the period.

==========================================  ==================================  ==================================
Figure                                      1.0 GHz (1.000 ns)                  850 MHz (1.176 ns)
==========================================  ==================================  ==================================
flat timing, setup at SS, func / bist       +27.5 / +28.5 ps                    +203.5 / +204.5 ps
flat timing, hold at FF (every mode)        +10.8 ps                            +10.8 ps
flat timing, sessions and budget checks     6 of 6, every copy within budget    6 of 6, every copy within budget
macro paths, worst into / out of, SS        +104.7 / +179.1 ps                  +280.7 / +355.1 ps
macro clock gate enables, SS                +121.2 ps                           +297.2 ps
bank budgets, inputs / ``rst_n`` / outputs  668 / 385 / 754 ps                  756 / 473 / 842 ps
windows, inputs                             627.1 to 708.0 ps                   627.1 to 884.0 ps
windows, ``rst_n``                          316.2 to 452.9 ps                   316.2 to 628.9 ps
windows, outputs                            735.2 to 773.3 ps                   735.2 to 949.3 ps
top's mean register arrival, SS / FF        333.0 / 214.6 ps                    the same
copies against the top, SS                  +1.7 to +8.8 ps                     the same
copies against the top, FF                  +6.3 to +7.3 ps                     the same
bank power on the workload                  22.818 mW (goal 28.2)               21.131 mW (goal 26.0)
slice power with its banks                  100.450 mW (goal 131.3)             93.088 mW (goal 120.3)
static IR drop, bank / top                  0.31% / 0.82%                       0.26% / 0.76%
DRC, LVS                                    clean, both levels                  clean, both levels
==========================================  ==================================  ==================================

The bank budgets lie in the middle of the windows that ``make port-windows``
gives on this layout (run record Release 3.1, Figures that repeat), and the
850 MHz windows are the 1.0 GHz ones with the upper end 176 ps later. The
bank's sign-off setup slack at 1.0 GHz fell from +44.3 to +34.3 ps, because
the input budget rose from 658 to 668 ps and ``bist_addr[1]`` is the worst
path.

Power by line
~~~~~~~~~~~~~

``make power-breakdown`` with ``GRADE=1000`` and ``GRADE=850`` in the release
clone, on the workload at each grade's period, in mW at the typical corner.
The slice's stated line holds the two queue macros at 2.5 mW and the four
banks at their own run's power of that grade (22.818 mW at 1.0 GHz and
21.131 mW at 850 MHz), so each copy counts at its grade.

===================================  ============  ============  =============  =============
Line                                 Bank 1.0 GHz  Bank 850 MHz  Slice 1.0 GHz  Slice 850 MHz
===================================  ============  ============  =============  =============
clock tree buffers and clock gates   0.728         0.606         0.934          0.794
register clock pins                  0.861         0.716         1.140          0.970
registers, other power               0.130         0.107         0.180          0.148
combinational logic                  1.064         0.869         0.950          0.782
macros, stated estimates             13.200        13.200        96.271         89.524
macros, Liberty, clock pins          6.071         4.885         0.695          0.591
macros, Liberty, other pins          0.074         0.060         0.007          0.006
leakage, cells                       0.044         0.044         0.016          0.016
leakage, macros                      0.645         0.645         0.258          0.258
sum, equal to sign-off's power_mw    22.818        21.131        100.450        93.088
===================================  ============  ============  =============  =============

Leakage of the cells by threshold flavour is the same in both grades: RVT
0.002 mW, LVT 0.005 mW and SLVT 0.037 mW in the bank, and RVT 0.002 mW, LVT
0.004 mW and SLVT 0.010 mW at the top. Every line but the stated macro power
and leakage scales with the clock, so the dynamic lines fall by about 15%
from 1.0 GHz to 850 MHz.

Hand-off
--------

Release 3.0's hand-off files, timed alone on release 3.0's netlists and their
hand-off SPEF with the credit on at 1.0 ns, against release 3.0's project
constraints on the same files, read these worst losses of slack (the plain
files' slack less the project's, most negative over modes and corners) and
worst slacks:

=====  =================  ===================  =====================
Level  Port group         Loss, setup / hold   Worst slack read
=====  =================  ===================  =====================
bank   inputs, ``rst_n``  -0.7 / -0.7 ps       setup +26.6 ps (outputs, bist, SS),
bank   outputs            -46.2 / -46.1 ps     hold +16.0 ps (inputs, bist, FF)
slice  ``hn_``, ``ms_``   +8.6 / -6.1 ps       setup +27.7 ps (``ms_`` inputs, func,
       inputs                                  SS), hold +16.8 ps (FF)
slice  ``hn_``, ``ms_``   -69.0 / -54.3 ps
       outputs
slice  ``apb_`` outputs   -17.9 / -17.8 ps
slice  ``apb_`` inputs    +0.1 / -0.1 ps
slice  test inputs        -60.4 / -60.4 ps     (shift, through the bypass muxes)
slice  test outputs       -69.0 / -60.4 ps
=====  =================  ===================  =====================

No port read negative. At the slice release 3.0's files counted from another
register than sign-off's (the queue macro pin ``u_binv_queue.u_ram_b.u_macro/rclk``
for ``clk`` at SS, chosen by the layout tool's copy of the helper), which is
why its inputs move too.

Release 3.1's hand-off gives each mode, corner and grade a reference-pin file
and a plain-number file. ``make handoff`` timed every file alone in the timer
that sign-off runs, with the credit on and off, against the project's
constraints of its mode, corner and grade, 30 modes and corners in all. The
reference-pin files agreed to 0.000 ps at every port and in the worst slack,
and the plain files to 0.002 ps with the check's model (outputs less by the
reference register's spread). A line of the bank's func check at SS::

    PASS snoop_bank/func/ss 1.0 GHz grade (main clock 1.000 ns): reference-pin file, credit on: 664 figures,
      largest difference 0.000 ps (scan_out[9] hold); reference-pin file, credit off: 664 figures, largest
      difference 0.000 ps (scan_out[9] hold); ...

The self-test failed, as it must, on a copy of that file with its port delays
moved by 5 ps::

    FAIL snoop_bank/func/ss: reference-pin file, credit on: 664 figures, largest difference 5.000 ps
      (rsp_data[10] hold); reference-pin file, credit off: 664 figures, largest difference 5.000 ps ...

Worst slack of each port group over the modes and corners of a grade, in ps,
with the credit (reference-pin files) and without it (plain files), from
``build/handoff/port_groups.txt`` by ``scripts/port_group_summary.py``. No
group is negative without the credit.

=====  =======  ============  =============  ============  ============  ===========
Level  Grade    Port group    Setup, credit  Setup, plain  Hold, credit  Hold, plain
=====  =======  ============  =============  ============  ============  ===========
bank   1.0 GHz  inputs        +34.3          +34.3         +13.9         +13.9
bank   1.0 GHz  outputs       +55.9          +13.9         +42.5         +14.5
bank   1.0 GHz  rst_n         +63.9          +63.9         +41.1         +41.1
bank   850 MHz  inputs        +122.3         +122.3        +13.9         +13.9
bank   850 MHz  outputs       +143.9         +101.9        +42.5         +14.5
bank   850 MHz  rst_n         +151.9         +151.9        +41.1         +41.1
slice  1.0 GHz  apb_inputs    +5102.3        +5102.3       +21.6         +21.6
slice  1.0 GHz  apb_outputs   +1803.9        +1786.0       +69.4         +59.4
slice  1.0 GHz  hn_inputs     +30.0          +30.0         +17.9         +17.9
slice  1.0 GHz  hn_outputs    +221.4         +158.0        +77.8         +41.1
slice  1.0 GHz  ms_inputs     +24.9          +24.9         +25.1         +25.1
slice  1.0 GHz  ms_outputs    +134.3         +70.9         +68.1         +31.4
slice  1.0 GHz  test inputs   +272.0         +272.0        +16.7         +16.7
slice  1.0 GHz  test outputs  +196.5         +133.1        +94.7         +75.8
slice  850 MHz  apb_inputs    +5102.3        +5102.3       +21.6         +21.6
slice  850 MHz  apb_outputs   +1803.9        +1786.0       +69.4         +59.4
slice  850 MHz  hn_inputs     +206.0         +206.0        +17.9         +17.9
slice  850 MHz  hn_outputs    +397.4         +334.0        +77.8         +41.1
slice  850 MHz  ms_inputs     +200.9         +200.9        +25.1         +25.1
slice  850 MHz  ms_outputs    +310.3         +246.9        +68.1         +31.4
slice  850 MHz  test inputs   +377.6         +377.6        +16.7         +16.7
slice  850 MHz  test outputs  +302.1         +238.7        +94.7         +75.8
=====  =======  ============  =============  ============  ============  ===========

The manifests name release 3.1, both grades and commit ``1b6f9bd``.

What was not run
----------------

The flat timing repeat at 4 and 8 threads ran in the 1.0 GHz grade only, in
the working checkout. Power at 850 MHz was compared with the goals only, not
with release 2.0's measured power at 850 MHz (20.999 and 92.460 mW), which came
from another layout.

