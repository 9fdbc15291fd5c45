First synthesis and the number of pending entries
=================================================

The first synthesis of the complete RTL counted the cells of both levels to
set ``PENDING_QUERIES``, which the specification allows from 6 to 12 and which
moves the bank's size most. The bank was synthesized at 6, 8 and 12 entries
from the RTL of commit ``5cace41``, with the parameter set for each run,
at the SS corner and 1.176 ns, with the macros as black boxes and before scan,
clock tree and repair.

===============================  =====  ======  ===============  ====================
``PENDING_QUERIES``              Flops  Cells   Cell area (um2)  Source
===============================  =====  ======  ===============  ====================
6                                2,418  13,359  1,587            area-driven estimate
8                                2,624  14,187  1,694            area-driven estimate
12                               3,040  15,583  1,910            area-driven estimate
12 (flow settings, ``0780ea5``)  3,042  14,011  not read         the flow's synthesis
===============================  =====  ======  ===============  ====================

Each entry costs about 390 cells. Even at 12 entries the bank stays near
14,000 cells against the planned 22,000, so 12, the upper end of the accepted
range, comes nearest and was set in ``0780ea5``. The top synthesized to 7,230
cells with the bank as a black box (the flow's synthesis in the placement run
of ``d25b882``), against the planned 14,000. Nothing was added to reach
the planned sizes. The locked ceilings (44,000 and 28,000 cells) are far from
both counts.

The synthesis estimate met 1.176 ns at both levels with no margin to spare.
The bank's longest path runs from the lookup stage's write-row select through
the 544-bit row mux and tag compare into the response register. The figures of
this record are synthesis estimates, without placement or derates.
