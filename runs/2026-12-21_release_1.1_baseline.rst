Release 1.1 baseline: power and clock trees
===========================================

Release 1.1 is the bank of release 1.0 and the slice of the revision 1.1 ECO,
both built at commit ``b5c035c``. This record breaks its sign-off power on the
workload down at each level and describes its clock trees, so that release
2.0 can choose its power levers and be measured against the same figures. No
RTL or flow was changed and no layout was rebuilt.

The run
-------

Both new targets read a copy of the release 1.1 build, with the sign-off run
folders of ``snoop_bank`` and ``snoop_slice_eco1``. The flat timing of the
functional mode was rerun on the same copy. All ran at commit ``85580f9``::

    B=path/to/a/copy/of/the/b5c035c/build
    make power-breakdown power-breakdown-selftest PNR_THREADS=4 POWER_BUILD=$B POWER_SLICE_NAME=snoop_slice_eco1
    make clock-report PNR_THREADS=4 POWER_BUILD=$B POWER_SLICE_NAME=snoop_slice_eco1
    make flat-timing FLAT_MODES=func PNR_THREADS=4 BANK_DIR=$B/snoop_bank SLICE_DIR=$B/snoop_slice_eco1 \
      SIGNOFF_OUT=$B/signoff SLICE_SIGNOFF_NAME=snoop_slice_eco1 TARGETS_DIR=build/targets_baseline

Every target passed. The breakdown ends with::

    power-breakdown snoop_bank: every instance agrees with the sign-off power table, in all 14.3183 mW against 14.3183 mW
    power-breakdown snoop_bank: the 292 clock network cells are the sign-off run's clock group
    PASS snoop_bank/sum: sum 27.518 mW against power_mw 27.518 mW, -0.000%, tolerance 0.5%
    power-breakdown snoop_slice: every instance agrees with the sign-off power table, in all 12.2585 mW against 12.2585 mW
    power-breakdown snoop_slice: the 465 clock network cells are the sign-off run's clock group
    PASS snoop_slice/sum: sum 127.332 mW against power_mw 127.332 mW, -0.000%, tolerance 0.5%
    power-breakdown-selftest: PASS, the breakdown failed on both bad inputs

How the power is split
----------------------

The split session reads the libraries, the typical parasitics, the port loads
and the workload activity that the sign-off power script read, and computes
every instance's power again. Each instance must agree with the sign-off power
table within 1%, and the clock network, traced from the clock ports up to the
register and macro clock pins, must be exactly the sign-off run's clock group.
The session then sets the activity of every register and macro pin to zero,
except the clock pins, and keeps each pin's duty, so that state-dependent
clock pin power is unchanged. What a register or macro then draws is the
internal power of its clock pins. Its other power is the rest of its internal
and switching power. The same pass checks that no other instance changes and
that no stopped register keeps any switching power.

Each line is in mW and in percent of the sign-off command's ``power_mw``. The
clock tree line holds the internal power of the tree's buffers and gates and
the switching power of every clock net, the register clock pins' load
included, because a net's switching power is counted at its driver. The
stated estimates are those of the level's limits (3.0 mW a ``fakeram_256x128``,
1.2 a ``fakeram7_256x32``, 2.5 a ``fakeregfile_128x64``), and each bank counts
at the slice with its own run's ``power_mw``. The sum must match ``power_mw``
within 0.5%, or the target fails.

Breakdown
---------

=====================================  ============  ========  =============  ========
Line                                   Bank (mW)     Bank %    Slice (mW)     Slice %
=====================================  ============  ========  =============  ========
clock tree buffers and clock gates     0.601         2.18      0.949          0.75
register clock pins                    0.693         2.52      0.931          0.73
registers, other power                 0.106         0.38      0.146          0.11
combinational logic                    0.763         2.77      0.787          0.62
macros, stated estimates               13.200        47.97     115.073        90.37
macros, Liberty, clock pins            11.437        41.56     9.150          7.19
macros, Liberty, other pins            0.059         0.21      0.009          0.01
leakage, cells                         0.015         0.05      0.029          0.02
leakage, macros                        0.645         2.34      0.258          0.20
sum                                    27.518        100.00    127.332        100.00
sign-off ``power_mw``                  27.518                  127.332
=====================================  ============  ========  =============  ========

The slice's stated estimates are the four banks (110.073 mW) and the two
queue macros (5.0 mW). The slice session also gives the banks 0.008 mW of
switching on the top nets that they drive, which the sign-off run does not
count, so the breakdown leaves it out as the sign-off does.

The first look at the macros holds. Each fakeram's Liberty internal power is
2.296 mW, of which 2.287 mW is its ``clk`` pin (1.345 pJ at each of
1.70 x 10^9 edges a second), and each fakeregfile's is 4.577 mW, of which 4.575
mW is its two clock pins. These models charge the clock energy at every edge,
whether the macro is enabled or not. The macro figures rest on these
typical-only abstract models and are estimates.

Where a reduction can act
-------------------------

The goal counts ``power_mw`` less the stated macro power, which is 14.318 mW at
the bank and 69.535 mW for the slice with its four banks (57.8 mW of stated
power). A 10% cut is 1.43 mW at the bank and 6.95 mW for the slice. Over both
levels (four times the bank, plus the top) the reducible power is:

=====================================  ==========  ==========  ==========  ======
Line                                   4 banks     Top         Slice       Share
=====================================  ==========  ==========  ==========  ======
macros, Liberty, clock pins            45.748      9.150       54.898      79.0%
combinational logic                    3.052       0.787       3.839       5.5%
register clock pins                    2.772       0.931       3.703       5.3%
clock tree buffers and clock gates     2.404       0.949       3.353       4.8%
leakage, macros                        2.580       0.258       2.838       4.1%
registers, other power                 0.424       0.146       0.570       0.8%
macros, Liberty, other pins            0.236       0.009       0.245       0.4%
leakage, cells                         0.060       0.029       0.089       0.1%
=====================================  ==========  ==========  ==========  ======

The lines that a change can act on are these:

* The macros' clock pins are four fifths of it. A bank macro's ``ce_in`` is high
  for 42.7% of the workload's time, and a queue macro's ``ren_in`` and
  ``wen_in`` for 6.5%, so a clock gate ahead of each macro that opens only in
  the cycles of an access would save about 57% of the bank's 11.44 mW and about
  93% of the top's 9.15 mW. It is the only lever that reaches the goal by
  itself. It adds a gate to each macro's clock path, which changes the macros'
  clock arrival and hold, and it must keep the BIST run and the scan capture
  of the macro outputs.
* The clock trees and the register clock pins are 1.29 mW a bank and 1.88 mW
  at the top. A shorter tree with fewer buffers (below) reduces the first
  line. Clock gating of register groups that hold in most cycles reduces both,
  since a gated register's clock pin then toggles less. Even the whole of both
  lines is less than the bank's 1.43 mW goal.
* Combinational logic (0.76 mW a bank) can shrink by smaller cells where the
  routed design has slack, and by gated registers whose outputs then toggle
  less.
* Cell leakage is 0.089 mW over both levels, too little for a threshold change
  to matter at the typical corner. The macros' leakage is fixed by their
  models.

Clock trees
-----------

The tables give the routed layouts' trees, found from the clock ports of the
functional constraints. Depth is the count of tree cells between the clock
port and a clock pin. An arrival is the midpoint of the early and the late
arrival with the sign-off parasitics, as flat timing takes it, which removes
the constraints' 5% derate.

=========================  ==========  ===========
Tree cell                  Bank        Top
=========================  ==========  ===========
``BUFx16f_ASAP7_75t_L``    34          32 (+2 APB)
``BUFx12f_ASAP7_75t_L``    30          29
``BUFx8_ASAP7_75t_L``      0           139 (+10 APB)
``BUFx6f_ASAP7_75t_L``     94          16
``BUFx4f_ASAP7_75t_L``     101         205
``ICGx1_ASAP7_75t_R``      33          32
total                      292         465
clock nets                 293         467
routed clock wire          10,032 um   7,088 um
=========================  ==========  ===========

The top's APB clock ``apb_pclk`` has 12 of the top's tree cells. Everything
else is on ``clk``.

======================================  ==========  =====  =========================  =========================
Clock pins on ``clk``                   Pins        Depth  SS mean, min, max, std     FF mean, min, max, std
======================================  ==========  =====  =========================  =========================
bank registers                          3,042       5-7    190.3, 181.3, 201.1, 4.1   109.3, 102.8, 118.1, 2.9
bank ``fakeram_256x128`` clock pins     4           6-7    190.3, 186.7, 193.5, 3.1   113.2, 110.4, 115.8, 2.4
bank ``fakeram7_256x32`` clock pin      1           6      194.8                      112.7
top registers                           2,518       13-14  455.3, 450.4, 464.0, 2.3   276.3, 271.2, 284.9, 3.1
top ``fakeregfile_128x64`` clock pins   4           13     454.1, 453.8, 454.4, 0.2   277.9, 277.0, 278.9, 0.8
bank clock pins at the top              4           7      274.0, 270.4, 278.7, 3.7   169.2, 164.3, 173.7, 4.4  
======================================  ==========  =====  =========================  =========================

All times are in ps. At SS the bank clock pins are reached at 270.4 ps (NE
and SE), 276.7 ps (NW) and 278.7 ps (SW). The bank's own mean register arrival of 190.3 ps at SS
and 109.3 ps at FF equals its sign-off figure (190.4 and 109.3 ps). Each bank
pin sees seven tree cells of the top, and the bank adds five to seven of its
own, so a bank register is 12 to 14 cells from the slice's ``clk`` port, as
the top's registers are. The late arrival at the bank pins' first cells,
which ``make clock-branches`` measures, is 288.1 to 296.8 ps at SS.

Flat timing of both levels gives the slice's figures (``func_SS.log`` and
``func_FF.log``, the same lines as the revision 1.1 run's own checks):

=======================  ===========  ==================  ===========  ==================
Registers                SS mean      SS gap to the top   FF mean      FF gap to the top
=======================  ===========  ==================  ===========  ==================
top                      455.3                            276.3
``u_bank_nw``            456.2        +0.9                277.8        +1.5
``u_bank_ne``            448.8        -6.5                268.4        -7.9
``u_bank_sw``            458.2        +2.9                278.1        +1.8
``u_bank_se``            449.8        -5.5                269.7        -6.6
all 14,686               453.6                            274.0
=======================  ===========  ==================  ===========  ==================

The top's mean of 455.3 ps at SS is the figure that the 390 ps target of
release 2.0 is set against.

Not measured
------------

* Power at SS or FF. The figures are the sign-off command's, at the typical
  corner.
* Glitch power, which the sign-off power analysis does not count.
* The saving of any lever above. Each share is the upper bound that the
  activity and the models give, and the clock gate savings assume that a
  gated macro draws no clock power in a closed cycle.
* Flat timing in the BIST and shift modes on the copy. Only the functional
  mode was rerun, and it passed at both corners (setup +30.0 ps at SS, hold
  +7.3 ps at FF).
* The ``report.json`` of the copied ECO run has the verdict FAIL, from its
  record check alone (``runs/signoff.csv`` has no row for
  ``snoop_slice_eco1``). Every other check of that run passes.
