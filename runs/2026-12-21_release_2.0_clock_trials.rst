Release 2.0 clock tree trials
=============================

These trials decided the designed clock trunks of release 2.0 (specification,
Clock tree). They ran at the clock tree stage, and where noted through routing,
on 4 threads in working copies of the flow, with the revision 1.1 RTL and,
from the slice's trial H2 on, the macro clock gates and the spare cells. Their
layouts are not the release run's, which the release record gives. Figures at
the clock tree stage are the flow's estimates on placement wires, and those on
global routes its estimates there.

Bank
----

The bank's pin lands at x = 91.6 um. Every candidate up to there ties at 491.2
um from the slice's ``clk`` pin to tag 1's clock pins in NE and SE, and past
92.5 um tag 0 becomes the farthest sink. The floorplan stage's log lists the
candidates' totals.

The first trial measured the designed trunk's delay per um at SS, on chains of
six buffers routed on the final rule in the bank's pin strip, late derated:

==========  ======  ======  =====
Buffer      Every   ps/um   Slew
==========  ======  ======  =====
BUFx12f     80 um   0.45    38 ps
BUFx16f     80 um   0.52    35 ps
BUFx12f     120 um  0.40    50 ps
BUFx16f     100 um  0.45    59 ps
==========  ======  ======  =====

The documents' earlier figure was 0.83 ps/um. Inside the bank the trunk is one
heavily loaded stage: its pin to tap inputs took 78 to 94 ps over 45 to 53 um
at sign-off.

The trials below give the mean register arrival at SS and FF at the clock tree
stage and the worst port register's distance from the mean (limit 58.8 ps).

=======  ===========================================  =============  =============  ===============================================
Trial    Change                                       Mean (ps)      Port (ps)      Decision
=======  ===========================================  =============  =============  ===============================================
1.0      stock tree of release 1.0                    197.7 / 112.8                 baseline
t1       trunk, tree builder's defaults               199.5 / 113.4  -30.2          the builder's 3 to 4 levels and the 48 ps gate
                                                                                    dominate
t2       builder clusters of 30, 40 um                204.9          -34.2          worse
t3       clusters of 64, 80 um, 150 um between        201.4          -31.7          options kept
         buffers
t4       repair_clock_tree, 4 rounds                                                changed no cell, dropped
t5       spread gates at the spine's tap              198.7 / 112.2  -24.9          kept
t6       own clustered taps                           rows 225-289   -60.5          over the limit, dropped
t7       BUFx24 root                                  195.4 / 112.6  -24.8          kept
t8       row gates on the pin's net                   185.0 / 104.6  +16.4          kept
t9       second root for the gates                    185.5                         setup +7.7, dropped
t10      cluster diameter 150 um                      187.5          -5.1           clock slew 54 ps, dropped
t11      gates at their registers' centre             180.3 / 102.1                 routed setup only +8.8, and no gate at its
                                                                                    tap, dropped
t12      layers' own width, double spacing            189.8 / 109.8  +16.4 / +25.8  final
=======  ===========================================  =============  =============  ===============================================

Routed and run through the sign-off command's slack, electrical, clocks and
routing checks, t12 gave a mean register latency of 168.1 ps at SS and 102.0
ps at FF in the bank's views (release 1.0: 176.2 and 103.1 ps), and at
sign-off a mean register arrival of 187.3 and 111.0 ps (190.4 and 109.3 ps) and
a port skew of 25.4 ps. On the trunk's net sign-off's extraction read 3,980
ohm and 15.6 fF under a wider rule, against the flow's 2,610 ohm and 26.9 fF,
while on 8,377 ordinary signal nets the two agree within 2%. So sign-off prices
a wider rule at the default width, and t12 keeps the layers' own width, also
at the top. The bank's insertion does not fall much further without changes
to the netlist, because an ICGx1 takes 40 to 50 ps and the builder puts a
buffer after every tap and gate.

Top
---

Each trial gives the hub's mean register arrival against each bank copy's,
which is the copy's clock pin arrival plus the bank views' mean register
latency.

=====  ===================================================  =====================================================
Trial  Change                                               Result
=====  ===================================================  =====================================================
T1     one hub feed from the root, LVT delay buffers        copies -6 ps at SS and +8 ps at FF from the hub; the
                                                            registers behind the 32 queue gates clocked about 58
                                                            ps after the free ones
T2     a feed of its own for the gates                      SS within 5 ps, FF 13 to 15 ps off, since an LVT
                                                            buffer's delay falls from SS to FF by more than the
                                                            banks' (0.57 against 0.62)
T3     SLVT delay buffers (0.61)                            copies -3.0 to -2.5 ps at SS and +5.8 to +6.3 ps at FF
R1     routed, one turn buffer for both rows                north bank pins 15 ps after the south on global
                                                            routes, the shared net taking 33 um of M2; a turn
                                                            buffer for each row, 8 um from the field, brought the
                                                            four pins within 2.9 ps (143.0 to 145.5 ps)
R2     routed with the flow's extraction, wide rule         correction took out a hub buffer on an estimate that
                                                            read the bank pins 15 ps early; flat timing gave the
                                                            top 317.3 ps and the copies 334.7 to 340.0 ps at SS,
                                                            +17 to +23 ps, over the 10 ps limit
H1     the new bank views (165.5 / 99.8 ps), layers' own    hub feeds from the root left the copies -13 ps at SS
       width, hub feeds from the root                       and +17 ps at FF at the clock tree stage, because the
                                                            banks' path is mostly wire, whose delay falls little
                                                            from SS to FF
H2     hub feeds from a third branch at each split point    free registers 32.8 / 28.6 ps before the copies, gated
                                                            ones 19.3 ps after at SS and 1.4 ps before at FF; led
                                                            to one delay stage set against all the hub's registers
H3     the same, delay stage against all the hub's          routed, flat timing with the flow's extraction: top
       registers, with the spare cells                      330.3 ps, copies +0.3 to +7.0 ps at SS and +4.8 to
                                                            +7.9 ps at FF, every budget met, setup +36.8 ps, hold
                                                            +9.0 ps
=====  ===================================================  =====================================================

In H3 the correction on the global routes took two delay buffers out, after
the global routes had read the hub's registers 27 to 32 ps after the copies'.
The report that the stage prints after the correction read them 17 to 20 ps
late again, because the changed nets lose their routes until the incremental
routing ends, while the routed layout gave them within 8 ps.

What was not run
----------------

The trials did not run the whole sign-off, flat timing in the bist and shift
modes, or the scan shift simulation. The release run does.
