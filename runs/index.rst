Runs
====

Each row is one run of the flow on a committed state. Slack is at the SS
corner with 5% derates and 35 ps of setup uncertainty, against the flow's
constraints, with ideal clocks up to placement. A record of each run that
decided something is linked from its row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `first synthesis <2026-12-21_first_synthesis.rst>`__
     - ``0780ea5``
     - bank
     - synthesis
     - 0 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,910 (estimate)
   * - `first placement <2026-12-21_placement.rst>`__
     - ``d25b882``
     - bank
     - detailed placement
     - +64.7
     - 0
     - not run
     - not run
     - not run
     - 2,493
   * - `first placement <2026-12-21_placement.rst>`__
     - ``d25b882``
     - slice
     - detailed placement
     - +25.5
     - 0
     - not run
     - not run
     - not run
     - 1,857
   * - `routing <2026-12-21_route.rst>`__
     - ``a61cce6``
     - bank
     - GDS, views
     - +53.1
     - 0
     - +10.4 (FF)
     - none
     - 0
     - 2,724
   * - `routing <2026-12-21_route.rst>`__
     - ``a61cce6``
     - slice
     - GDS
     - +55.2
     - 0
     - +11.4 (FF)
     - none
     - 0
     - not read
   * - `sign-off <2026-12-21_signoff.rst>`__
     - ``8215602``
     - bank
     - SIGNOFF PASS
     - +68.9
     - 0
     - +9.0 (FF)
     - none
     - 0
     - 2,742
   * - `sign-off <2026-12-21_signoff.rst>`__
     - ``8215602``
     - slice
     - SIGNOFF PASS
     - +29.5
     - 0
     - +5.1 (FF)
     - none
     - 0
     - 1,893
   * - `full run <2026-12-21_full_run.rst>`__
     - ``89e3c5a``
     - bank
     - SIGNOFF PASS
     - +71.3
     - 0
     - +10.7 (FF)
     - none
     - 0
     - 2,776
   * - `full run <2026-12-21_full_run.rst>`__
     - ``89e3c5a``
     - slice
     - SIGNOFF PASS
     - +65.5
     - 0
     - +9.4 (FF)
     - none
     - 0
     - 2,076
   * - `ECO trial <2026-12-21_revision_1.1_eco.rst>`__
     - ``c876e00``
     - slice revision 1.1
     - sign-off, failed equivalence, parasitics, slew
     - +37.7 (flow)
     - 0
     - +9.2 (FF, flow)
     - none
     - 0
     - not recorded
   * - `revision 1.1 run <2026-12-21_revision_1.1_eco.rst>`__
     - ``d1a1d5a``
     - slice revision 1.1
     - SIGNOFF PASS
     - +50.6
     - 0
     - +10.3 (FF)
     - none left, 2 rerouted
     - 0
     - 2,102
   * - `release 1.1 baseline <2026-12-21_release_1.1_baseline.rst>`__
     - ``b5c035c``
     - bank and slice revision 1.1
     - power breakdown and clock trees of the built copy
     - +30.0 (flat, func)
     - 0
     - +7.3 (flat, FF)
     - not run
     - not run
     - not run
   * - `fixed outline <2026-12-21_fixed_outline.rst>`__
     - ``1a76a3d``
     - bank
     - detailed placement
     - +56.7
     - 0
     - not run
     - not run
     - not run
     - 2,501
   * - `fixed outline <2026-12-21_fixed_outline.rst>`__
     - ``1a76a3d``
     - slice
     - detailed placement
     - +26.9
     - 0
     - not run
     - not run
     - not run
     - 2,018
   * - `macro clock gating <2026-12-21_macro_clock_gating.rst>`__
     - ``0954893``
     - bank
     - GDS, views, power and timing checks
     - +51.1
     - 0
     - +12.7 (FF)
     - none
     - 0
     - not recorded
   * - `macro clock gating <2026-12-21_macro_clock_gating.rst>`__
     - ``0954893``
     - slice
     - GDS, power and timing checks
     - +62.3
     - 0
     - +9.1 (FF)
     - none
     - 0
     - not recorded
   * - `spare cells <2026-12-21_spare_cells.rst>`__
     - ``cdfacff``
     - bank
     - GDS, views, sign-off groups
     - +52.7
     - 0
     - +12.3 (FF)
     - none left
     - 0 (router)
     - 2,805
   * - `spare cells <2026-12-21_spare_cells.rst>`__
     - ``cdfacff``
     - slice
     - GDS, views, sign-off groups
     - +49.9
     - 0
     - +11.8 (FF)
     - none left
     - 0 (router)
     - 2,107
   * - `release 2.0 clock trials <2026-12-21_release_2.0_clock_trials.rst>`__
     - working copies
     - slice, trial H3
     - flat timing, flow's extraction
     - +36.8 (flat, func)
     - 0
     - +9.0 (flat, FF)
     - none left
     - 0 (router)
     - not measured
   * - `release 2.0 run <2026-12-21_release_2.0.rst>`__
     - ``09baf2b``
     - bank
     - sign-off, SIGNOFF PASS
     - +53.0
     - 0
     - +10.0
     - none left
     - 0
     - 2,971
   * - `release 2.0 run <2026-12-21_release_2.0.rst>`__
     - ``09baf2b``
     - slice
     - sign-off, SIGNOFF PASS
     - +111.7
     - 0
     - +14.7
     - none left
     - 0
     - 2,126
   * - `revision 2.1 ECO run <2026-12-22_revision_2.1_eco.rst>`__
     - ``aea88cf``
     - slice, revision 2.1
     - sign-off, SIGNOFF PASS
     - +111.7
     - 0
     - +14.7
     - none left
     - 0
     - 2,126
   * - `release 3.0 trial <2026-12-22_release_3.0_trial.rst>`__
     - ``a7ae17c``
     - bank
     - clock tree, then sign-off
     - -8.8 at the tree, +0.6 at sign-off
     - -8.8
     - +0.5 (sign-off)
     - none left
     - 0
     - 2,927
   * - `release 3.0 trial <2026-12-22_release_3.0_trial.rst>`__
     - ``a7ae17c``
     - slice
     - clock tree, then sign-off
     - -177.5 placed, +41.6 at the tree
     - 0 at the tree
     - sign-off passed
     - none left
     - 0
     - 2,191
   * - `release 3.0 run <2026-12-22_release_3.0.rst>`__
     - ``73a9009``
     - bank
     - sign-off, SIGNOFF PASS
     - +44.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.0 run <2026-12-22_release_3.0.rst>`__
     - ``73a9009``
     - slice
     - sign-off, SIGNOFF PASS
     - +24.9
     - 0
     - +16.3
     - none left
     - 0
     - 2,188
   * - `release 3.1 run <2026-12-23_release_3.1.rst>`__, 1.0 GHz
     - ``1b6f9bd``
     - bank
     - sign-off, SIGNOFF PASS
     - +34.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.1 run <2026-12-23_release_3.1.rst>`__, 1.0 GHz
     - ``1b6f9bd``
     - slice
     - sign-off, SIGNOFF PASS
     - +24.9
     - 0
     - +16.3
     - none left
     - 0
     - 2,188
   * - `release 3.1 run <2026-12-23_release_3.1.rst>`__, 850 MHz
     - ``1b6f9bd``
     - bank
     - sign-off, SIGNOFF PASS
     - +122.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.1 run <2026-12-23_release_3.1.rst>`__, 850 MHz
     - ``1b6f9bd``
     - slice
     - sign-off, SIGNOFF PASS
     - +200.9
     - 0
     - +16.3
     - none left
     - 0
     - 2,188
   * - `release 3.2 run <2026-12-23_release_3.2.rst>`__, 1.0 GHz
     - ``7dff57e``
     - bank
     - sign-off, SIGNOFF PASS
     - +37.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.2 run <2026-12-23_release_3.2.rst>`__, 1.0 GHz
     - ``7dff57e``
     - slice
     - sign-off, SIGNOFF PASS
     - +24.9
     - 0
     - +16.3
     - none left
     - 0
     - 2,188
   * - `release 3.2 run <2026-12-23_release_3.2.rst>`__, 850 MHz
     - ``7dff57e``
     - bank
     - sign-off, SIGNOFF PASS
     - +125.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.2 run <2026-12-23_release_3.2.rst>`__, 850 MHz
     - ``7dff57e``
     - slice
     - sign-off, SIGNOFF PASS
     - +200.9
     - 0
     - +16.3
     - none left
     - 0
     - 2,188
   * - `revision 3.3 run <2026-12-23_revision_3.3.rst>`__, 1.0 GHz
     - ``1355a12``
     - bank
     - sign-off, SIGNOFF PASS
     - +37.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `revision 3.3 run <2026-12-23_revision_3.3.rst>`__, 1.0 GHz
     - ``1355a12``
     - slice, ECO
     - sign-off, SIGNOFF PASS
     - +24.7
     - 0
     - +16.3
     - none left
     - 0
     - 2,188
   * - `revision 3.3 run <2026-12-23_revision_3.3.rst>`__, 850 MHz
     - ``1355a12``
     - bank
     - sign-off, SIGNOFF PASS
     - +125.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `revision 3.3 run <2026-12-23_revision_3.3.rst>`__, 850 MHz
     - ``1355a12``
     - slice, ECO
     - sign-off, SIGNOFF PASS
     - +200.7
     - 0
     - +16.3
     - none left
     - 0
     - 2,188
   * - `release 3.4 run <2026-12-23_release_3.4.rst>`__, 1.0 GHz
     - ``33237f2``
     - bank
     - sign-off, SIGNOFF PASS
     - +37.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.4 run <2026-12-23_release_3.4.rst>`__, 1.0 GHz
     - ``33237f2``
     - slice
     - sign-off, SIGNOFF PASS
     - +7.0
     - 0
     - +14.4
     - none left
     - 0
     - 2,197
   * - `release 3.4 run <2026-12-23_release_3.4.rst>`__, 850 MHz
     - ``33237f2``
     - bank
     - sign-off, SIGNOFF PASS
     - +125.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.4 run <2026-12-23_release_3.4.rst>`__, 850 MHz
     - ``33237f2``
     - slice
     - sign-off, SIGNOFF PASS
     - +183.0
     - 0
     - +14.4
     - none left
     - 0
     - 2,197
   * - `release 3.4 alone run <2026-12-24_release_3.4_alone.rst>`__, 1.0 GHz
     - ``cff1117``
     - bank
     - sign-off, SIGNOFF PASS
     - +37.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.4 alone run <2026-12-24_release_3.4_alone.rst>`__, 1.0 GHz
     - ``cff1117``
     - slice
     - sign-off, SIGNOFF PASS
     - +7.0
     - 0
     - +14.4
     - none left
     - 0
     - 2,197
   * - `release 3.4 alone run <2026-12-24_release_3.4_alone.rst>`__, 850 MHz
     - ``cff1117``
     - bank
     - sign-off, SIGNOFF PASS
     - +125.3
     - 0
     - +12.5
     - none left
     - 0
     - 3,027
   * - `release 3.4 alone run <2026-12-24_release_3.4_alone.rst>`__, 850 MHz
     - ``cff1117``
     - slice
     - sign-off, SIGNOFF PASS
     - +183.0
     - 0
     - +14.4
     - none left
     - 0
     - 2,197

The `release 1.0 run <2026-12-21_release_1.0.rst>`__ repeated the full run
from a clean checkout of ``70285c7`` and rebuilt identical layouts with the
same figures, and the `closing run <2026-12-21_closing_run.rst>`__ did the same
from ``7a5b5a4``.

The `closure record <2026-12-21_closure.rst>`__ gives the causes of the flat
timing misses on the layouts of ``8215602``, the fixes in the flow and the
figures before and after. ``runs/signoff.csv`` is written by ``make
record-signoff`` (``scripts/record_signoff.py``) from both levels' sign-off
reports, and the sign-off command's record check holds each later run to it.

The `revision 1.1 ECO run <2026-12-21_revision_1.1_eco.rst>`__ rebuilt release
1.0 from a clean checkout of ``d1a1d5a`` with the release run's checksums, then
built revision 1.1's ECO on the released slice and signed it off. Its record
also gives the trials of the ECO that failed, and why.

The `release 1.1 baseline <2026-12-21_release_1.1_baseline.rst>`__ breaks
release 1.1's sign-off power down at both levels (``make power-breakdown``) and
describes its clock trees (``make clock-report``), on a copy of the build of
``b5c035c``, as the reference for release 2.0.
The `macro clock gating record <2026-12-21_macro_clock_gating.rst>`__ gives
the power of both levels before and after the macro clocks were gated, with
the function checks and the setup slack of the new enables.
The `spare cells run <2026-12-21_spare_cells.rst>`__ built both levels with
the spare cells of release 2.0 and judged them by the sign-off groups that
spare cells can upset, not by a whole sign-off run.
The `release 2.0 clock trials <2026-12-21_release_2.0_clock_trials.rst>`__
decided the designed clock trunks of both levels, with the trunk's delay per
um, at the clock tree stage and through routing in working copies of the flow.
The `release 2.0 run <2026-12-21_release_2.0.rst>`__ built release 2.0 from a
clean clone of ``09baf2b``, signed off both levels, passed every own check and
built the hand-off views, with the same DEF and GDS as the integration run
before it.
The `revision 2.1 ECO run <2026-12-22_revision_2.1_eco.rst>`__ rebuilt release
2.0 from a clean clone of ``aea88cf`` with the release run's checksums and
signed it off, then built revision 2.1's metal-only ECO on the released slice
and signed it off, and built the hand-off views of both.
The `release 3.0 trial <2026-12-22_release_3.0_trial.rst>`__ took both levels
through the clock tree stage at 1.0 ns with no change but the period and the
first derivation of the bank budgets, and read the failing endpoints by path
class. The `release 3.0 run <2026-12-22_release_3.0.rst>`__ gives the runs
that decided the levers, then built release 3.0 from a clean clone of
``73a9009``, signed off both levels, passed every own check and built the
hand-off views.
The `release 3.1 figures record <2026-12-22_release_3.1_figures.rst>`__ found
why flat timing had read the top's clock at 325.6 and 333.0 ps (the flow's
extraction against sign-off's, chosen by file date) and showed flat timing,
the port windows and the clock report repeating at 4 and 8 threads. The
`release 3.1 run <2026-12-23_release_3.1.rst>`__ rebuilt release 3.0's layouts
from a clean clone of ``1b6f9bd``, signed off both levels in both grades,
passed every own check of both grades and built the hand-off of both grades.
The `release 3.2 run <2026-12-23_release_3.2.rst>`__ gives the runs that
decided release 3.2 (the BIST mode change timed with no ECO, the own checks
in the timer that sign-off runs, the budgets set again, the layout tool's
commands in hooks), then rebuilt release 3.0's layouts from a clean clone of
``7dff57e``, signed off both levels in both grades, passed every own check of
both grades and built the hand-off with timing models per mode.
The `revision 3.3 run <2026-12-23_revision_3.3.rst>`__ gives the runs that
decided revision 3.3 (the spare plan redrawn for setup, a spare buffer for
slew, the sign-off record's new figure), then rebuilt release 3.0's layouts
from a clean clone of ``1355a12``, built the metal-only ECO on its slice,
signed off the bank and the ECO in both grades, passed every own check on the
ECO and built revision 3.3's hand-off.
The `release 3.4 run <2026-12-23_release_3.4.rst>`__ gives the runs that
decided release 3.4 (the west pins held to release 3.0's, the layout taken at
sign-off's +7.0 ps), then built the bank and release 3.0's slice to their
checksums and release 3.4's slice anew from the patched copy, from a clean
clone of ``33237f2``, signed off the bank and the slice in both grades,
passed every own check and built release 3.4's hand-off.
The `release 3.4 alone run <2026-12-24_release_3.4_alone.rst>`__ repeated it
from a clean clone of ``cff1117``, which no longer signs off release 3.2's
slice and routes release 3.0's slice only for its DEF, with the same layouts
and sign-off figures. Its record also gives the bank port windows of release
3.4's layout.
