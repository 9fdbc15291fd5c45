Release 3.0 run
===============

Release 3.0 is the slice for the 1.0 GHz grade, with revision 2.1's function
and release 2.0's place in the chip (specification, Release 3.0). After the
trial (run record Release 3.0 trial) the levers were worked out in a separate
checkout on the default thread counts, run by run, and the release run then
repeated ``make signoff`` and ``make handoff`` from a clean clone of commit
``73a9009``. It rebuilt the last working run's DEF and GDS byte for byte at
both levels, gave ``SIGNOFF PASS`` at both, passed every own check and wrote
the hand-off views of both levels. ``make signoff`` took 29
minutes and ``make handoff`` 1 minute.

Result
------

The release run ended::

    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    flat-timing: 6 sessions passed, 0 failed
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 926 flops
    check-targets: 4 passed, 0 failed
    handoff-check: snoop_bank, 9 passed, 0 failed
    handoff-check: snoop_slice, 9 passed, 0 failed

Its checksums:

======  ============  ============
Level   DEF (md5)     GDS (md5)
======  ============  ============
bank    ``358ed0a1``  ``75239dea``
slice   ``248ddfeb``  ``e7645c94``
======  ============  ============

The lock check is not applicable in a clone, which holds no locked limits
beside it. The commits after ``73a9009`` change documents and run records, the
power breakdown's per-instance tolerance and add ``make port-windows``, none of
which ``make signoff`` or ``make handoff`` runs.

Runs that decided the levers
----------------------------

Each ran the flow from the stage that the change touched, on the default
thread counts, in the working checkout.

=====  ==============================================  ================================================  ===============================================
Run    Change                                          Result                                            Decision
=====  ==============================================  ================================================  ===============================================
1      budgets of the second derivation (677, 432,     flat setup -27.1 ps: ``ms_qry_data`` wires        budgets set from the layout, not in it; the
       775 ps) in the layout's constraints, the        detoured through the NW/NE channel (-28.5 ps);    ``ms_`` wires taken up as a class of their own
       bank's port nets held, 60 ps of macro margin    NE ``req_data[45]`` 700.6 ps on the top's side
       in the bank's flow
2      port wires across the banks held with a         the route stage stopped: the hub's delay stage    an empty stage is left empty on global routes
       BUFx12f driver, bare ports buffered             was empty, and its correction found no buffer
                                                       to measure
3      stage left empty                                flat timing failed in every session:              only buffers take the wire driver; inverters
                                                       ``test_mode`` reached the banks at 1, since the   keep their function
                                                       move had swapped its inverter for a buffer
4      inverters kept                                  6 sessions but one: bank NW's ``scan_in[10]``     the top pads bank inputs short of the minimum
                                                       4.2 ps before the copy's mean at FF
5      pad with a 5 ps margin                          nothing padded: the estimate put the pin 11.2 ps  margin of 25 ps
                                                       after the mean, 15 ps later than the extraction
6      pad with 25 ps                                  flat timing 6 of 6, macro slack 38 of 38; bank    last change: an INVx4 on port wires
                                                       sign-off fails ``record`` only; slice fails
                                                       ``electrical``: ``test_mode``'s INVx1 at SW's
                                                       band edge drove 22 fF at 336 ps of slew (limit
                                                       320 ps), which the flow, holding ``test_mode``
                                                       constant, never saw
7      INVx4 on port wires                             flat timing 6 of 6, both sign-offs failing        figures recorded, release run
                                                       ``record`` and ``levels`` only
=====  ==============================================  ================================================  ===============================================

Runs 2 to 7 changed the slice's flow only. In them the bank's route stage found
no port to buffer, and the bank's sign-off of run 6 ran on the layout that the
release run repeated (DEF ``358ed0a1``).

Before and after
----------------

Release 2.0's figures are those of its release run at 1.176 ns (run record
Release 2.0 run). Timing is sign-off's, worst over the three modes unless a
mode is named. Insertion is the mean clock arrival at the registers after the
level's ``clk`` pin, with the sign-off parasitics.

==========================================  =======================  =======================
Figure                                      Release 2.0 (1.176 ns)   Release 3.0 (1.0 ns)
==========================================  =======================  =======================
bank setup, func / bist at SS               +53.0 / +55.4 ps         +44.3 / +48.9 ps
bank hold, FF / SS (every mode)             +10.0 / +29.0 ps         +12.5 / +23.0 ps
slice setup, func and bist at SS            +111.7 ps                +24.9 ps
slice hold, FF / SS (every mode)            +19.3 / +50.4 ps         +16.3 / +37.7 ps
shift setup at SS, bank / slice             4.43 / 4.90 ns           4.45 / 1.16 ns
flat timing, setup at SS                    +49.5 ps                 +27.5 (func), +28.5 ps (bist)
flat timing, hold at FF (every mode)        +6.6 ps                  +10.8 ps
macro paths, worst into / out of, SS        +90.7 ps (either)        +104.7 / +179.1 ps
macro clock gate enables, SS                not checked              +121.2 ps
slice, top's registers, SS / FF             335.8 / 215.7 ps         333.0 / 214.6 ps
bank copies in flat timing, SS              335.3 to 341.9 ps        334.7 to 341.9 ps
copies against the top, SS / FF             -0.4 to +6.1 / +4.0 to   +1.7 to +8.8 / +6.3 to
                                            +7.0 ps                  +7.3 ps
bank, own registers at sign-off, SS         187.3 ps                 184.4 ps
bank views' mean latency, SS / FF           165.5 / 99.8 ps          164.8 / 102.7 ps
hub delay stage                             1 SLVT buffer            none
bank cells, RVT / LVT / SLVT                19,693 / 1,105 / 187     15,756 / 3,211 / 3,058
                                            (0.9% SLVT)              (13.9% SLVT)
top cells, RVT / LVT / SLVT                 13,386 / 736 / 425       12,849 / 1,403 / 512
                                            (2.9% SLVT)              (3.5% SLVT)
bank synthesized cells                      14,028                   14,188
bank cell area                              2,971.3 um2              3,027.0 um2
slice cell area                             2,126.4 um2              2,187.9 um2
bank utilization, routed, without fill      55.3%                    55.6%
bank wire length                            182,220 um               203,809 um
slice wire length                           279,214 um               270,122 um
bank clock tree cells                       288                      287
top clock tree cells (both clocks)          271                      336
bank power on the workload                  20.999 mW (850 MHz)      22.818 mW (1.0 GHz)
slice power on the workload                 92.460 mW (850 MHz)      100.450 mW (1.0 GHz)
static IR drop, bank / top                  0.30% / 0.75%            0.31% / 0.82%
DRC, LVS                                    clean, both levels       clean, both levels
==========================================  =======================  =======================

The shift mode's setup slack at the slice fell from 4.90 to 1.16 ns at 10 ns,
because the slice's flow now holds ``test_mode`` constant and no longer times
its paths at the functional clock. The bank's wire grew by 12%, most of it
from the sizing and buffering that the 60 ps of macro margin asked for.

Power by line
~~~~~~~~~~~~~

``make power-breakdown`` on the release layouts, in mW at the typical corner.
Release 2.0's columns are at 850 MHz and release 3.0's at 1.0 GHz. The slice's
stated line holds the four banks at their own power each and the two queue
macros at 2.5 mW.

===================================  ===========  ===========  ===========  ===========
Line                                 Bank 2.0     Bank 3.0     Slice 2.0    Slice 3.0
===================================  ===========  ===========  ===========  ===========
clock tree buffers and clock gates   0.572        0.728        0.752        0.934
register clock pins                  0.715        0.861        0.941        1.140
registers, other power               0.106        0.130        0.142        0.180
combinational logic                  0.813        1.064        0.758        0.950
macros, stated estimates             13.200       13.200       88.995       96.271
macros, Liberty, clock pins          4.885        6.071        0.591        0.695
macros, Liberty, other pins          0.056        0.074        0.006        0.007
leakage, cells and macros            0.652        0.689        0.274        0.274
``power_mw``                         20.999       22.818       92.460       100.450
===================================  ===========  ===========  ===========  ===========

Leakage of the cells alone, by threshold flavour at the typical corner: bank
RVT 0.002, LVT 0.005 and SLVT 0.037 mW (0.044 mW), top RVT 0.002, LVT 0.004
and SLVT 0.010 mW (0.016 mW). The macros' leakage is 0.645 mW a bank and
0.258 mW at the top. Less the stated estimates, the bank draws 9.62 mW per
1.0 ns cycle against 7.80 mW per 1.176 ns cycle in release 2.0, which is
9.62 pJ against 9.17 pJ per cycle, 5% more, and below the goal's 15.05 pJ
(12.8 mW at 1.176 ns).

Own checks
----------

=====================================  =======================================================
Check                                  Result
=====================================  =======================================================
flat timing                            6 of 6 sessions, every bank port of every copy within
                                       its budget, every copy within 10 ps of the top and
                                       under 390 ps at SS
four-state simulation                  PASS, no control output unknown after reset
scan shift simulation                  PASS, 17 chains in 5 bypass settings, longest 926 flops,
                                       lengths and polarities as release 2.0's
target checks                          4 of 4: macro paths and gate enables at least +104.7
                                       ps at SS (limit 60), SLVT 13.9% of the bank's cells and
                                       3.5% of the top's (limit 35%), floorplan with bank
                                       utilization 55.6% and every keep-out, chains at most
                                       926 flops (limit 1,500)
=====================================  =======================================================

Report lines
------------

From the bank's sign-off report of the release run::

    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        54 of 54 items passed, 138 s
            note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       15 of 15 items passed, 299 s
    PASS  drc          3 of 3 items passed, 362 s
    PASS  power        3 of 3 items passed, 365 s
    PASS  ir           2 of 2 items passed, 396 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=22.818 period_ns=1 setup_slack_ns=0.044283 hold_slack_ns=0.012465 ...

From the slice's::

    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        66 of 66 items passed, 141 s
            note: timed by the project's Liberty views as given, not flat: snoop_bank
    PASS  clocks       24 of 24 items passed, 194 s
    PASS  power        4 of 4 items passed, 256 s
            note: each snoop_bank counts with the 22.82 mW of its own run
    PASS  drc          3 of 3 items passed, 875 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Pictures
--------

.. image:: img/snoop_bank_release_3.0.png
   :width: 480

.. image:: img/snoop_slice_release_3.0.png
   :width: 480

The routed bank and slice of the release run (``make picture-final``).

Not checked
-----------

* Power at 850 MHz was not run, so the README claims only the 850 MHz grade's
  timing for release 3.0.
* The bank's budgets were set on run 6's layout and are not in the middle of
  the release layout's windows (specification, Bank port budgets). ``make
  port-windows`` on the release build gives inputs 627.1 to 707.1 ps, ``rst_n``
  316.2 to 451.4 ps and outputs 735.2 to 770.8 ps.
* Flat timing of the working checkout's copy of the same layouts, run there on
  4 threads, read the top's registers at 325.6 ps against the release run's
  333.0 ps on 8. The release run's figures stand here, and the cause was not
  looked into.
* The bank's own register arrival at FF was not read at sign-off.
