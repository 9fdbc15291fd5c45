Release 2.0 run
===============

Release 2.0 is the low-power base: revision 1.1's function in the RTL, the
macro clock gates, the fixed outline, designed clock trunks at both levels and
spare cells (specification, Clock tree, Spare cells and Power on the
workload). The integration run built both levels from the RTL in the working
build of commit ``c6b6133`` and ran both sign-offs and the own checks. The
release run then repeated ``make signoff`` and ``make handoff`` from a clean
clone of commit ``09baf2b``, whose flow, RTL and constraints are the same. It
rebuilt the integration run's DEF and GDS byte for byte at both levels, gave
``SIGNOFF PASS`` at both, passed every own check and wrote the hand-off views
of both levels. ``make signoff`` took 29 minutes and ``make handoff`` 1
minute.

Result
------

The release run ended::

    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat-timing: 6 sessions passed, 0 failed
    four-state: PASS, no control output unknown after reset
    check-targets: 4 passed, 0 failed
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 926 flops
    handoff-check: snoop_bank, 9 passed, 0 failed
    handoff-check: snoop_slice, 9 passed, 0 failed

Its checksums, the same in both runs:

======  ============  ============
Level   DEF (md5)     GDS (md5)
======  ============  ============
bank    ``665d2ba1``  ``804ed1a4``
slice   ``49287a1a``  ``f8d69e58``
======  ============  ============

The lock check is not applicable in a clone, which holds no locked limits
beside it. In the integration run both levels passed every check of the sign-off command but two in the
integration run: ``record``, because the figures moved from release 1.1's, and
at the slice ``levels``, because the bank's report failed on its record. The
figures were then written to ``runs/signoff.csv`` (``make record-signoff``).
Every own check passed but flat timing in the BIST mode at SS::

    FAIL hold/bist/SS: WNS -243.7 ps, TNS -29758.7 ps, 188 endpoints below +0.0 ps
    FAIL setup/bist/SS: WNS -185.6 ps, TNS -8057.6 ps, 176 endpoints below +0.0 ps
    FAIL budget/u_bank_se: ... output,max 1067.9 ps at scan_out[4] (budget 880); ... 15 misses

Every failing path counted from an ideal clock: ``clock network delay
(propagated) 0.0`` on the input side of ``hn_req_data[34]``. Flat timing read
the slice's constraints, which pick their port delays' reference register
nearest the registers' mean arrival, before the bank's own constraints of the
mode. In the BIST mode the bank's case analysis then stopped the clock of the
register that had been picked. Flat timing now reads the bank's constraints
and holds every copy's inner pins first (commit ``f757926``), and the BIST mode
passes at both corners with the same figures as the functional mode. The
self-test of flat timing still fails on each of its planted faults, the new
insertion limit among them.

Before and after
----------------

Release 1.1 is the bank of release 1.0 and the slice of the revision 1.1 ECO
(run record Release 1.1 baseline). Insertion is the mean clock arrival at the
registers after the level's ``clk`` pin, midway between early and late, with
the sign-off parasitics. Timing is sign-off's, worst over the three modes
unless a mode is named.

==========================================  ===================  ===================
Figure                                      Release 1.1          Release 2.0
==========================================  ===================  ===================
slice, top's registers, SS / FF             455.3 / 276.3 ps     335.8 / 215.7 ps
slice, bank copies in flat timing, SS       448.8 to 458.2 ps    335.3 to 341.9 ps
copies against the top, SS                  -6.5 to +2.9 ps      -0.4 to +6.1 ps
copies against the top, FF                  not rerun            +4.0 to +7.0 ps
slice, bank clock pins, SS / FF             270.4-278.7 /        153.9-159.0 /
                                            164.3-173.7 ps       108.1-110.7 ps
bank, own registers at sign-off, SS / FF    190.3 / 109.3 ps     187.3 / 112.7 ps
bank views' mean register latency, SS / FF  176.2 / 103.1 ps     165.5 / 99.8 ps
bank power                                  27.518 mW            20.999 mW
slice power                                 127.332 mW           92.460 mW
bank clock tree cells                       292                  288
top clock tree cells (both clocks)          477                  271
bank clock wire                             10,032 um            11,404 um
top clock wire                              7,088 um             7,618 um
bank setup, func SS                         +71.3 ps             +53.0 ps
bank setup, bist SS                         +74.2 ps             +55.4 ps
bank hold, FF (every mode)                  +10.7 ps             +10.0 ps
bank hold, SS (every mode)                  +31.7 ps             +29.0 ps
slice setup, func and bist SS               +50.6 ps             +111.7 ps
slice hold, FF (every mode)                 +10.3 ps             +19.3 ps
slice hold, SS (every mode)                 +47.3 ps             +50.4 ps
flat timing, setup at SS (func, bist)       +30.0 ps             +49.5 ps
flat timing, hold at FF (every mode)        +7.3 ps              +6.6 ps
bank cell area                              2,776.0 um2          2,971.3 um2
slice cell area                             2,102.2 um2          2,126.4 um2
bank utilization, routed, without fill      54.1%                55.3%
bank wire length                            179,431 um           182,220 um
slice wire length                           281,590 um           279,214 um
static IR drop, bank / top                  0.37% / 0.98%        0.30% / 0.75%
==========================================  ===================  ===================

The shift mode's setup slack is 4.43 ns in the bank and 4.90 ns at the slice.
Release 1.1's flat timing figures are those of its ECO record, and its copies'
arrivals those of the baseline record's flat timing in the functional mode.

Power by line
~~~~~~~~~~~~~

``make power-breakdown`` on the integration run, in mW at the typical corner.
The slice's stated line holds the four banks at their own 20.999 mW each and
the two queue macros at 2.5 mW.

===================================  ===========  ===========  ===========  ===========
Line                                 Bank 1.1     Bank 2.0     Slice 1.1    Slice 2.0
===================================  ===========  ===========  ===========  ===========
clock tree buffers and clock gates   0.601        0.572        0.949        0.752
register clock pins                  0.693        0.715        0.931        0.941
registers, other power               0.106        0.106        0.146        0.142
combinational logic                  0.763        0.813        0.787        0.758
macros, stated estimates             13.200       13.200       115.073      88.995
macros, Liberty, clock pins          11.437       4.885        9.150        0.591
macros, Liberty, other pins          0.059        0.056        0.009        0.006
leakage, cells and macros            0.660        0.652        0.287        0.274
``power_mw``                         27.518       20.999       127.332      92.460
===================================  ===========  ===========  ===========  ===========

Less the stated estimates, the bank falls from 14.32 to 7.80 mW (46%) and the
slice from 69.53 to 34.66 mW (50%), against the goals of 10%. The breakdown
leaves out 0.014 mW of the slice's Liberty power at the banks' pins.

Clock tree cells
~~~~~~~~~~~~~~~~

``make clock-report`` on the integration run. The top's count includes the
trunk's buffers, the hub's one delay buffer (SLVT) and ``apb_pclk``'s 10.

========================  ========  ========  ========  ========
Cell                      Bank 1.1  Bank 2.0  Top 1.1   Top 2.0
========================  ========  ========  ========  ========
BUFx24                    0         1         0         0
BUFx16f                   34        48        34        48
BUFx12f                   30        41        29        81
BUFx10                    0         0         0         2
BUFx8                     0         0         149       0
BUFx6f                    94        145       16        100
BUFx4f                    101       15        205       4
ICGx1                     33        38        32        36
========================  ========  ========  ========  ========

The bank adds the five macro gates, the top the four queue macro gates. The
top's registers spread wider than release 1.1's around their mean (standard
deviation 21.7 ps at SS, against 2.3 ps), because the registers behind the
hub's clock gates are clocked after the free ones (2 of the 3 delay buffers of
the free registers' feed came out in the correction on the global routes) and
the trunk balances the hub's mean, not each register.

Own checks
----------

The release run's own checks, with the macro slack and SLVT share from the
target checks:

=====================================  =======================================================
Check                                  Result
=====================================  =======================================================
flat timing                            6 of 6 sessions, after the fix above, every bank port
                                       of every copy within its budget, every copy within
                                       10 ps of the top and under 390 ps at SS
four-state simulation                  PASS, no control output unknown after reset
scan shift simulation                  PASS, 17 chains in 5 bypass settings, longest 926 flops
target checks                          4 of 4: macro paths at least +90.7 ps at SS (limit 60),
                                       SLVT 0.9% of the bank's cells and 2.9% of the top's,
                                       bank utilization 55.3%, longest chain 926 flops
hand-off                               9 of 9 constraint files timed alone at each level,
                                       spare cells listed in each manifest
=====================================  =======================================================

.. image:: img/snoop_slice_release_2.0.png
   :width: 480

.. image:: img/snoop_bank_release_2.0.png
   :width: 480

The pictures show the release run's routed slice and bank.

What failed or went unchecked
-----------------------------

* The flat timing miss in the BIST mode above, a fault of the flat timing
  script, fixed before the release run.
* The clock tree stage reports the hub's and the copies' means and the macros'
  clock pins on its own estimates, and does not hold them to a limit. Those
  estimates read the copies 9 to 10 ps before the hub at SS in this run, and
  the routed layout within 7 ps the other way, so a limit there would stop
  good layouts. The limits are held on the routed layout by flat timing and by
  the sign-off clocks check.
* The top's register spread above, which no limit judges.
