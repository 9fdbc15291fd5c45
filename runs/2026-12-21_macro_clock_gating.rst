Macro clock gating
==================

Release 1.1's power on the workload, from the sign-off command's power check
at TT, showed every macro charged its full clock-pin energy in every cycle,
because the macro clocks ran free. A bank macro took 2.30 mW of Liberty power,
all of it on ``clk`` (1.345 pJ on each edge in the 256x128 view), so the five
macros took 11.5 mW of the bank's 27.52 mW. Each queue macro took 4.6 mW on
``rclk`` and ``wclk``. The stated macro estimates (3.0, 1.2 and 2.5 mW a
macro) are added on top and do not change.

Commit ``0954893`` gates each macro clock in its memory wrapper with the enable
that reaches the macro pin, after the BIST multiplexers (specification, Clocks,
resets and modes). A bank macro is gated by its chip enable, and a queue macro's
``rclk`` and ``wclk`` by the read and the write enable. The gates take
``scan_enable`` as their test enable, as every other gate does. The ports, the
lookup latency, BIST and the scan chains are unchanged.

Simulation models
-----------------

With its chip enable at 0 the SRAM model neither writes nor changes
``rd_out``, so a skipped edge gives the same behavior as an idle one. An
unknown enable still corrupts the array: the gate's latch passes the unknown
to the gated clock, and the model then runs its edge with an unknown
``ce_in``, as it did before.

The register file model drives its read data unknown after an edge without a
read. With ``rclk`` gated that edge no longer comes, and the read data holds.
The slice uses queue read data only in the cycle after a read (the
back-invalidate output register and the BIST compare), so no test can see the
difference. Note that the model therefore no longer catches logic that relies
on held read data.

Function checks
---------------

"Before" is commit ``668e2db``, run on a copy of that commit.

===============================  ==============================  ==============================
Check                            Before                          After
===============================  ==============================  ==============================
slice bench                      16 of 16 runs pass              16 of 16 runs pass
slice coverage, lines, branches  99.71%, 98.92%                  99.71%, 98.92%
slice mutants, all, control      96.67%, 100%                    96.67%, 100%
bank bench                       15 of 15 runs pass              15 of 15 runs pass
bank coverage, lines, branches   100%, 98.65%                    100%, 98.65%
bank mutants, all, control       96.67%, 90.0%                   96.67%, 90.0%
``make proofs``                  6 of 6 pass                     6 of 6 pass
``make four-state``              PASS                            PASS
``make four-state-selftest``     PASS                            PASS
``make equivalence-bank``        not run                         equivalent, synthesis and placement
``make scan-shift``              not run                         PASS, 17 chains, longest 922 flops
CI early runs, bank and slice    not run                         PASS
===============================  ==============================  ==============================

The bench runs are the sign-off command's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` groups, as CI runs them. They include the
reset-alone, mid-traffic and access-after-reset tests. The workload gives
0.722 requests per cycle and the lookup 5 cycles on both sides.

Power
-----

Both levels were built to GDS with ``PNR_THREADS=4``, and the bank's views
were written. The figures are ``power_mw`` of the sign-off command's power
check on the workload at TT. The slice run was pointed at the bank's run of
the same layout, so it counts each bank copy with 20.90 mW.

=================================  ===========  ==========  ==========
Figure                             Release 1.1  Gated       Goal
=================================  ===========  ==========  ==========
bank ``power_mw``                  27.52 mW     20.90 mW    26.0 mW
bank macros, Liberty and estimate  25.34 mW     18.79 mW
bank macro clock power, each       2.30 mW      0.99 mW
bank clock network                 0.60 mW      0.52 mW
slice ``power_mw``                 127.33 mW    92.07 mW    120.3 mW
slice top alone                    17.26 mW     8.46 mW
queue macro clock power, each      4.58 mW      0.30 mW
=================================  ===========  ==========  ==========

A bank macro's clock power falls to 43% of its free-running figure, the share
of the workload's cycles that access the bank, and a queue macro's to 6.5%.
The gates take at most 1.3 uW each. Both goals are met with margin, so no
further lever was tried.

Timing of the enables
---------------------

The gate is clocked about 65 ps before its macro, because the tree builder puts
a buffer between the gate and the macro pin, and the enable must set up at the
gate. Setup slack at SS of the enables, from the flow's constraints at the
clock tree stage and from the sign-off command's ``slack`` check (func mode):

==================================  ===============  ===============  ===============
Endpoint                            Clock tree       Sign-off         Release, sign-off
==================================  ===============  ===============  ===============
bank gate enables (five)            +126.9 ps        +170.1 ps        none
bank macro ``ce_in`` (five)         +122.7 ps        +163.4 ps        +175.1 ps
queue gate enables (four)           +365.4 ps        +428.8 ps        none
queue macro ``ren_in`` (two)        +446.6 ps        +512.1 ps        +524.3 ps
==================================  ===============  ===============  ===============

The worst of each group is given. In the bank it starts at
``u_wait_buffer.g_slot[1].request[19]``, and in the queue at the read
pointer. The sign-off timing of the bank (``timing/func/SS/sta.tsv``) gives
for the tag macro::

    slack max setup 0 0.170122 u_tag0.u_clock_gate.u_icg/ENA u_wait_buffer.g_slot[1].request[19]$_DFF_P_/QN
    slack max setup 0 0.172136 u_tag0.u_macro/ce_in u_wait_buffer.g_slot[1].request[19]$_DFF_P_/QN

The bank's ``slack``, ``clocks`` and ``electrical`` checks pass, with setup
+51.1 ps and hold +12.7 ps (FF). The worst setup path is now ``req_valid`` to
``ready``, a port path whose flop is clocked 31 ps before the register mean in
this layout. The release's worst was a path into the credit counter, at
+71.3 ps. The slice's ``slack``, ``clocks`` and ``electrical`` checks pass
too, with setup +62.3 ps and hold +9.1 ps (FF), against +50.6 ps and +10.3 ps
for revision 1.1.

Not run
-------

The full sign-off of either level, flat timing and the target checks were not
run on these layouts. The power goals are not in the sign-off configurations,
whose limit files are locked.
