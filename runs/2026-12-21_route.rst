Clock tree, routing and GDS of both levels
==========================================

Both levels were taken from placement through the clock tree, global and
detailed routing, fill, the GDS merge and, for the bank, its abstract, three
Liberty views and parasitics. Figures are the flow's own, at SS for setup and
at SS and FF for hold, with the flow's extraction. The bank's figures are those
of commit ``d9cec13`` and the slice's final ones those of ``a61cce6``.

.. image:: img/snoop_bank_final.png
   :width: 45%

.. image:: img/snoop_slice_final.png
   :width: 45%

The pictures are written by ``scripts/picture.tcl`` from the final DEFs of
commit ``a61cce6``.

Bank
----

Two ways of clocking the macros were tried. With their clock pins taken off
the net while the tree was built and hung back on a leaf afterwards, the
nearest leaf sat behind a clock gate, which would have gated the macros with a
write-row enable, and the ungated leaves lay 11 to 114 um away, so the macros
were clocked 17 to 81 ps after the registers and hold repair needed 2,267
buffers. Left on the net, the tree builder gave each macro its own leaf of the
register tree, within -2.5 to +6.2 ps of the register mean, so they stay on it.

=====================  ==============  =============  ============================
Stage                  Setup WNS (SS)  Hold SS / FF   Notes
=====================  ==============  =============  ============================
clock tree, repaired   +41.1 ps        +31.2 / +10.0  skew 16 ps, 256 tree buffers
global route           +23.6 ps        +26.7 / +4.7   no real overflow
global route repaired  +41.0 ps        +30.4 / +10.2
detailed route                                        0 violations
final, extracted       +53.1 ps        +31.9 / +10.4  56.4% utilization
=====================  ==============  =============  ============================

Slice
-----

The first global routing of the slice, on a working copy before commit
``d9cec13``, ran the slew and load repair on every net, and the tool buffered against crosstalk that no limit asks for: 33,900
buffers in 27,093 nets, 15,684 tracks of overflow and a WNS of -363 ps. The
routing stage now repairs slew and load after global routing only where a
limit is broken (``d9cec13``). The detailed router then left 70 violations, none of them in
the routing stage's own doing:

=====  ================================  ==================================================
Count  Rule                              Cause and fix
=====  ================================  ==================================================
29     spacing between M8 and M9 straps  0.8 um apart, where wide metal needs 1.0 um
34     M9 outside the die                the supply pins were destroyed, so the straps ran
                                         to the rails' half width. The pins are now kept
5      M6 shorts at bank edges           pins placed inside M7 straps, measured from the
                                         strap's centre line. Now from its edge
2      M4 at a queue macro pin           a via inside the macro's supply bar. Vias are now
                                         kept 0.1 um off the macro's pin edge
=====  ================================  ==================================================

With these fixes (``5f7121b``) the slice routes with no violation. The static
drop at the back-invalidate queue macros then read 2.37% against the top's 2%
share,
because only one or two core M5 straps crossed each macro. Five M5 straps over
each macro bring it to 1.64% on VDD and 1.70% on VSS (``a61cce6``), fed over the slice's M9
supply pins (sign-off's ``ir`` check, with the macro powers of the
specification).

=====================  ==============  =============  =====================================
Stage                  Setup WNS (SS)  Hold SS / FF   Notes
=====================  ==============  =============  =====================================
clock tree, repaired   +46.4 ps        +30.0 / +10.0  tree balanced to the banks' latency
global route repaired  +3.2 ps         +39.5 / +11.4  global routes overstate M7 over banks
detailed route                                        0 violations
final, extracted       +55.2 ps        +36.2 / +11.4
=====================  ==============  =============  =====================================

Not run
-------

Antenna repair is a formality here, because the kit's LEF has no antenna
rules. The slice's figures rest on the banks' Liberty views, which the flat
timing of both levels checks separately.
