Release 3.0 trial at 1.0 ns
===========================

The trial took both levels from revision 2.1's RTL through synthesis,
placement and the clock tree stage at 1.0 ns, with the bank port budgets of
the first derivation below and no other change to the design or the flow
(specification, Release 3.0, How the period is met). It ran at commit
``a7ae17c`` in the working build, with synthesis on 8 threads, the slice's
layout on 8 and the bank's back end on 6. The thread counts are not the
defaults of ``make signoff``, so its layouts are the trial's own and the
release run does not repeat them. Two flow faults stopped the first attempt
and were mended before the trial's figures were taken (see Flow faults).

First derivation of the bank port budgets
-----------------------------------------

Release 2.0 was rebuilt at ``76dd9cb`` in a separate checkout with the same
routed layouts as its release record (bank DEF ``665d2ba1``, slice DEF
``49287a1a``). ``scripts/port_windows.py`` took the top's share of each bank
port from that build's flat timing at SS in the func and BIST modes, and the
bank's share from ``scripts/bank_port_share.tcl`` on the routed bank. The
copy's measured offset d was replaced by the 10 ps that the clock window
allows.

=========  ===========  ======================  =====  =======================  ===============  ======  ======
Ports      Top's share  Worst top side          Bank   Worst bank side          Window           Width   Budget
=========  ===========  ======================  =====  =======================  ===============  ======  ======
inputs     737.9        NE ``req_data[38]``     282.7  ``req_valid``            737.9 to 682.3   -55.6   710
``rst_n``  415.3        SE ``rst_n``            535.7  ``rst_n``                415.3 to 429.3   +14.0   422
outputs    791.4        SE ``rsp_valid``        219.7  ``binv_data[66]``        791.4 to 745.3   -46.1   768
=========  ===========  ======================  =====  =======================  ===============  ======  ======

The input and output windows are empty at 1.0 ns on release 2.0's layout. The
budget in the middle of an empty window leaves both levels the same miss, 28
and 23 ps, to be won back by the levers.

Synthesis
---------

======  ==========================================  ==========================================
Level   Release 2.0 (1.176 ns, 4 threads)           Trial (1.0 ns, 8 threads)
======  ==========================================  ==========================================
bank    14,028 cells, SLVT 701 (5.0%)               14,303 cells, SLVT 1,179 (8.2%)
slice   7,357 cells, SLVT 34 (0.5%)                 7,414 cells, SLVT 405 (5.5%)
======  ==========================================  ==========================================

Synthesis already mixes the three flavours against the slow corner and keeps
the 60 ps on macro paths, so the period moved cells to LVT and SLVT on its
own. Placement ended at +35.4 ps in the bank and -177.5 ps at the slice, whose
only class below zero was the ``ms_`` ports with ideal clocks.

Path classes
------------

``scripts/path_classes.tcl`` sorted every timed endpoint at SS into the
specification's classes, and ``scripts/path_classes.py`` split each class's
worst path. A miss is a slack below 0, or below 60 ps for the macro paths
(read row, write row, macro clock gates). Cells, wire and fixed items are in
ps and as shares of the path inside the level. Fixed items are the launch arc
(clock-to-output or macro access) and the end's setup; outside is the port
budget. The derate is the 5% on the unshared launch and capture clock paths
less the reconvergence credit, which is 0 with ideal clocks at placement.

Bank, func mode:

===================================  ======  ======  =============  ===========  ============  =======  ======
Class                                Stage   Misses  Worst (ps)     Cells        Wire          Fixed    Derate
===================================  ======  ======  =============  ===========  ============  =======  ======
bank boundary                        place   0       +35.8          160 (73%)    10 (5%)       49       0
                                     tree    1       -8.8           37 (35%)     1 (1%)        70       13.3
lookup: compare, ages, merge         place   0       +49.5          794 (87%)    26 (3%)       96       0
                                     tree    0       +13.5          719 (79%)    32 (4%)       155      18.7
write row into a macro               place   0       +99.0          635 (73%)    124 (14%)     108      0
                                     tree    17      +15.7          777 (82%)    38 (4%)       133      4.8
same-set check and issue             place   0       +108.3         664 (77%)    36 (4%)       157      0
                                     tree    0       +40.6          755 (84%)    38 (4%)       107      3.6
macro clock-gate enable              place   0       +209.5         556 (73%)    73 (10%)      128      0
                                     tree    1       +48.9          570 (74%)    45 (6%)       152      -0.9
read row from a macro                place   0       +495.0         159 (34%)    10 (2%)       301      0
                                     tree    0       +431.8         179 (39%)    13 (3%)       267      20.0
BIST                                 tree    0       +24.5          40 (26%)     1 (1%)        113      18.7
other                                tree    0       +21.8          587 (64%)    225 (24%)     111      2.8
===================================  ======  ======  =============  ===========  ============  =======  ======

Slice, func mode at the clock tree stage (the BIST mode gives the same classes
and figures, but for its own BIST paths):

===================================  ======  =============  ===========  ============  =======  ======
Class                                Misses  Worst (ps)     Cells        Wire          Fixed    Derate
===================================  ======  =============  ===========  ============  =======  ======
hub, other                           0       +41.6          786 (86%)    4 (0%)        125      -9.5
``ms_`` ports                        0       +43.5          160 (74%)    24 (11%)      32       35.5
``hn_`` ports                        0       +46.4          207 (70%)    21 (7%)       69       30.5
bank outputs into the hub            0       +91.3          195 (32%)    69 (11%)      345      22.0
BIST                                 0       +97.8          509 (77%)    71 (11%)      84       22.0
hub into the banks, channel          0       +102.5         222 (34%)    84 (13%)      353      22.1
macro clock-gate enable              0       +104.8         529 (74%)    4 (1%)        186      25.4
write row into a macro               0       +214.8         544 (77%)    8 (1%)        152      30.4
read row from a macro                0       +460.0         178 (40%)    11 (2%)       260      31.1
===================================  ======  =============  ===========  ============  =======  ======

At placement the slice's ``ms_`` ports missed by up to 177.5 ps on 12
endpoints, 63% cells and 27% wire, with ideal clocks and the wire over NW
priced at the platform's average layer. The tree stage's repair then closed
them. The derate on unshared clock paths is largest on the port classes (30
to 36 ps), whose reference register shares only the clock root with the
launch register.

Threshold flavours and area
---------------------------

======  ===================  =================================  =================================
Level   Netlist              Release 2.0 final                  Trial
======  ===================  =================================  =================================
bank    placed                                                  RVT 14,204, LVT 3,130, SLVT 1,681 (8.8%)
bank    routed               RVT 19,693, LVT 1,105, SLVT 187    RVT 15,639, LVT 3,061, SLVT 2,368 (11.2%)
slice   placed                                                  RVT 14,924, LVT 1,499, SLVT 843 (4.9%)
slice   routed               RVT 13,386, LVT 736, SLVT 425      RVT 13,048, LVT 1,349, SLVT 686 (4.5%)
======  ===================  =================================  =================================

The routed bank stands at 55.0% of its core (release 2.0: 55.3%), 1.0 point
or about 163 um2 below the floorplan band's 56%.

The trial carried to sign-off
-----------------------------

The trial's layouts were routed and given the sign-off command and the own
checks, to see what was left before any lever:

* Flat timing passed all 6 sessions: setup +13.1 ps in func at SS, hold +3.6
  ps at FF, copies +0.4 to +1.5 ps from the top at SS and +3.6 to +4.7 ps at
  FF, mean register arrival 328.1 ps. Every port of every copy fit its budget.
* The macro target missed on one pin: tag 1's ``addr_in[1]`` at +59.4 ps in
  every copy, against 60 ps. The read rows kept +453 ps.
* The bank's sign-off failed ``electrical``: ``scan_enable`` met logic with no
  buffer, because setup repair had removed its port buffer. Setup +0.6 ps,
  hold +0.5 ps, power 22.755 mW.
* The slice's sign-off passed every timing, electrical, DRC and LVS check,
  and failed only ``levels`` (the bank's verdict) and ``record``. Power
  100.105 mW.
* Power breakdown (typical corner, workload): the bank's cell leakage is
  0.035 mW, of which SLVT 0.028 mW, LVT 0.004 mW and RVT 0.002 mW.

Second derivation
-----------------

The same derivation on the trial's routed layouts:

=========  ==========  ==========  ===============  ======  ======
Ports      Top's       Bank's      Window           Width   Middle
=========  ==========  ==========  ===============  ======  ======
inputs     643.8       254.1       643.8 to 710.9   +67.1   677
``rst_n``  356.0       456.9       356.0 to 508.1   +152.1  432
outputs    772.1       186.6       772.1 to 778.4   +6.3    775
=========  ==========  ==========  ===============  ======  ======

The worst top side of the outputs is bank SE's ``scan_out[8]``, which the func
mode times to the slice's ``scan_out`` pin at 40% of the period.

A run with these budgets also in the layout's constraints showed that the
top's side follows the room that the bank leaves it: NE's ``req_data[45]``
took 700.6 ps on the top's side against 632.7 ps in the trial, because the
top's repair works to the flat path alone. The layout therefore keeps the
first derivation as its target, and the release budgets are set from the
release layout, which they do not change (specification, Bank port budgets).

Flow faults
-----------

* Synthesis at 1.0 ns left ``scan_bypass[3]`` driving 28 cells. Port buffering
  skips ports under case analysis, and the slice's repair script stopped. Such
  ports now get a buffer by ``insert_buffer``.
* ``test_mode`` reached bank NE 442 ps after the clock, and the bank's own
  ``test_mode`` paths take about 800 ps, so the slice's flow constraints,
  which timed it at the functional clock, missed by 279 ps on a signal that
  sign-off holds constant or times at 10 ns. The slice's flow constraints now
  hold it at 0, as they already held the bypass.
