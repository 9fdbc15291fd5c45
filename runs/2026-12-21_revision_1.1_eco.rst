Revision 1.1 ECO run
====================

Revision 1.1 adds the STALL_COUNT register and the ID 0x5346_0101 to release
1.0's routed slice by a functional ECO (specification, Revision 1.1). This
record gives the run that signed it off, the ECO's additions and their place,
the figures before and after, and the trials that led to the final script.

The run
-------

``make signoff`` and then ``make handoff`` ran from a clean clone of commit
``d1a1d5a`` into an empty build folder with the default settings and an empty
home folder, starting at 21:32. ``make signoff`` took 44 minutes and
``make handoff`` 2 minutes.

Release 1.0 rebuilt the same DEF and GDS at both levels as the release run,
byte for byte, and the ECO's layout is the one that the trials below ended
with:

===============================  ================================
File                             MD5
===============================  ================================
``snoop_bank/final.def``         ``efa08f9e19ad22d4d7fb18afa2061fb9``
``snoop_bank/final.gds``         ``d7c35dabe4f3cb1857699193f80c5207``
``snoop_slice/final.def``        ``9cdc833dfb1fae30b4e61213110edf5c``
``snoop_slice/final.gds``        ``4d8674aac8cefb2718899a62f3abbeaa``
``snoop_slice_eco1/final.def``   ``2a06778f8faf5f3f477fb2a63a98c65e``
``snoop_slice_eco1/final.gds``   ``0b108f2efa29d926bd3979002780c3a7``
===============================  ================================

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
bank sign-off                          SIGNOFF PASS, setup +71.3 ps, hold +10.7 ps
slice sign-off, release 1.0            SIGNOFF PASS, setup +65.5 ps, hold +9.4 ps
own checks, release 1.0                four-state, flat timing 6 of 6, scan shift, target checks 4 of 4
slice sign-off, revision 1.1           SIGNOFF PASS, setup +50.6 ps, hold +10.3 ps
flat timing, revision 1.1              6 sessions passed, setup +30.0 ps, hold +7.3 ps
four-state simulation, patched RTL     PASS
scan shift, revision 1.1               PASS, 17 chains in 5 bypass settings, longest 948 flops
target checks, revision 1.1            4 passed
proof ``stall_counter``                passes
bench BIST run, revision 1.1           20,758 cycles, status read over APB
hand-off self-check                    9 of 9 at each of the three folders
=====================================  ==============================================

.. image:: img/snoop_slice_eco1_final.png
   :width: 480

The picture (``make eco1-picture``, layout of this run) shows the whole slice
after the ECO, which looks as release 1.0's does: the new cells take 0.05% of
the die.

The last lines of the run::

    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS snoop_slice_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    flat-timing: 6 sessions passed, 0 failed
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 948 flops
    check-targets: 4 passed, 0 failed
    eco1-proofs: stall_counter passes
    handoff: build/handoff/snoop_bank build/handoff/snoop_slice build/handoff/snoop_slice_rev1.1

What the ECO added
------------------

The patch (``make eco1-patch``) found 72 registers whose next state changes:
the 32 bits of the APB read data, the APB slave's ready, error, select, write,
start and waiting registers, and the 32 bits of the main-clock registers'
response data. It copies their new input cones from the patched synthesis
where no net of the released layout has the same function, and adds the 33
new registers. The ECO stage then removed the 184 cells that lost their last
load, most of them the old read mux and APB decode.

================================  =====  ==========  =======  ==========
Cells                             Added  Area (um2)  Removed  Area (um2)
================================  =====  ==========  =======  ==========
scan flops, new registers            33       12.03        0        0.00
OA332, OA331, OA222, OA211, OA21    101       15.10       57        9.27
AO32, AO332, AO331, AO221, AO21      56        6.60       56        7.21
INV                                  62        2.77       30        1.33
NAND2, NOR2, AND2, AND3              39        3.40       20        1.75
OR2, OR3, OR4, OR5                   30        2.85        0        0.00
OAI21, OAI22, AOI211, XOR2           21        2.81       10        1.17
BUF, fanout and hold buffers         20        2.25       11        1.02
total                               362       47.84      184       21.74
================================  =====  ==========  =======  ==========

Of the added cells 305 are RVT, 45 LVT and 12 SLVT. The LVT and SLVT cells
come from the patched synthesis and from sizing for setup. The logic area grows by 26.1 um2, from 2,076.1 to 2,102.2 um2.

.. image:: img/snoop_slice_eco1_hub.png
   :width: 640

The picture (``make eco1-picture``, layout of this run) frames the added cells,
marked in green, within 20.6 to 102.0 um in x and 86.7 to 122.0 um in y. Most
stand by the main-clock registers and the ingress, between 75 and 100 um in x.
The stall flop stands 1.8 um from the ingress's ready register, on its clock
leaf. Two gates of the APB address decode stand to the west near the APB
input buffers, which feed them. The new flops hang on seven ungated ``clk``
leaves, 1 to 8 on each, and join chain 2 after ``u_registers.request_count[4]``.
The window freed 1,215 fill cells, 689 of them decap cells, within 2.5 um of
the targets, and the legalizer moved new cells up to 6.6 um from their
targets where the window was full. The first incremental global route of the
739 touched nets left an overflow of 2, which the router cleared by rerouting
them with their neighbours, and detailed routing ended with no violation.

Before and after
----------------

Release 1.0 is the release run of ``70285c7``, whose figures this run's
rebuild repeated. Revision 1.1 is this run's sign-off of ``snoop_slice_eco1``.

=============================================  ===============  ===============
Figure                                         Release 1.0      Revision 1.1
=============================================  ===============  ===============
setup, func and bist, SS                       +65.5 ps         +50.6 ps
setup, func and bist, FF                       +225.9 ps        +225.9 ps
setup, shift, SS                               +1,202.7 ps      +1,202.7 ps
setup, shift, FF                               +1,535.7 ps      +1,535.7 ps
hold, func and bist, SS                        +51.3 ps         +52.6 ps
hold, shift, SS                                +47.3 ps         +47.3 ps
hold, every mode, FF                           +9.4 ps          +10.3 ps
flat timing, setup at SS                       +29.3 ps         +30.0 ps
flat timing, hold at FF                        +6.2 ps          +7.3 ps
cells added, removed, moved, resized           none             362, 184, 0, 0
nets rerouted                                  none             978
logic cells, registers                         7,236, 2,570     7,395, 2,603
logic cell area                                2,076.1 um2      2,102.2 um2
decap cells                                    58,014           57,325
wire length                                    277,460 um       281,590 um
DRC violations, router violations              0, 0             0, 0
static IR drop, VSS (estimate)                 0.98%            0.98%
power on the workload (estimate)               127.29 mW        127.33 mW
clock skew, port register skew                 10.9 ps, 6.0 ps  14.1 ps, 8.9 ps
=============================================  ===============  ===============

The worst setup path at SS is now the counter's carry, from the stall flop to
``stall_count[30]``, a ripple chain of 18 gates that the patched synthesis
built and that the ECO sized up on 12 cells. The worst hold slack at FF rises
by 0.9 ps, on a path that the ECO did not touch. The new flops load seven
clock leaves, which moves clock arrivals by about as much, but this was not
traced further.

Sign-off report
---------------

Lines of the sign-off report of ``snoop_slice_eco1`` (``build/signoff/snoop_slice_eco1``),
shortened to the items named::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 184 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  equiv        registers: 2603 of 2603 registers' next states proved equal to the synthesised netlist
    PASS  slack        setup/func/SS: 0.050612 ns (at least 0), u_registers.stalled$_SDFF_PP0_/QN to u_registers.stall_count[30]$_SDFFE_PP0P_/D
    PASS  clocks       port_skew/func/SS/clk: 0.0062886 ns (at most 0.0588), u_ingress.held_valid$_SDFF_PP0_/CLK at 0.4616, mean 0.4554; 0 of 334 port registers over
    PASS  goals        cells_added: 362 (at most 400)
                       cells_removed: 184 (at most 205)
                       nets_rerouted: 978 (at most 1080)
    PASS  ir           drop/VSS: 0.98329 % (at most 2), 6.88 mV at u_bank_se (289.584, 45.387)
    PASS  mutants      all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    figures: cells_added=362 cells_removed=184 cells_resized=0 cells_moved=0 nets_rerouted=978

Trials
------

Two trial builds of the ECO failed before the script of this run. The first
was signed off from commit ``c876e00``. That sign-off run also read part of a
layout that was rebuilt while it ran, with a narrower fill window, and its
bench ran the release bench on the patched RTL, so only the failures below
are taken from it.

* The first patch simulated the netlists on 65,536 uniform patterns. Sign-off
  found 25 registers whose next state differed from the patched synthesis:
  the carry into bits 15 to 31 of the counter, which takes a 1 on one pattern
  in 2^15 or fewer, had matched a net that never left 0, and 8 bits of the APB
  read data whose change needs word 10 on the address had matched their old
  cones. The gate-level simulation read CONFIG wrong on the same netlist. The
  patterns now come in groups with a 1 at 3% to 97%, and a net that stays
  constant without a tie is never reused. The patch grew from 276 to 309
  gates and 66 to 72 changed registers, and equivalence passed.
* The same run failed the parasitics check on 78 nets: the new flops had been
  created with bare brackets in their names, where the database escapes them,
  so the netlist and the extracted parasitics named their pins differently.
  They are now created with escaped names.
* The same run failed the slew check on 28 pins of new nets at SS, with edges
  up to 346.5 ps against 320 ps, although the stage already buffered new nets
  of more than 8 loads. It now also sizes up a new driver whose loads see an
  edge slower than 200 ps on global routes. In this run no driver needed it,
  and the check passed.
* In the second trial, with the wider patch, the stage's setup repair chose the first path that the
  timer returned for each endpoint, which was a path of another group, and
  left the counter's carry at -115.5 ps after routing. It now takes the worst
  path over every group, and the carry closed at +50.6 ps at sign-off.

A run of the own checks on the ECO also failed once in the build: the first
``own-checks-eco1`` pointed the RTL list at the patched copy for the four-state
simulation, which the release's synthesis also reads, so make resynthesized the
release slice from the patched RTL and began to place it again. It was stopped
at the clock tree, before the routed release database was touched, and the
release slice was rebuilt to the same routed DEF (``9cdc833d``). The own
checks now name the patched RTL for the four-state simulation alone.

Open
----

* The patch replaces the old cones of the 72 changed registers instead of
  adding a mux input, so the ECO adds 309 gates and removes 184 where a hand
  patch would add a few dozen.
* The bench's ``stall_wrap`` test forces the counter, which the sign-off
  command's bench may not do, so it runs only by hand. The proof
  ``stall_counter`` covers the wrap, on the RTL.
* The worst setup path at SS is the new counter's carry at +50.6 ps, against
  +65.5 ps in release 1.0.
* The lock check is not applicable in a clone. ``make ci`` was not part of
  this run; it passed from a clean clone of ``d1a1d5a`` in 7 minutes.
