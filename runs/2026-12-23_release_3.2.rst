Release 3.2 run
===============

Release 3.2 is release 3.0's routed layouts of both levels, signed off in both
grades with corrected constraints and handed off with corrected views
(specification, Release 3.2). The release run was ``make signoff``, then
``make handoff`` and ``make handoff-selftest``, and beside them
``make port-windows`` in both grades, the self-tests of the own checks and the
pictures, from a clean clone of commit ``7dff57e``. It rebuilt release 3.0's
DEF and GDS at both levels, gave ``SIGNOFF PASS`` at both levels in both
grades and passed every own check of both grades. No ECO was needed, because
sign-off and flat timing found no violation once the BIST mode change was
timed. ``make signoff`` took 62 minutes, about 27 of them for the own checks.

Result
------

The release run ended::

    SIGNOFF PASS snoop_bank_850: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_850: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 926 flops
    PASS chain_length: longest chain 926 flops over every bypass setting, limit 1500
    flat-timing: 6 sessions passed, 0 failed
    flat-timing: 6 sessions passed, 0 failed
    own-checks: 3 groups passed, 0 failed
    handoff-check: snoop_bank, 15 passed, 0 failed
    handoff-check: snoop_slice, 15 passed, 0 failed
    handoff exit 0 after 54 min
    handoff-selftest: PASS, every bad input failed
    port-windows-selftest: PASS, the doctored share file failed the agreement
    flat-timing-selftest: PASS, flat timing failed on 21 planted faults
    macro-slack-selftest: PASS, every macro failed in both classes

Its checksums are release 3.0's:

======  ============  ============  =====================
Level   DEF (md5)     GDS (md5)     Release 3.0
======  ============  ============  =====================
bank    ``358ed0a1``  ``75239dea``  the same DEF and GDS
slice   ``248ddfeb``  ``e7645c94``  the same DEF and GDS
======  ============  ============  =====================

Sign-off reports these checks as not applicable:

==========  ====================================================================================
Check       Reason
==========  ====================================================================================
lock        the clone holds no locked limits beside it. In the working checkout
            ``signoff lock`` passes with all four locked files, and the bank's runs of
            both grades there passed the check (run 6 below)
frozen      the configurations freeze nothing, because release 3.2 is no ECO. Both levels are
            rebuilt from the RTL and held to release 3.0's DEF and GDS by the checksums above
antenna     the ASAP7 kit has no antenna rules
rebuilt     no committed view is listed, because the project commits no views
levels      at the bank only, which holds no hardened block. At the slice the check passed on
            the bank run of the same grade
faults      no [[fault]] is listed. The project's own checks carry their planted faults in
            their self-tests (``tests/cases``)
==========  ====================================================================================

The commits after ``7dff57e`` change documents and run records only, none of
which ``make signoff`` or ``make handoff`` reads.

``make picture-final PICTURE_WIDTH=600`` in the release clone drew the routed
levels, the same layouts as release 3.0's.

.. image:: img/snoop_slice_release_3.2.png
   :width: 480

.. image:: img/snoop_bank_release_3.2.png
   :width: 480

Runs that decided something
---------------------------

=====  ================================================  ==================================================  ==============================================
Run    What ran                                          Result                                              Decision
=====  ================================================  ==================================================  ==============================================
1      sign-off timing of both levels (slack,            PASS at both levels: bank +34.3 / +12.5 ps,         no ECO; both layouts stay release 3.0's
       constrained, sdc, clocks) with the BIST flags'    slice +24.9 / +16.3 ps, the worst slacks of
       case values removed, on release 3.0's layouts     release 3.1
2      whole sign-off of both levels in both grades on   every check passes but ``record``: exceptions       new rows of ``runs/signoff.csv`` after the
       those constraints                                 3 against 9 at the bank, 12 against 17 at the       budgets were set (run 6)
                                                         slice
3      flat timing in the layout tool with those         35 of 35 items pass; macro slack fails at           macro slack split by start point into
       constraints, func at SS                           ``u_binv_queue.u_ram_a`` ``wdata_in[40]``,          functional paths (60 ps) and BIST legs and
                                                         +52.9 ps                                            flag paths (no negative slack)
4      flat timing in OpenROAD                           stops at link with no technology read; with the     flat sessions in OpenSTA, sessions of one level
                                                         LEFs, the hierarchical link reads bank NW's clock   in OpenROAD
                                                         pin at 129.1 ps against 149.7 ps in OpenSTA, and
                                                         every copy about 30 ps early
5      both levels rebuilt from an empty build with      release 3.0's DEF and GDS at both levels, twice     the layout tool's four commands that OpenROAD
       the layout tool's commands in hooks, at 4         (7 and 8 minutes)                                   lacks stand only in ``tools/hooks``
       synthesis and 8 layout threads
6      port windows in the timer that sign-off runs,     middles 664.7, 382.4, 750.8 ps (752.7, 470.4,       budgets 665, 382, 751 ps and 753, 470, 839 ps;
       both grades                                       838.8 at 1.176 ns), every bank-side end within      both banks signed off again (every check but
                                                         0.001 ps of budget plus sign-off's slack            ``record`` passes)
7      ``make handoff`` with the per-mode models, in a   first call stopped at the bank's manifest on a      the models written again after deletion came
       working copy                                      quoting fault of the new rule; second call passed   out byte for byte the same
                                                         15 of 15 checks a level
=====  ================================================  ==================================================  ==============================================

Runs 1 to 7 ran in working copies of the checkout, on the recorded thread
counts of the layout (8) and 4 threads for the timing sessions.

The BIST mode change
--------------------

With no case value on the BIST flags, the func and bist modes have the same
constraints, and sign-off and flat timing time both legs of every macro input
mux and the flag paths at the main clock. Flat timing of the release run
gives, over the four copies and the top, in ps:

=============================================  ==============  ==============  ==============
Paths                                          1.0 GHz, setup  850 MHz, setup  hold, FF
                                               at SS           at SS           (both grades)
=============================================  ==============  ==============  ==============
flag paths, from ``u_bist.bist_mode`` and      +52.9           +228.9          +27.4
each copy's ``u_bist.active``
functional leg of the macro input muxes        +105.1          +281.1          +18.5
BIST leg of the macro input muxes              +120.7          +296.7          +32.0
=============================================  ==============  ==============  ==============

The worst flag path runs from the top's ``u_bist.bist_mode`` through the
queue macro's input mux to ``u_binv_queue.u_ram_a`` ``wdata_in[40]``. It is
also the worst path of the BIST class in the macro slack check, which holds
that class to no negative slack and the functional paths to the
specification's 60 ps:

==========================================  ==================  ==================
Macro paths, SS                             1.0 GHz             850 MHz
==========================================  ==================  ==================
functional, into a macro (limit +60 ps)     +105.1 ps           +281.1 ps
functional, out of a macro (limit +60 ps)   +177.8 ps           +353.8 ps
functional, clock gate enables              +121.7 ps           +297.7 ps
BIST legs and flag paths (limit 0)          +52.9 ps            +228.9 ps
==========================================  ==================  ==================

Each copy's ``bist_mode`` pin against the bank's input budget, from flat
timing in func at SS (the share is the top's delay to the pin from the copy's
mean register arrival):

====  ===============  =========  =========  ==============
Copy  Share, SS (ps)   1.0 GHz    850 MHz    Hold share, SS
                       budget     budget
====  ===============  =========  =========  ==============
NW    255.0            665        753        +157.6
NE    463.2            665        753        +336.0
SW    278.5            665        753        +177.8
SE    452.2            665        753        +325.7
====  ===============  =========  =========  ==============

No path is kept out of an analysis, so the constraints hold no multicycle or
false path for the mode change.

Both grades side by side
------------------------

Sign-off's worst setup and hold slack, register and output paths together, by
level, mode and corner, written by ``scripts/release_table.py`` from the four
reports of the release run. The func and bist rows are equal, because the two
modes now have the same constraints.

=====  =====  ======  ==========================  ==========================
Level  Mode   Corner  1.0 GHz, setup / hold (ps)  850 MHz, setup / hold (ps)
=====  =====  ======  ==========================  ==========================
bank   func   SS      +37.3 / +23.0               +125.3 / +23.0
bank   func   TT      +111.6 / +21.2              +199.6 / +21.2
bank   func   FF      +134.8 / +12.5              +222.8 / +12.5
bank   bist   SS      +37.3 / +23.0               +125.3 / +23.0
bank   bist   TT      +111.6 / +21.2              +199.6 / +21.2
bank   bist   FF      +134.8 / +12.5              +222.8 / +12.5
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

==========================================  ==================================  ==================================
Figure                                      1.0 GHz (1.000 ns)                  850 MHz (1.176 ns)
==========================================  ==================================  ==================================
flat timing, setup at SS, func / bist       +24.9 / +24.9 ps                    +200.9 / +200.9 ps
flat timing, hold at FF (every mode)        +10.8 ps                            +10.8 ps
flat timing, sessions and budget checks     6 of 6, every copy within budget    6 of 6, every copy within budget
bank budgets, inputs / ``rst_n`` / outputs  665 / 382 / 751 ps                  753 / 470 / 839 ps
top's mean register arrival, SS / FF        333.0 / 214.6 ps                    the same
copies against the top, SS                  +1.7 to +8.9 ps                     the same
copies against the top, FF                  +6.3 to +7.3 ps                     the same
bank power on the workload                  22.818 mW (goal 28.2)               21.131 mW (goal 26.0)
slice power with its banks                  100.450 mW (goal 131.3)             93.088 mW (goal 120.3)
static IR drop, bank / top                  0.31% / 0.82%                       0.26% / 0.76%
DRC, LVS                                    clean, both levels                  clean, both levels
==========================================  ==================================  ==================================

Against release 3.1, the bank's setup slack rose by 3.0 ps in both grades,
because the input budget fell from 668 to 665 ps and ``bist_addr[1]`` is still
the worst path. Flat timing's setup at SS fell from +27.5 to +24.9 ps at
1.0 GHz, because the slice's own ports now count from sign-off's reference
register. The worst flat path now ends at
``u_query_engine.response_data[7]``, behind the mesh stop's query response
inputs, where the slice's sign-off reads the same +24.9 ps. Power and IR drop are unchanged, as the layouts
and the workload are.

Own checks in sign-off's terms
------------------------------

Flat timing counts the slice's own port delays from the reference registers
that a session of the slice alone picks, in OpenROAD with the bank's layout
views, as sign-off reads the slice: ``u_egress.lane[2].u_queue.slot[1].data[16]``
for ``clk``, and ``u_apb.apb_prdata[19]`` (SS) and ``u_apb.apb_prdata[5]``
(FF) for ``apb_pclk``, the registers of sign-off's own constraints. In every
mode, corner and grade the flat slack at each slice port whose worst path
stays inside the top agreed with the slice alone within 0.002 ps (limit 1 ps),
over 609 port sides of ``clk`` and 163 of ``apb_pclk`` in func and bist, and
641 to 645 and 164 in shift::

    PASS slice_ports/clk/func/SS: 609 port sides inside the top, largest gap -0.002 ps at ms_qry_data[21] setup, limit 1 ps
    PASS slice_ports/apb_pclk/func/SS: 163 port sides inside the top, largest gap -0.000 ps at apb_pwdata[28] hold, limit 1 ps

The port sides whose worst path runs into or out of a bank (32 in func and
bist, the ``scan_out`` ports behind bank SE, and 7 to 11 in shift) are listed
in each log with both figures and not compared, because the slice alone times
the bank by its Liberty view. They differ by -2.7 to +3.1 ps.

The bank side of each port window is timed on the bank alone in OpenROAD,
with the grade's sign-off constraints and extraction. Inputs and ``rst_n``
take sign-off's reading, and outputs the reading without the credit, which the
hand-off's plain-number file gives. ``make port-windows`` in the release
clone gave:

At 1.0 GHz::

    port-windows: period 1000 ps, uncertainty 35 ps, d at 10 ps, budgets from constraints/snoop_bank/budgets.sdc
    kind      top share  bank share     low    high   width  middle  budget   move
    inputs        627.2       262.7   627.2   702.3   +75.1   664.7     665   -0.3
    rst_n         316.0       516.1   316.0   448.9  +132.9   382.4     382   +0.4
    outputs       733.6       197.1   733.6   767.9   +34.3   750.8     751   -0.2
      inputs: top side at u_bank_ne req_data[27], 615.1 ps measured at d +2.1 ps (func); bank side at bist_addr[1] (build/targets/port_windows/bank_func_share.txt)
      rst_n: top side at u_bank_se rst_n, 300.6 ps measured at d +5.4 ps (func); bank side at rst_n (build/targets/port_windows/bank_func_share.txt)
      outputs: top side at u_bank_ne binv_valid, 725.7 ps measured at d +2.1 ps (func); bank side at scan_out[15] (build/targets/port_windows/bank_func_share.txt)
      bist_mode: top side 475.3 ps at u_bank_ne bist_mode, 463.2 ps measured at d +2.1 ps (func); bank side 258.6 ps (func), an input of the window above
    PASS agreement/inputs: bank-side end 702.3 ps in func, budget 665 ps plus +37.3 ps at bist_addr[1] (sign-off's reading), largest gap -0.000 ps over 2 modes, limit 1 ps
    PASS agreement/rst_n: bank-side end 448.9 ps in func, budget 382 ps plus +66.9 ps at rst_n (sign-off's reading), largest gap -0.000 ps over 2 modes, limit 1 ps
    PASS agreement/outputs: bank-side end 767.9 ps in func, budget 751 ps plus +16.9 ps at scan_out[15] (without the credit), largest gap -0.000 ps over 2 modes, limit 1 ps

At 850 MHz::

    port-windows: period 1176 ps, uncertainty 35 ps, d at 10 ps, budgets from constraints/snoop_bank/budgets_850.sdc
    kind      top share  bank share     low    high   width  middle  budget   move
    inputs        627.2       262.7   627.2   878.3  +251.1   752.7     753   -0.3
    rst_n         316.0       516.1   316.0   624.9  +308.9   470.4     470   +0.4
    outputs       733.6       197.1   733.6   943.9  +210.3   838.8     839   -0.2
    PASS agreement/inputs: bank-side end 878.3 ps in func, budget 753 ps plus +125.3 ps at bist_addr[1] (sign-off's reading), largest gap -0.000 ps over 2 modes, limit 1 ps
    PASS agreement/rst_n: bank-side end 624.9 ps in func, budget 470 ps plus +154.9 ps at rst_n (sign-off's reading), largest gap -0.001 ps over 2 modes, limit 1 ps
    PASS agreement/outputs: bank-side end 943.9 ps in func, budget 839 ps plus +104.9 ps at scan_out[15] (without the credit), largest gap -0.000 ps over 2 modes, limit 1 ps

Each bank-side end equals the budget plus sign-off's slack at that port kind
within 0.001 ps, and every budget lies within 0.4 ps of its window's middle.
``make port-windows-selftest`` failed the agreement for all three kinds on a
share file moved by 5 ps. The windows are those of the working copy's run that
set the budgets (run 6), to 0.1 ps.

Tools in tools/
---------------

The layout tool's four commands that OpenROAD lacks (the clock trunks' layer
and length requests, the corner lookup of the stages' slack reports and the
wire walk of the keep-out check) are called only through the layout hooks in
``tools/``, in the same order and with the same arguments. The release run
rebuilt release 3.0's DEF and GDS with them, as two rebuilds from an empty
build had before (run 5). ``make tool-commands`` in CI at ``7dff57e``::

    tool-commands: 80 scripts parsed, 7006 calls, 140 procs defined by the scripts
    tool-commands: openroad lists 6725 commands, the helpers add 11
    tool-commands: 318 commands compared: 193 in OpenROAD, 2 from the helpers, 119 defined by the scripts, 4 in the layout hooks, 0 unknown; 919 calls by a variable's name not compared
    tool-commands: PASS

The 919 calls whose command is a variable's value, mostly methods of database
and timer objects, and the commands' options are not compared (tools guide,
Layout hooks).

Power
-----

``make power-breakdown`` with ``GRADE=1000`` and ``GRADE=850`` in the release
clone gave release 3.1's lines at both levels, to the last digit: 22.818 and
21.131 mW for the bank, 100.450 and 93.088 mW for the slice with its banks,
each summing to sign-off's power within 0.5% (runs, Release 3.1 run, Power by
line).

Timing models
-------------

``make handoff`` wrote each level's func and shift models at SS, TT and FF,
each in a session of its own with one corner loaded, from the sign-off
constraints of its mode without port drivers. ``build/handoff/model_arcs.txt``
of the release run gives, at SS, the arcs that the shift model has and the
func model lacks. No func model has an arc that its shift model lacks.

::

    snoop_bank: 444 arcs in build/handoff/snoop_bank/snoop_bank_func_ss.lib, 446 in build/handoff/snoop_bank/snoop_bank_shift_ss.lib
    snoop_bank   shift    scan_enable  clk          hold_rising   -
    snoop_bank   shift    scan_enable  clk          setup_rising  -

    snoop_slice: 553 arcs in build/handoff/snoop_slice/snoop_slice_func_ss.lib, 629 in build/handoff/snoop_slice/snoop_slice_shift_ss.lib
    snoop_slice  shift    apb_presetn scan_enable             apb_pclk        hold_rising    -
    snoop_slice  shift    rst_n scan_bypass[0:2] scan_enable  clk             hold_rising    -
    snoop_slice  shift    scan_bypass[0:2] scan_enable        clk             setup_rising   -
    snoop_slice  shift    scan_enable                         apb_pclk        setup_rising   -
    snoop_slice  shift    scan_out[0:15]                      scan_bypass[0]  combinational  -
    snoop_slice  shift    scan_out[0:15]                      scan_bypass[1]  combinational  -
    snoop_slice  shift    scan_out[0:15]                      scan_bypass[2]  combinational  -
    snoop_slice  shift    scan_out[0:15]                      scan_bypass[3]  combinational  -

The bank's layout views, which the slice's sign-off reads in all three modes,
hold every arc of both bank models at every corner::

    PASS snoop_bank/ss: all 444 arcs of build/handoff/snoop_bank/snoop_bank_func_ss.lib are in build/snoop_bank/snoop_bank_ss.lib
    PASS snoop_bank/ss: all 446 arcs of build/handoff/snoop_bank/snoop_bank_shift_ss.lib are in build/snoop_bank/snoop_bank_ss.lib

and every shift model has setup and hold arcs on the scan inputs and
``scan_enable``, and at the slice on ``rst_n`` and ``apb_presetn``.
``make handoff-selftest`` saw the shift check fail on the slice's func model
and the cover check fail on a copy of the bank's SS view without the hold arc
of ``scan_enable``.

Hand-off
--------

Each folder's manifest names release 3.2, both grades and commit ``7dff57e``,
and lists the per-mode models with the constraints that each comes from.
``make handoff`` timed every constraint file alone in the timer that sign-off
runs, with the credit on and off, against the project's constraints of its
mode, corner and grade, 30 modes and corners in all. The reference-pin files
agreed to 0.000 ps at every port and in the worst slack, and the plain files
to 0.003 ps with the check's model, in which the outputs read less by the
reference register's early-to-late spread. With func and bist on the same
constraints, both modes now have the same reference register, so the bank's
outputs read exactly that spread less in every mode (63.5 against 16.9 ps of
setup at SS, 46.6 ps apart)::

    PASS snoop_bank/func/ss 1.0 GHz grade (main clock 1.000 ns): reference-pin file, credit on: 668 figures,
      largest difference 0.000 ps (scan_out[9] hold); reference-pin file, credit off: 668 figures, largest
      difference 0.000 ps (scan_out[9] hold); plain file, credit off: 666 figures, largest difference -0.000 ps
      (rst_n setup) after the reference spread of 46.59 ps on clk; ...

The bank now has 668 timed port figures in func, where release 3.1 had 664,
because ``bist_mode`` is timed. Worst slack of each port group over the modes
and corners of a grade, in ps, with the credit (reference-pin files) and
without it (plain files), from ``build/handoff/port_groups.txt`` by
``scripts/port_group_summary.py``. No group is negative without the credit.

=====  =======  ============  =============  ============  ============  ===========
Level  Grade    Port group    Setup, credit  Setup, plain  Hold, credit  Hold, plain
=====  =======  ============  =============  ============  ============  ===========
bank   1.0 GHz  inputs        +37.3          +37.3         +13.9         +13.9
bank   1.0 GHz  outputs       +63.5          +16.9         +43.3         +14.5
bank   1.0 GHz  rst_n         +66.9          +66.9         +41.1         +41.1
bank   850 MHz  inputs        +125.3         +125.3        +13.9         +13.9
bank   850 MHz  outputs       +151.5         +104.9        +43.3         +14.5
bank   850 MHz  rst_n         +154.9         +154.9        +41.1         +41.1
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

The bank's groups gained 3.0 ps of setup slack with the new budgets, and the
slice's groups are release 3.1's.

Not run
-------

* The new timer's flat timing and port windows were not repeated at another
  thread count.
* The testbench, coverage and mutants ran only as parts of sign-off, on the
  RTL and testbench of release 3.1, which release 3.2 does not change.
* No ECO stage was written, as no violation was found.
