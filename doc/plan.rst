Snoop filter slice specification
================================

The snoop filter slice (``snoop_slice``) records which of the chip's 32
clusters may hold each line that one of the 32 home-node slices is responsible
for. It tracks 8,192 lines, half of what the private L2 caches hold, in four
address-interleaved banks. Each bank is a hardened partition (``snoop_bank``)
placed four times, and holds 256 sets of 8 ways. The top holds the home-node
interface, the query engine with its back-invalidate queue, the APB registers
and the memory BIST controller. The design is in ASAP7 at 1.0 GHz (1.0 ns) at
the SS corner, with 22 SRAM macros, memory BIST and scan. Releases up to 2.1
ran at 850 MHz (1.176 ns), and release 3.0 (Release 3.0: the 1.0 GHz speed
grade) gives what the faster grade changes. Revision 3.3 changes the
query-response credits by a metal-only ECO on release 3.0's slice. Release 3.4
(Release 3.4 below) is the one release delivered: every earlier release keeps
the register handshake fault that it mends, so none is signed off or handed
off, and the sections on them give the changes that release 3.4 carries.

The ports, message formats, registers and the outcome of every meeting of
requests are given in the interface specification (Snoop filter slice
interfaces). This document gives the function, the micro-architecture, the
clocking, the test structures, the floorplan, the budgets and the power goals.

Addresses and array contents
----------------------------

A line address is PA[51:6]. Bits PA[10:6] select the home-node slice and are
not stored. PA[12:11] select the bank, PA[20:13] the set, and PA[51:21] form
the 31-bit tag.

A set is one row of 544 bits. The macros have no write mask, so every update
rewrites the whole row.

================================================  ======================  ====================================================
Macro (instance)                                  Cell                    Row contents
================================================  ======================  ====================================================
tag 0, tag 1 (``u_tag0``, ``u_tag1``)             ``fakeram_256x128``     ways 0 to 3 and 4 to 7, each {valid, tag[30:0]}
presence 0, 1 (``u_presence0``, ``u_presence1``)  ``fakeram_256x128``     ways 0 to 3 and 4 to 7, a 32-bit cluster vector each
age (``u_age``)                                   ``fakeram7_256x32``     eight 4-bit ages
queue A, B (top)                                  ``fakeregfile_128x64``  back-invalidate messages, 128 entries of 80 bits:
                                                                          bits 63:0 in A, 79:64 in B (B's upper 48 unused)
================================================  ======================  ====================================================

The ages of a set are a permutation of the ranks 0 (youngest) to 7 (oldest).
Making way w youngest adds one to the rank of every way younger than w and
sets w to 0. A cleared set has every valid bit and vector at 0 and gives way w
rank w. All three macro types have typical Liberty only, so sign-off derates
them by 10%.

Operation
---------

Lookups
~~~~~~~

The home-node pipeline sends a read, read-unique or evict on ``hn_req``. The
top registers it, picks the bank by PA[12:11] and queues it for that bank. The
bank reads the set, compares the eight tags and answers with the presence
vector of the other holders as it was before the request.

* A read that hits adds the requester to the vector and makes the way
  youngest.
* A read-unique that hits sets the vector to the requester alone and makes the
  way youngest.
* An evict that hits removes the requester. If the vector becomes empty the
  valid bit is cleared and the ages are left alone.
* An evict that misses changes nothing.
* A read or read-unique that misses allocates. The lowest-numbered invalid way
  is taken at once, with the requester alone in its vector, as youngest.

Allocation in a full set
~~~~~~~~~~~~~~~~~~~~~~~~

When a read or read-unique misses in a full set, the bank opens a pending
entry, which holds the set, and records the three oldest ways as candidates.
The query engine asks the holders of the first candidate whether they still
hold it. When every target has answered and none holds the line, the way is
reused. Otherwise the next candidate is queried. After three held candidates
the oldest way is back-invalidated: its message goes into the 128-entry queue,
which drains to the mesh stop as credits allow, and the way is reused for the
new line at once. The entry then keeps the set held until every target has
acknowledged, so a later request for the victim can never be answered as
untracked while a cluster still holds it. A valid way always has a non-empty
vector, so no query or back-invalidate is sent without a target.

The entry stores way numbers, not row data. When a candidate must be queried
or a way reused, the entry replays its set through the bank's pipeline, and
the merge forms the query or writes the allocation. The set is held, so its row
cannot have changed since the first lookup. The requester's response (MISS,
with no holders) leaves when the allocation is written.

Waiting requests
~~~~~~~~~~~~~~~~

A request to a held set, to a set whose row is read but not yet written, or to
a set that already has a request waiting, goes into the bank's wait buffer
(``WAIT_DEPTH`` = 4). Requests to one set are served in arrival order, and
requests to other sets keep flowing past. A request that must wait while the
wait buffer is full stalls the bank's input, then its ingress queue, then
``hn_req_ready``. This stall is accepted, because the valid/ready interface has
no retry.

Ids and generations
~~~~~~~~~~~~~~~~~~~

Query and back-invalidate ids are {generation, bank, entry}. The generation
bit toggles each time ``rst_n`` is released, and an answer or acknowledgement
of the other generation is dropped. The flop that holds it has no reset, so its
value after power-up is unknown. Only a change between the query and its
answer matters.

Units
-----

=====  =====================  ==================================================================================
Level  Unit                   Job
=====  =====================  ==================================================================================
top    ingress                ``hn_req`` register, ready from a flop, four queues of ``INGRESS_DEPTH``, dispatch
top    egress                 four response queues of ``RSP_DEPTH``, round-robin merge, ``hn_rsp`` register
top    query engine           round-robin over the banks' queries, ids, credits, answer routing
top    back-invalidate queue  round-robin over the banks, macros A and B, credits
top    APB block              APB slave on ``apb_pclk``, handshake into ``clk``, registers
top    BIST controller        March C- over all 22 macros at ``clk``, fail flags
top    test control           reset synchronizers, scan bypass muxes, clock-gate test enables
bank   set check              one-cycle compare against held sets, rows in flight and the wait buffer
bank   array access           read and write arbitration, BIST and test muxes
bank   lookup                 tag compare, ranking of the three oldest ways, holders
bank   merge                  new row, held in a write-row register until written
bank   pending queries        ``PENDING_QUERIES`` entries, answer counting, candidate order, replays
bank   wait buffer            ``WAIT_DEPTH`` entries, in order per set
bank   BIST interface         applies the controller's operations to five macros, compares
=====  =====================  ==================================================================================

Top units
---------

The ingress register takes a request when ``hn_req_ready`` is 1. That ready is
a flop, 1 only while every bank queue keeps room for the request in the
register and the one that the next edge may admit. The register empties every
cycle into its bank, straight into the bank's input register when the bank's
queue is empty and the bank is ready, otherwise into the queue, so order within
a bank is kept.

The egress takes each bank's queue head, or the bank's response directly when
its queue is empty, and merges them round robin into the ``hn_rsp`` register.
Each response that leaves a bank's lane returns one response credit to that
bank.

The query engine and the back-invalidate queue grant the banks round robin,
with registered ready signals, so one bank sends at most every other cycle. A
grant needs a credit (a query) or room in the 128-entry queue (a
back-invalidate). Queue macro A holds message bits [63:0] and macro B bits
[79:64]. The query engine registers each incoming answer, drops a wrong
generation, routes the answer by its bank field to that bank in the next cycle,
and returns its credit one cycle later. From revision 3.3 it also grants the
mesh stop its query-response credits after each ``rst_n`` (Revision 3.3:
query-response credits granted by the slice).

The APB slave answers its own registers with no wait state. A ``clk`` register
is reached by a four-phase request and acknowledge handshake through two-flop
synchronizers, with address and data held stable while the request is high.
After ``rst_n`` the ``clk`` side acts on a request only once it has seen the
request low, so a request raised before the reset is never carried out late.
While the synchronized ``clk_ready`` is 0 the APB side ends a waiting access
with PSLVERR.

A BIST start first closes the ingress for 5 cycles and then accepts the start
only if the ingress, the response lanes and the ``hn_rsp`` register, the query
engine, the back-invalidate queue and every bank are idle. The controller then
broadcasts one operation a cycle over the four bank links and applies it to the
queue macros, waits 16 cycles for the banks' compare pipelines, captures the
flags, and lets the banks clear their arrays. ``bist_done`` rises after the
clear, and BIST_CYCLES counts from the accepted start to ``bist_done``.

Bank pipeline
-------------

A lookup is answered within 8 cycles of acceptance without contention. It
takes 5.

=================  ================================================
Edge after accept  Where the request is
=================  ================================================
0                  top ingress register
1                  bank input register, set check in the next cycle
2                  macros latch the read address
3                  row captured after the test bypass mux
4                  compare and ranking done, bank response register
5                  top egress register drives ``hn_rsp``
=================  ================================================

The bank macros are single-port, so a bank does one read or one write a cycle.
The merged row is loaded into one of two write-row registers and written in the
next cycle in which no read is issued. A read is issued only when a write-row
register, a response credit and, for a new request, a free pending entry are
reserved for its result. Otherwise the input stalls and the oldest waiting
write takes the port. A reservation that turns out not to be needed is given
back. In each cycle a replay goes first, then the oldest wait-buffer entry
whose set is free, then the input register. The input is compared with the
held sets and the rows in flight, not with the wait buffer, so this order is
what keeps requests to one set in arrival order: a waiting request always
issues before a newer one to its set, in the cycle the set becomes free. The
pipeline model shows a newer request overtaking without it.

With one write-row register and reads that always win, two requests to one
bank in consecutive cycles would overwrite the first merged row before it is
written, and a presence update would be lost. The reservation rule and the
second write-row register remove that case and keep one lookup every 2 cycles
in each bank. Four banks then accept one request per cycle when the requests
rotate over them.

Clocks, resets and modes
------------------------

============  ============  ====================================  ==================================
Clock         Port          Period                                Domain
============  ============  ====================================  ==================================
``clk``       ``clk``       1.0 ns (func, bist), 10 ns (shift)    all but the APB slave
``apb_pclk``  ``apb_pclk``  10 ns in every mode                   APB slave, asynchronous to ``clk``
============  ============  ====================================  ==================================

Scan shift uses the functional clock ports at 100 MHz, so no clock mux is
needed. ``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the APB domain.
Each is asserted asynchronously and released through a two-stage reset
synchronizer. All other flops use the synchronized reset synchronously,
because ASAP7's scan flops have no asynchronous reset. In ``test_mode`` the
reset pin bypasses the synchronizer, so scan patterns control the reset. Every
ready, valid and credit output is the AND of its flop and the raw reset pin of
its domain.

``rst_n`` discards every transaction in flight, and the neighbours' channel
ends reset with it (see the integration notes). After ``rst_n`` every bank
writes the cleared row into its 256 sets before ``hn_req_ready`` rises.
``apb_presetn`` alone resets the APB slave and its handshake, and the ``clk``
side of the handshake returns to idle.

=====  =============  ===============  ==================================================
Mode   ``test_mode``  ``scan_enable``  What is timed
=====  =============  ===============  ==================================================
func   0              0                functional and BIST paths and the BIST flags at
                                       the main clock
bist   0              0                the same as func
shift  1              free             scan shift and scan capture at 100 MHz
=====  =============  ===============  ==================================================

In the shift mode ``scan_enable`` has no case value, so both the shift paths
and the capture paths through the macro bypass mux get setup and hold checks.
The BIST flags switch while ``clk`` runs and take no case value in any mode,
so func and bist have the same constraints and time both legs of every macro
input mux (Release 3.2 below). Up to release 3.1 func held the flags at their
functional values and bist at their BIST values.

Clock gates are the kit's ICG behind a wrapper (``clock_gate``), with the test
enable on ``scan_enable``. Synchronizers and memories also stand behind
wrappers.

Each memory wrapper gates its macro's clock, so that a macro is clocked only
in the cycles that access it. The gate takes the enable that reaches the
macro pin, after the BIST multiplexers, so BIST and the lookup see the macros
as before. A bank macro is gated by its chip enable. A queue macro has one gate
for ``rclk``, enabled by the read enable, and one for ``wclk``, enabled by the
write enable. The macros hold their contents and read data while their enable
is low, and their read data is used only in the cycle after a read. A macro
has no reset, so these enables carry no reset term. A gate on a register that
has a reset must have the synchronized reset ORed into its enable, because
every flop resets synchronously and a gate held closed during reset would keep
the old state.

Clock tree
~~~~~~~~~~

Both levels build their own clock trunk by script ahead of the tree builder,
which then builds only the leaves below the trunk's taps. The registers of the
top and of every bank copy must be clocked, on average, at most 390 ps after
the slice's ``clk`` pin at SS, every copy's mean within 10 ps of the top's at
SS and at FF, and the registers on port paths within the sign-off clocks
check's limit of their level's mean (5% of the period, 50 ps at 1.0 ns and
58.8 ps at 1.176 ns). Release 1.1
clocked the slice's registers 455 ps after the pin, with both trees built by
the tree builder from its defaults.

The farthest sinks of NE and SE, the clock pins of tag 1 about 88 um up the
macro, are about 491 um of route from the slice's ``clk`` pin wherever the
bank's pin stands, because the field blocks M1 to M7 and the route runs through
the hub and the channels. A trunk of BUFx12f buffers every 80 um, routed at
double spacing, gave 0.45 ps/um at SS in the bank's clock tree trials (0.40 to
0.52 ps/um for the other spacings and sizes tried), so about 220 ps of the 390
ps go to the trunk over the longest route, and the rest to the leaf levels and
the clock gates. The top's share is its arrival at the bank clock pins and the
bank's share is its own mean register latency, which the bank's views give the
top. The release run gives both (Clock insertion in the integration notes).

Every trunk wire routes at twice the layer's spacing and at the layer's own
width. A wider rule was tried in the bank, but sign-off's extraction prices
such a wire at the default width, so the levels would be clocked later at
sign-off than they were balanced for.

**Bank.** The script places the bank's ``clk`` pin on its pin edge where the
route from the slice's ``clk`` pin to the farthest NE and SE sinks is
shortest in total, and among equal totals where the route inside the bank to
the farther logic column is shortest. Every position up to x = 91.6 um gives
491.2 um, and past 92.5 um tag 0 becomes the farthest sink, so the pin stands
at x = 91.6 um (release 1.0: 80.8 um, where the pin placer put it). A BUFx24
root beside the pin drives three taps on M5 and M6, one over each logic column
and one over the spine. Each clock gate stands beside the tap of its column,
or beside the spine's tap where its registers spread over the bank, and the
two row gates, which clock 544 registers each, take the pin's net ahead of the
root so that their registers are not clocked late. The tree builder gets every
tap net and every gated net.

**Top.** The slice's ``clk`` pin is fixed on the west edge at y = 127.452 um,
the hub's middle. A root buffer beside it drives one turn buffer for each bank
row, 8 um west of the field's keep-out. Each turn buffer drives its row's
split buffer in the channel between the field and the row, midway between the
row's two bank clock pins, and the split buffer drives three branch buffers
beside it: one to each bank clock pin and one back to the hub. The branches
to the four bank pins have one length and one load, and all trunk nets route
on M6 and M7. The north hub branch feeds the tap of the hub's free registers,
queue macros and spare flops, and the south one feeds a buffer that drives the
clock pin of every clock gate, with the gates moved beside the hub's tap. The
hub's clock so shares the banks' trunk and wire up to the split points, and
its delay falls from SS to FF about as the banks' does.

The hub's registers are then clocked with the banks' registers by a delay
stage, a chain of SLVT BUFx4f buffers ahead of the hub's tap, set at the clock
tree stage from the bank views' mean register latency. The count is the one
that leaves the smaller gap between the hub's mean and the copies' mean at the
worse of SS and FF. The gates' feed gets a chain of its own only where the
registers behind the gates are clocked before the banks'. After global
routing, and ahead of setup and hold repair, the route stage measures the
branches as ``make clock-branches`` does, sizes the branches' last buffers if
the bank pins are more than 3 ps apart, and adds or takes out up to two delay
buffers where that narrows the worse corner's gap by more than 2 ps. The
report that follows the correction prices the changed nets without their
routes, so it reads the hub later than the routed layout does.

Test
----

Scan
~~~~

There are 17 scan chains of at most 1,500 flops. Chains 0 to 15 are on
``clk``, and each runs through one segment of the top and one segment in each
bank, in the order top, NW, NE, SW, SE. ``scan_bypass[p]`` makes the top skip
bank p's segments, so a chain stays whole with any bank left out. Chain 16 holds
the APB domain's flops on ``apb_pclk``, so no chain crosses clock domains.
Synchronizer and reset-synchronizer flops are not scanned, and no chain ends on
a synchronizer's first stage.

In ``test_mode`` every macro's read data is replaced by write data that comes
from flops, so the logic behind the macros is controllable in scan capture. In
a bank the read row is the row presented at the macros' write port in the same
cycle, which the write-row registers (or the BIST controller's data) drive. In
the back-invalidate queue the read data is a register that takes the queue
macro's write data at each write. BIST must not run in ``test_mode``, because
its reads then do not come from the macros.

The chains are stitched by location after the first global placement. In the
layout of the full run of commit ``89e3c5a`` every bank segment holds 190 or
191 flops and every top segment 155 or 156, so chains 0 to 15 hold 915 to 920
flops, and chain 16 holds the 73 flops of the APB domain. With one bank
bypassed a chain is 190 or 191 flops shorter. Release 2.0 adds the spare flops
(Spare cells) to chains 0 to 15, and the integration notes give its lengths.

Memory BIST
~~~~~~~~~~~

The BIST controller runs a March C- test on all 22 macros at the main clock,
the four banks and the queue macros in parallel. March C- makes 10 operations
on each row: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
either (r0). It runs once for each of eight data backgrounds (0x00, 0x55, 0x33,
0x0F, and each of these XORed with the row's parity), each byte repeated across
the macro's width. One background takes 10 x 256 = 2,560 cycles, and eight take
20,480, within the 40,000-cycle limit. The queue macros take part in the
operations on rows 0 to 127. Status is read back over APB as go/no-go and 22
fail flags (the register map is in the interface specification). BIST destroys
the array contents, so the arrays are cleared after it.

Size
----

The requirements estimated the design before its RTL was written. Synthesis of
the complete RTL measured it, and the counts of the full run of commit
``89e3c5a`` replace the estimate as the planned size. Nothing was added to the
design or taken out of it to approach the estimate.

``PENDING_QUERIES`` moves the bank's size most, by about 390 cells an entry
(first synthesis, ``0780ea5``). Even at 12, the top of the accepted range of 6
to 12, the bank stays well below its estimate, so 12 was set.

=========  ========  ========  ========  ===========================================
Level      Estimate  Measured  Share     Measured in
=========  ========  ========  ========  ===========================================
bank       22,000    14,011    64%       synthesis, full run of commit ``89e3c5a``
top        14,000    7,252     52%       synthesis, full run of commit ``89e3c5a``
slice      102,000   63,296    62%       four banks and the top, as above
=========  ========  ========  ========  ===========================================

Counts are synthesized cells, without the 22 macros, the scan swap, the clock
tree or repair. The first synthesis (``0780ea5``) counted 14,011 cells a bank
and 7,230 at the top. The sign-off command counts logic cells a little
differently, 13,994 a bank and 7,236 at the top, 63,212 over both levels
(sign-off, full run of commit ``89e3c5a``). The outlines were set from release
1.0's measured bank area and are now fixed (Outline rule), and the sign-off
limits keep twice the estimate as the ceiling of each level.

Floorplan
---------

Outline rule
~~~~~~~~~~~~

The outlines of both levels are release 1.0's figures. They stand as numbers
in each level's floorplan settings, and the floorplan check holds every placed
and routed layout to them, so the outline no longer follows the synthesized
area. The figures were computed once, from release 1.0's synthesized bank, by
the outline rule of that release:

* The bank's core height is the macro height (84 um) plus a strip for the
  pins, rounded up to two rows. Its width makes the synthesized cells, taps and
  macros fill 51.5% of the core, because the clock tree and the hold buffers
  add about 2.5 points and the routed bank then fills 54%.
* The slice is a 3:2 rectangle around two rows of banks and the TSV field
  between them, with height H = 2h + f + 2 + 24 and width W = 1.5 H = 2w + 12
  plus the edge margins. Here h and w are the bank's height and width, f the
  field's height, 2 um the keep-out above and below the field, and 24 um the
  two channels.
* The field's area g f is 0.1 W H, centred on the horizontal midline 60% of
  the way east.

The TSV field and a 1 um keep-out around it hold no cells and no M1 to M7
routing. They are drawn as a hard placement blockage and as routing
blockages on M1 to M7. Only the M8 and M9 power straps cross the field, which
follows the keep-out practice of stacked designs (Design and Analysis of 3D-MAPS,
section on the TSV and bond-pad design).

The fixed figures are given below in um, with each box as its lower left and
upper right corners.

=============================  ===================================================
Figure                         Value
=============================  ===================================================
bank die                       (0, 0) to (184.896, 89.640)
bank core                      (0.432, 0.540) to (184.464, 89.100)
bank signal pins, south edge   x = 47.004 to 126.396
slice die and core             (0, 0) to (382.320, 254.880), aspect 1.500
bank NW origin                 (0.240, 165.240), R0
bank NE origin                 (197.136, 165.240), R0
bank SW origin                 (0.240, 0), MX
bank SE origin                 (197.136, 0), MX
channels                       12.000 between the bank columns and beside the field
TSV field                      (131.112, 102.640) to (327.672, 152.240),
                               196.560 x 49.600, 10.00% of the slice
keep-out                       1.0 around the field, (130.112, 101.640) to
                               (328.672, 153.240)
hub                            (0, 89.640) to (130.112, 165.240), 130.112 x 75.600
west pins                      y = 90.640 to 164.240
north pins                     x = 1.240 to 129.112
south pins                     x = 1.240 to 184.136
=============================  ===================================================

The pin extents leave out ``clk``, whose place is set for the clock tree, and
the bank's scan pins, which the floorplan puts at fixed places, one pair a
chain.

A change in the cell count, for power or for any other reason, now moves the
utilization and not the outline, because the locked ``die_area_um2`` goals
leave no room for a larger die. The floorplan check holds the bank's
utilization, spare cells included, to 54 +/- 2% of the core. The fixed outline
record measured 52.4% on the placed bank, as in release 1.0, which is only 0.4
points above the lower end of that band, so a change that removes cells has
little room. The routed bank without its fill came to 54.1% of the core.

Bank
~~~~

The bank's pins lie on its south edge on M5. Seen from the west, the bank holds
tag 0, the logic column of ways 0 to 3, presence 0, a spine with the age macro
at the pin edge, presence 1, the logic column of ways 4 to 7 and tag 1. Every
macro stands upright with its pin edge facing a logic column, and the age macro
sits back to back with presence 0. The bank routes on M2 to M6, and its supply
pins are its M6 straps.

Slice
~~~~~

The banks NW and NE stand in the north row unmirrored (R0), and SW and SE in
the south row mirrored about the X axis (MX), so every bank's pins face the
middle band. The channels between the bank rows and the keep-out, and between
NW and NE and between SW and SE, are 12 um wide. The top's logic sits in the hub
at the west end of the middle band, with the two queue macros back to back on
its north side. Soft placement blockages over the channels keep the top's cells
in the hub and leave the channels to wires and repeaters.

============================  =====  ==================================
Pin group                     Edge   Layer and extent
============================  =====  ==================================
``hn_*``, ``clk``, ``rst_n``  west   M4, along the hub
``ms_*``                      north  M7, over NW straight above the hub
``apb_*``, test               south  M7, over SW
============================  =====  ==================================

The mesh-stop and APB pins reach the hub on M7 over NW and SW, because a bank
routes only on M1 to M6.

Spare cells
~~~~~~~~~~~

Both levels hold groups of spare cells, so that a later change can be made in
the metal layers alone. Every group holds the cells below, side by side in one
row in this order from west to east, with one tie cell that holds every input
of the group low on the net ``spare_N_low``.

========  =======================  ====================
Kind      Cell                     Instance
========  =======================  ====================
tie       ``TIELOx1_ASAP7_75t_R``  ``spare_N_tie``
inverter  ``INVx2_ASAP7_75t_R``    ``spare_N_inverter``
NAND      ``NAND2x1_ASAP7_75t_R``  ``spare_N_nand``
NOR       ``NOR2x1_ASAP7_75t_R``   ``spare_N_nor``
AOI       ``AOI21x1_ASAP7_75t_R``  ``spare_N_aoi``
buffer    ``BUFx2_ASAP7_75t_R``    ``spare_N_buffer``
flop      ``SDFHx1_ASAP7_75t_R``   ``spare_N_flop``
========  =======================  ====================

The groups are placed on a grid over the level's logic, each at the free row
site nearest its grid point.

=====  ======  =====  ===============================================  =====================
Level  Groups  Cells  Where                                            Share of logic cells
=====  ======  =====  ===============================================  =====================
bank   20      140    two across and five up over each logic column    1.0% of 14,011
top    10      70     five across and two up over the hub              0.9% of 7,411
=====  ======  =====  ===============================================  =====================

The top's spare cells stand in the hub only, so that no spare flop loads a
clock branch to a bank and no spare cell takes a repeater site in a channel.

The groups are created after the first global placement, before the scan
stitch, and are locked at their sites, so no later step moves them. The gates
and tie cells are dont_touch, so no repair step sizes, buffers or removes them,
and their outputs are left open. The flops are not dont_touch, because the
tree builder must connect them. Each spare flop has its clock pin on the
ungated root net ``clk``, so it hangs on an ungated leaf of the tree, its data
input on the tie net and its scan enable on ``scan_enable``. The stitch then
takes it into a chain as it does every other flop (Scan).

Power
~~~~~

The bank has M1 and M2 rails and M5 and M6 straps, and brings its supply up on
M6. The top adds M7 straps at 5.4 um and an M8 and M9 mesh at 10.8 and 21.6 um,
which also crosses the field, and five dense M5 straps over each queue macro.
Its supply pins are the M9 straps.
Static IR drop is 3% per rail in total, shared as 1% inside a bank and 2% at
the top, with 3.0 mW for each 256x128, 1.2 mW for each 256x32 and 2.5 mW for
each 128x64 macro.

Budgets
-------

The budgets below are those of releases 1.0 to 2.1, at 1.176 ns. Release 3.0
derives them again at 1.0 ns with the same fixed items (Release 3.0: the 1.0
GHz speed grade). All figures are at the SS corner, in picoseconds, with port
delays counted from the mean clock arrival at the registers. Each row deducts
35 ps of uncertainty, the flop's or macro's own clock-to-output and setup, the
60 ps of slack that functional macro paths must keep, and then divides by 1.05
for the derate.

====================  =============  =======================
Path                  Fixed items    Left for logic and wire
====================  =============  =======================
flop to flop          80 + 31        981
flop to macro input   80 + 50 + 60   906
flop to macro gate    80 + 135 + 60  825
macro output to flop  240 + 31 + 60  771
``hn_`` input (470)   470 + 31       610
``hn_`` output (470)  470 + 80       563
``ms_`` input (650)   650 + 31       438
``ms_`` output (650)  650 + 80       391
bank input (800)      800 + 31       295
bank output (880)     880 + 80       172
====================  =============  =======================

The flop's clock-to-output is 80 ps (DFFHQNx1 at SS, derated), its setup 31 ps,
and the macros' access time 240 ps (218 ps in their typical Liberty, derated by
10%).

A macro's clock gate is clocked about 65 ps before the macro pin (the gate and
the buffer that the tree builder puts after it), and its enable must set up
about 70 ps ahead of that earlier edge, so the gate's row counts 135 ps against the
macro's 50 ps of setup.

Bank port budgets
~~~~~~~~~~~~~~~~~

One constraint set holds for all four copies, so it is sized for NE and SE,
whose routes from the hub run about 250 um through the channels. With BUFx8
repeaters every 100 um a route takes 79 ps per 100 um, so 250 um take 210 ps
derated. A boundary path is split where its logic is: the bank drives every
output from a flop and registers its inputs, while the top arbitrates and
merges bank outputs in the same cycle. The bank keeps 300 ps of logic at its
inputs and 150 ps at its outputs, out of the 1,141 ps that the period leaves
after the setup uncertainty.

Both levels count their port delays from their own mean clock arrival, so the
difference between the two means is lost to every boundary path. It is the one
measured figure of the table, the largest difference between a bank copy's
mean register clock arrival and the top's. Flat timing (``make flat-timing``)
of the full run of commit ``89e3c5a``, in the func mode, gives d = 6.2 ps at SS
and 7.7 ps at FF, both for bank NE, whose registers are clocked before the
top's. The table uses the SS figure, because the budgets are set at SS. The
top's share deducts d whichever way the path runs.

======  ==========  ==========  ==========  ==========
Corner  NW          NE          SW          SE
======  ==========  ==========  ==========  ==========
SS      +1.2 ps     -6.2 ps     +3.2 ps     -5.2 ps
FF      +1.7 ps     -7.7 ps     +2.0 ps     -6.4 ps
======  ==========  ==========  ==========  ==========

The figures are each copy's mean register arrival less the top's, so a
negative figure means the copy is clocked earlier. The slice's clock tree is
balanced to the bank's mean register latency. Before that, flat timing of the
layouts of commit ``8215602`` measured 10.7 to 15.9 ps at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Max (ps)
     - Min (ps)
     - Derivation of the bank's budget
     - Left to the top (ps)
   * - inputs but ``rst_n``
     - func, bist
     - 800
     - 0
     - 1,141 - 31 (bank setup) - 300 x 1.05 = 795, used as 800
     - 800 - 80 (clock-to-output) - 210 (channel) - d = 503.8, from its flop
       to the channel
   * - ``rst_n``
     - func, bist
     - 500
     - 0
     - comes from one flop of the top and reaches every flop of the bank, so
       the bank keeps (1,141 - 500 - 31) / 1.05 = 581 for its reset tree
     - 500 - 80 - 210 - d = 203.8, from its flop to the channel
   * - outputs
     - func, bist
     - 880
     - 0
     - 1,141 - 80 (bank clock-to-output) - 150 x 1.05 = 903, used as 880
     - 880 - 210 - 31 (setup) - d = 632.8, from the channel to its flop
   * - every port
     - shift
     - 5,000
     - 0
     - half of the 10,000 ps shift period, because the chains pass from bank to
       bank through the top's bypass muxes
     - 10,000 - 35 - 5,000 - 210 - d = 4,748.8
   * - every port
     - every mode
     -
     - 0
     - the nearest copy has no wire, so hold is checked for the worst case in
       every copy
     -

The bank's hand-off constraints carry these budgets in every mode, counted from
the bank's own mean clock arrival at each corner (integration notes, Hand-off
views).

NW and SW use under 30 um of wire, so their paths keep about 185 ps more slack
on the top's side. A functional path must never leave a bank and return to a
bank in the same cycle through top logic alone, because the budget covers one
crossing of the channel.

Test port budgets
~~~~~~~~~~~~~~~~~

=====================================  =======  ======================  ================
Port                                   Clock    func, bist              shift
=====================================  =======  ======================  ================
``scan_in[15:0]``, ``scan_out[15:0]``           ``clk`` 400 in and out  4,000 in and out
``scan_in[16]``, ``scan_out[16]``               ``apb_pclk`` 4,000      4,000
``scan_enable``                        ``clk``  case value 0            4,000 in, free
``scan_bypass[3:0]``                   ``clk``  case value 0            4,000 in, free
``test_mode``                          static   case value 0            case value 1
=====================================  =======  ======================  ================

The ports on ``clk`` take 40% of the period, so chains 0 to 15 have 400 ps in
the func and bist modes at 1.0 ns (470.4 ps at 1.176 ns) and 4,000 ps in shift.
``scan_bypass`` is free in the shift mode, so both legs of every bypass mux
are timed.

Verification
------------

The testbench (Slice testbench, in the testbench's own notes) drives the slice
from its ports and checks every response, query and back-invalidate against a
reference model written from the interface specification. The bank partition
is tested where it stands, in its four copies. It runs in Verilator, and in the
four-state simulator from a random two-state start, because the generation bit
has no reset.

=======================  ===================================  ======  ======
Figure                   Run                                  Result  Limit
=======================  ===================================  ======  ======
requests per cycle       ``stream``, rotating over the banks  1.000   1.0
lookup cycles            ``stream``, uncontended              5       8
BIST cycles              ``bist``, read back over APB         20,758  40,000
workload requests/cycle  ``workload``, random banks and sets  0.722   none
=======================  ===================================  ======  ======

The figures are from the sign-off bench runs of the release 2.0 run, and
release 1.0 gave the same. The lookup is counted from the acceptance edge to the first cycle
in which the response is valid. The workload's throughput is lower than the
stream's because random banks meet a busy bank more often than a rotation does,
each bank takes one lookup every 2 cycles, and allocations in full sets hold
their sets for a probe round trip.

Two own simulations cover what the sign-off command does not: a scan shift
simulation on the placed netlists, which shifts a pattern through all 17 chains
with no bank and with each bank bypassed and checks each chain's length and
polarity, and a four-state simulation in which no control output is unknown
after reset. The protocol models are described in their own chapter (Protocol
models).

Power on the workload
---------------------

The figure of record is the sign-off command's ``power_mw`` of each level, on
the activity of the testbench's workload run at the typical corner. The slice's
figure counts every bank copy at the bank's own ``power_mw``. The macros'
Liberty models are abstract and charge their clock energy at every edge, and
the limits add a stated estimate for each macro (3.0 mW a ``fakeram_256x128``,
1.2 mW a ``fakeram7_256x32``, 2.5 mW a ``fakeregfile_128x64``), so a bank
carries 13.2 mW of stated power and the slice 57.8 mW.

Release 1.1 breaks down as follows (run record Release 1.1 baseline: power and
clock trees). The slice column holds the top's own lines, and its stated line
holds the four banks at 27.518 mW each and the two queue macros. Each sum
agrees with ``power_mw`` to better than the breakdown's 0.5% tolerance.

===================================  ==========  ===========
Line                                 Bank (mW)   Slice (mW)
===================================  ==========  ===========
clock tree buffers and clock gates   0.601       0.949
register clock pins                  0.693       0.931
registers, other power               0.106       0.146
combinational logic                  0.763       0.787
macros, stated estimates             13.200      115.073
macros, Liberty, clock pins          11.437      9.150
macros, Liberty, other pins          0.059       0.009
leakage, cells and macros            0.660       0.287
``power_mw``                         27.518      127.332
===================================  ==========  ===========

Goals
~~~~~

Release 2.0 must bring ``power_mw`` less the stated macro power at least 10%
below the same figure of revision 1.1 at each level. The exact bounds are
rounded down to the goals, which stand on ``power_mw`` in each level's sign-off
configuration. All figures are in mW.

=====  ============  ======  =========  =========  ===========  =====
Level  Revision 1.1  Stated  Reducible  90% of it  Exact bound  Goal
=====  ============  ======  =========  =========  ===========  =====
bank   27.52         13.2    14.32      12.89      26.09        26.0
slice  127.33        57.8    69.53      62.58      120.38       120.3
=====  ============  ======  =========  =========  ===========  =====

No limit or margin is given away for power. The timing limits, the hold margin,
the port budgets and the SLVT share are those of release 1.0.

Levers
~~~~~~

Each lever is taken for the line of the breakdown that it answers.

* The macros' Liberty clock pins are the largest reducible line, 11.44 mW a
  bank and 9.15 mW at the top, because every macro clock ran free. The macro
  clock gates (Clocks, resets and modes) answer it. A bank macro is accessed in
  42.7% of the workload's cycles and a queue macro in 6.5%, so the gates leave
  a macro about that share of its clock power. With the gates the macro clock
  gating record measured 20.90 mW for the bank and 92.07 mW for the slice, so
  both goals are met by this lever alone.
* The clock tree and the register clock pins take 1.29 mW a bank, less than
  the bank's 1.43 mW cut even if both were removed. The shorter clock tree of
  release 2.0 is therefore taken for its insertion delay and not for power.
* Smaller cells, which act on combinational logic (0.76 mW a bank), and a
  threshold change, which acts on cell leakage (0.089 mW over both levels),
  were not needed.

The release 2.0 run, with the clock trunks and the spare cells as well,
measured 20.999 mW for the bank and 92.460 mW for the slice, 46% and 50% below
revision 1.1 once the stated power is taken out (run record Release 2.0 run,
which breaks both down by line).

Revision 1.1
------------

Revision 1.1 added the STALL_COUNT register at 0x028, which counts the edges
at which the home node offers a request that the slice does not take, and set
the ID to 0x5346_0101. The interface specification gives the register and its
behaviour. Release 1.0 had been signed off and handed off, so the change was
made by a functional ECO on release 1.0's routed slice, and the bank was left
as it was. The RTL and testbench changes were patches applied to a copy of the
release sources, an ECO stage added the new cells to the routed database with
every released cell locked, and the ECO had its own sign-off configuration,
which kept release 1.0's ports, pins, outline, placement and clock tree under
a frozen table.

That build, with its patches, its ECO stage and its sign-off, is kept at commit
``b5c035c``, the last commit that holds it.

Since release 2.0 the RTL and the testbench hold the change, and both levels
are built from them. The stall flop and the counter are
ordinary registers of the top, so they are placed, clocked and stitched with
the rest, and the chain lengths of release 2.0 are given in the integration
notes. The ID stays 0x5346_0101, because it names the register interface,
which release 2.0 does not change. The hand-off manifest names the release.

Revision 2.1
------------

Revision 2.1 changes what STALL_COUNT counts, so that the register measures the
back-pressure that traffic puts on the home-node pipeline and no longer the
cycles in which the slice refuses requests for its own work. It also sets the
ID to 0x5346_0201. The interface specification gives the rule edge by edge
(Snoop filter slice interfaces, STALL_COUNT). Release 2.0 is signed off and its
base layers stay exactly as released, so the change is made in the metal
layers alone with the top's spare cells, and the bank is left as it is.

Change
~~~~~~

The ingress's ready register is loaded from ``accept_open`` and the room in the
ingress queues. A stall is counted only when that register was loaded while
``accept_open`` was 1, so the stall flop needs ``accept_open`` one edge late. A
new register of the main-clock registers, ``accept_seen``, takes
``accept_open`` at every edge, and the stall flop's input becomes
``hn_req_valid`` and not ready and ``accept_seen``. On the APB side, bit 8 of
the ID constant falls and bit 9 rises. Every other register, every port, BIST,
scan and the bank stay as in release 2.0.

The RTL change was a patch under ``eco/``, which make applied to a copy of the
release sources. The copy was synthesized as the reference for equivalence,
and the ECO's sign-off ran the copy's bench, coverage and mutants. The
release's RTL, testbench, constraints and layout scripts stayed as they were,
so that make rebuilt release 2.0's database (Building revision 2.1).

``accept_seen`` is written without a reset, as the generation flop is, because
the spare flop that implements it has none. A register written with a reset
takes 0 at the first edge of a reset asserted mid-traffic, while the spare
flop takes ``accept_open``, which can still be 1 there, and equivalence would
fail on that register. The count does not need the reset. ``clk_ready`` falls
at the first edge of a reset, and the reset synchronizer holds the reset for
at least two edges, so ``accept_seen`` holds 0 before the stall flop leaves
reset.

Spare cells used
~~~~~~~~~~~~~~~~

The change was designed by hand from release 2.0's synthesized slice netlist.
It takes seven spare gates and one spare flop from groups 2 and 3 (Spare
cells), which stand nearest to the logic that they join. In the layout of the
release 2.0 run group 2 lies at x = 63.5 to 66.6 um and group 3 at x = 89.5 to 92.6 um,
both at y = 108.27 um, with the stall logic near (75, 117) um and the APB read
data register near (70, 94) um.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 30 20

   * - Spare cell
     - Kind
     - Function
     - Inputs
     - Loads
   * - ``spare_2_nor``
     - NOR2x1
     - ``accept_open``, as NOT (NOT idle OR NOT ``clk_ready``)
     - A: the inverse of the BIST controller's idle decode (the inverter after
       the AND3 of ``u_bist.state``). B: QN of ``u_bist.clk_ready``
     - D of ``spare_2_flop``
   * - ``spare_2_flop``
     - SDFHx1
     - ``accept_seen``
     - D: ``accept_open``. CLK, SE and SI as released
     - B of ``spare_2_aoi`` from QN, and its scan chain as before
   * - ``spare_2_inverter``
     - INVx2
     - inverse of the old stall term
     - A: the old D net of ``u_registers.stalled`` (the AND3 of the reset
       released, ready at 0 and ``hn_req_valid``)
     - A1 and A2 of ``spare_2_aoi``
   * - ``spare_2_aoi``
     - AOI21x1
     - old stall term AND ``accept_seen``, with A1 and A2 joined as a NOR2
     - A1, A2: from ``spare_2_inverter``. B: QN of ``spare_2_flop``
     - D of ``u_registers.stalled``
   * - ``spare_3_inverter``
     - INVx2
     - inverse of bit 8's old input
     - A: the old D net of ``u_apb.apb_prdata[8]``
     - A of ``spare_3_nor``
   * - ``spare_3_nor``
     - NOR2x1
     - bit 8's old input AND NOT the ID load
     - A: from ``spare_3_inverter``. B: the ID-load term
     - D of ``u_apb.apb_prdata[8]``
   * - ``spare_3_aoi``
     - AOI21x1
     - NOT (bit 9's old input OR the ID load), with A1 and A2 joined as a
       NOR2
     - A1, A2: the old D net of ``u_apb.apb_prdata[9]``. B: the ID-load term
     - A and B of ``spare_3_nand``
   * - ``spare_3_nand``
     - NAND2x1
     - bit 9's old input OR the ID load, with A and B joined as an inverter
     - A, B: from ``spare_3_aoi``
     - D of ``u_apb.apb_prdata[9]``

The ID-load term is 1 exactly when the APB data register is loaded with the
ID: the APB reset is released, ``apb_psel`` is 1, neither ``apb_pready_reg``
nor ``waiting`` is set, ``apb_pwrite`` is 0 and all ten bits of
``apb_paddr[11:2]`` are 0. Bit 8's input cannot be taken alone as that term,
because it also carries scratch reads, forwarded ``clk`` register reads and
the hold branches. The release 2.0 netlist already holds the term as a net.
It is the output of the NOR2 that feeds the C input of the AO221 for each bit
at which the ID reads 1 (in bit 8's cone, the AO221 that feeds the AO32 at the
D input of ``apb_prdata[8]``). That NOR2 combines the local-read term (start,
reset released, read, and local register word 0, 1, 2 or 9) with the decode
of ``word[3:0]`` that excludes words 1, 2 and 9, so no spare gate is needed to
form it. ``accept_open`` has no equal net in that netlist, where it appears
only ANDed with the reset, so one spare NOR2 forms it.

The change touches 16 nets. Seven are new, on the outputs of the spare cells
used. Nine exist already: the idle decode's inverse, the QN net of
``clk_ready``, the old stall term, the QN net of ``spare_2_flop``, the ID-load
term, the old input nets of ``apb_prdata[8]`` and ``apb_prdata[9]``, and the
tie nets ``spare_2_low`` and ``spare_3_low``. Group 2 keeps its NAND and
buffer, group 3 its buffer and flop, and the other eight groups stay whole.

The spare flop used was already in its scan chain and stays there, and no flop
is added or removed, so every chain keeps the length and polarity of release
2.0 in every bypass setting (integration notes, Scan). Its scan capture now
takes ``accept_open`` where it took the tie net.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

The ECO is a scripted stage on release 2.0's routed slice database, written as
plain tool commands. It finds every object by query from the named registers
and ports above, checks that the structure found is the one given here, and
stops when it is not. It adds, removes, resizes and moves no cell, fill
included. It moves spare inputs from their group's tie net to the functional
nets, and moves the loads that the change takes over onto the spare outputs.

Only the changed nets are routed, and every other wire stays as released. In
an incremental route the router also moves neighbouring nets and clock trunks,
and release 2.0 leaves no room for that, with +6.6 ps of flat hold at FF and
its bank copies clocked +4.0 to +7.0 ps from the top at FF against the 10 ps
window (release 2.0 run). So the changed nets are routed in a scratch session loaded from the
DEF, with every other net held as special wiring, and their wiring is spliced
back into the patched database. No repair step runs, because every repair adds
or resizes cells. Setup at SS and hold at FF on the changed paths are read
before the route, and full timing, the clock branch measurement and flat
timing after it. A miss is fixed by choosing other spares, by moving a load onto a
spare buffer, or by a spare buffer or inverter pair as delay, never by a new
cell.

Both changed cones are proved equal to the patched copy's synthesis before the
ECO edits the database. The ECO has its own sign-off
configuration, the revision 2.1 sign-off configuration, which includes the
slice's limits unchanged, names the patched copy as its design and its
synthesis as the reference netlist, and takes the release 2.0 bank views. Its
frozen table starts from release 2.0's final slice database and keeps the
ports, pins, pin order, outline, placement, base layers and clock tree with no
exception, since the spare flop is already a sink of the tree and the spare
gates keep their places. Flat timing with the release 2.0 bank views, the scan
shift simulation through every chain with each bank bypassed, and the target
checks run on the ECO's database. The four-state simulation reads RTL, so it
runs on the patched copy, and the netlist's unknown states rest on the
sign-off command's gate simulation and on the reset argument above.

The goals of that configuration follow from the change:

* Cells added, removed, resized and moved are 0, because the change is made in
  metal alone.
* Nets rerouted are at most 16, the count of changed nets, because every other
  net is held during the route.
* The layers that the route does not use are frozen, so that the count of
  changed masks is fixed. The route runs on M2 to M4, and its vias land on M1,
  so M5 to M9 and V4 to V8 are frozen, and the ECO changes the masks of M1 to
  M4 and V1 to V3.
* Power keeps release 2.0's goal of 120.3 mW (Goals), because no cell is
  added.

The revision 2.1 run met every goal, with 16 nets rerouted and 92.460 mW, and
gave ``SIGNOFF PASS`` (runs, Revision 2.1 ECO run).

Building revision 2.1
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 takes both patches of revision 2.1 into the RTL and the testbench,
so they no longer apply, and the ECO build with its patches, stages, cone
checks and sign-off configuration has left the tree. It is kept at commit
``76dd9cb``, the last commit that holds it.

Release 3.0: the 1.0 GHz speed grade
------------------------------------

Release 3.0 is the slice implemented and signed off for the chip's faster
grade, in which the home node and the mesh run at 1.0 GHz. The corner stays
SS at 0.63 V and 100 C with 5% OCV, and the uncertainty stays 35 ps for setup
and 8 ps for hold, with hold also checked at FF. The function is revision
2.1's, and the ID stays 0x5346_0201 because it names the register interface,
which does not change. The hand-off manifest names the release and the grade.

The slice takes the same place in the chip as release 2.0, so the following
stay as they are:

* the slice's outline, its pins and their order, the bank's outline and the
  four origins, the TSV field, and every macro's place and orientation
* the port delays of 470 ps to the home-node pipeline, 650 ps to the mesh stop
  and 4 ns for APB, which keep their values in ns
* the modes, the scan chains and their bypass, and APB and scan shift at
  100 MHz

The period of ``clk`` in the func and bist modes falls from 1.176 ns to 1.0 ns
in the constraints of both levels. A layout that meets setup at 1.0 ns
also meets it at 1.176 ns, and hold does not depend on the period, so release
3.0 meets every timing target of the 850 MHz grade as well. Its power at
850 MHz is claimed only where a run at 850 MHz measures it, because leakage
does not fall with the clock and the threshold voltage plan below raises it.

Budgets at SS and 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The period less the 35 ps setup uncertainty leaves 965 ps (1,141 ps at
1.176 ns). Each row deducts the fixed items of its ends, which Budgets gives
(flop clock-to-output 80 ps and setup 31 ps, macro access 240 ps and setup
50 ps, 135 ps for a macro clock gate's enable), and 60 ps of slack where a
macro is an end, then divides the rest by 1.05 for the derate. All figures are
in ps.

=====================  =============  ======================  ========  ==========
Path                   Fixed items    Derivation at 1.0 ns    1.0 ns    1.176 ns
=====================  =============  ======================  ========  ==========
flop to flop           80 + 31        (965 - 111) / 1.05      813       981
flop to macro input    80 + 50 + 60   (965 - 190) / 1.05      738       906
flop to macro gate     80 + 135 + 60  (965 - 275) / 1.05      657       825
macro output to flop   240 + 31 + 60  (965 - 331) / 1.05      604       771
``hn_`` input (470)    470 + 31       (965 - 501) / 1.05      442       610
``hn_`` output (470)   470 + 80       (965 - 550) / 1.05      395       563
``ms_`` input (650)    650 + 31       (965 - 681) / 1.05      270       438
``ms_`` output (650)   650 + 80       (965 - 730) / 1.05      224       391
bank input (800)       800 + 31       (965 - 831) / 1.05      128       295
bank output (880)      880 + 80       (965 - 960) / 1.05      5         172
=====================  =============  ======================  ========  ==========

The 1.176 ns column is release 2.0's. Every path loses 176 / 1.05 = 168 ps of
logic and wire, which is 17% of a flop-to-flop path, 22% of a macro read path
and 38% of an ``ms_`` input path. The last two rows show that release 2.0's
bank budgets leave the bank almost nothing at 1.0 ns, so they are derived again
below. The table does not deduct the derate on the parts of the launch and
capture clock paths that the two registers do not share. The trial measures it
for each path class.

Bank port budgets
~~~~~~~~~~~~~~~~~

One constraint set still holds for all four copies. Release 2.0's budgets of
800 ps on the inputs and 880 ps on the outputs leave the bank 128 ps and 5 ps
at 1.0 ns (table above), and a fixed split of logic between the levels no
longer fits the layout, so each budget is set from the delays measured on both
sides of the worst port path over the four copies:

* T is the top's share of that path, counted from the top's own mean register
  arrival. Flat timing's budget check counts it from each copy's mean, so its
  figure is corrected by that copy's measured offset from the top.
* d is the difference between a copy's mean register arrival and the top's,
  taken at the 10 ps that flat timing's clock window allows, not at a measured
  figure, so that the budget holds for any copy inside the window.
* B is the bank's own share, counted from the bank's mean register arrival.
  For an input it runs from the pin to the register, setup included, and for
  an output from the clock to the pin. It is the period less the setup
  uncertainty, the budget and the port's worst slack in the routed bank.

A budget must lie in the window from T + d to P - 35 - B, where P is the
period, and it is set in the middle of that window, so that both levels keep
the same margin. An empty window means that no budget holds in every copy,
and the middle then leaves both levels the same miss to win back. The budget
of ``rst_n`` is set in the same way, with B the bank's measured reset tree.
Kept at 500 ps, it would cut the bank's share for that tree from (1,141 - 500
- 31) / 1.05 = 581 ps to (965 - 500 - 31) / 1.05 = 413 ps. The func and bist
modes share one period and one budget each for inputs, ``rst_n`` and outputs,
set in the window that both modes leave, and every port counts, the scan
ports that these modes time included. The shift mode keeps 5,000 ps at 10 ns.
Every minimum stays 0, because the nearest copy has no wire.
``scripts/port_windows.py`` computes the windows from flat timing's reports
and from ``scripts/bank_port_share.tcl`` on the routed bank.

The budgets are set twice. The first derivation, on release 2.0's layouts at
1.0 ns, gave the budgets of the trial. The windows were empty on the inputs
and outputs, by 55.6 and 46.1 ps, and the middle left each level a miss of 28
and 23 ps. The trial showed that the top's side of a port path follows the
room that the bank leaves, because the top's repair works to the flat path
alone. The layout of both levels therefore keeps the first derivation as its
target (the flow's constraints and synthesis), and the budgets that the bank
is signed off and handed off with are set once more, in the middle of the
window that the release layout leaves. Setting them changes no layout. At the
release every port of every copy must fit its budget in every mode, and the
bank's hand-off constraints carry these budgets in every mode.

The budgets were set in the middle of the windows of the layout before the
last change to the slice's flow (the inverter on ``test_mode``'s wire, run
record Release 3.0 run), which moved the top's side. On the release layout
each budget still lies inside its window, though no longer in its middle.

======================  ==========  ======  ================  =========================  ================  ======
Ports                   Modes       Layout  Set from          Worst top side at release  Release window    Budget
======================  ==========  ======  ================  =========================  ================  ======
inputs but ``rst_n``    func, bist  710     608.3 to 707.1    NE ``req_data[27]``        627.1 to 707.1    658
``rst_n``               func, bist  422     344.4 to 451.4    SE ``rst_n``               316.2 to 451.4    398
outputs                 func, bist  768     709.6 to 770.8    NE ``binv_valid``          735.2 to 770.8    740
every port              shift       5,000   not derived       not derived                not derived       5,000
======================  ==========  ======  ================  =========================  ================  ======

The bank's worst sides are ``bist_addr[1]`` on the inputs, its reset tree on
``rst_n`` and ``scan_out[9]`` on the outputs.

The slice's own test ports on ``clk`` take 40% of the period in the func and
bist modes, which gives 400 ps (Test port budgets).

How the period is met
~~~~~~~~~~~~~~~~~~~~~

A trial comes first. Both levels are synthesized and placed at 1.0 ns from
revision 2.1's RTL with no other change, and the failing endpoints at SS are
read by path class: the read row through compare, age ranking and merge, the
same-set check, the write row into the macros, the macro clock gates, the bank
boundary with its channel repeaters, the hub's arbitration and merge of bank
outputs, the port paths and BIST. The trial's record gives each class with its
worst slack, its endpoint count, the shares of cells, wire and fixed items on
its worst path, and the derate on its unshared clock path, because the levers
differ by class.

Three classes are short before the trial:

* The ``ms_`` outputs are wire paths. Release 1.0's worst, from
  ``u_query_engine.message[68]`` to ``ms_qry_data[70]``, arrives 461.7 ps after
  the mean (run record Closure of flat timing across both levels) against the
  224 ps that the row leaves, most of it buffers and M7 wire across NW. Their
  levers are the registers' places at the hub's north edge under the pins'
  route and the size of the driver into the M7 wire, not threshold voltage.
* The macro clock-gate enables had +170.1 and +163.4 ps at 1.176 ns (run
  record Macro clock gating), about -6 and -13 ps at 1.0 ns against the 60 ps
  that macro paths keep. They run through the same-set check and the slot
  arbitration. Besides faster data cells, the gate can drive its macro's clock
  pin with no tree buffer after it, which wins back most of the 65 ps that the
  row counts for that buffer.
* The read row kept +90.7 ps of macro slack at 1.176 ns (release 2.0 run), so
  it needs 145 ps more at 1.0 ns.

The trial found more slack than expected in two of these classes. At the clock
tree stage the bank's read rows out of the macros kept +431.8 ps, since the
row is registered before compare and ranking, and the gate enables +48.9 ps,
while the ``ms_`` ports closed in the tree stage's repair (run record Release
3.0 trial).

The levers are taken in this order, each chosen from the trial's reading of its
class: threshold voltage, cell sizing and buffering, placement guidance inside
the fixed floorplan, the port budget split, and the RTL last.

The trial (run record Release 3.0 trial) left few misses, so the levers were
small, and no RTL changed:

* Threshold voltage. Synthesis at 1.0 ns already mixes the three flavours, and
  the routed levels hold 13.9% SLVT in the bank and 3.5% at the top.
* Sizing. The bank's flow keeps the 60 ps of macro slack as more setup
  uncertainty at the macros' and their clock gates' clock pins, which the
  trial's flow had not, so repair sizes the write row's last cells.
* Placement guidance. Each port wire across a bank gets a BUFx12f driver (an
  inverter an INVx4) at the band edge straight under its pin, held from the
  repair stage on, so that setup repair cannot move the ``ms_`` wires into a
  channel and back along the die edge.
* Port budgets. The layout keeps the first derivation as its target, and the
  sign-off budgets are set in the middle of the windows that the finished
  layout leaves (Bank port budgets).
* Hold at the boundary. The top pads a path into a bank input that reaches it
  less than 25 ps after the copy's mean clock arrival on the global route
  estimates, because hold repair sees only the bank's own hold.

The hub's clock delay stage is no lever. Both levels count their port delays
from their own mean register arrival, so moving the hub against the banks only
changes d, and it gives one direction of every boundary path what it takes
from the other. In the release 2.0 run the copies stand -0.4 to +6.1 ps from
the top at SS and +4.0 to +7.0 ps at FF, so the 10 ps window lets the hub move
at most 3.0 ps earlier or 9.6 ps later. The stage is set again at the clock
tree stage from the bank views' mean register latency, for balance only,
because faster cells change the bank's own tree.

The rest of the clock stays as in release 2.0: the designed trunks, the mean
register arrival of at most 390 ps at SS, each copy's mean within 10 ps of the
top's, and the port registers within the clocks check's limit, 50 ps at
1.0 ns, checked at the clock tree stage and after routing. Hold is repaired at
FF with the flow's margin. Faster cells shorten hold paths, so flat hold at FF
(+6.6 ps in release 2.0) is read at every step. Spare cells are placed as in
release 2.0.

Stage edges
~~~~~~~~~~~

The locked proof ``bank_first_response`` fixes the edge of every stage after a
request is accepted: the input register at +1, the macro access with the
initial row at +2, the lookup at +3 and ``rsp_valid`` at exactly +4. The bank
model of ``slice_first_grant`` fixes the same edges. An RTL change therefore
moves logic within a stage or between stages without moving those signals, by
retiming, duplicated registers or precomputed compares. A split of compare and
ranking would move ``rsp_valid`` to +5 and fail the proof in CI.

An RTL change is made only for a path class that the trial or a later placed
run shows the other levers cannot close, and its commit names that report. A
class that needs another stage is recorded with its report and listed as
pending, and the work goes on. The lookup stays within 8 cycles, the same-set
check against pending queries and recent writes stays within one cycle, and
the banks together still accept one request per cycle. Every change keeps each
name that a locked proof or the testbench exposes, and runs ``make proofs``
with the reset-alone, mid-traffic and four-state tests.

Area
~~~~

The bank's outline is fixed (Outline rule), and the locked area goal holds it,
with 16,574.1 of 16,575 um2 used. In the release 2.0 run the bank routes at
55.3% against the top of the floorplan check's band of 54 +/- 2%, which leaves
about 114 um2 of cells, 3.8% of its 2,971.3 um2 cell area. Sizing and
buffering for paths 17 to 22% shorter, hold buffers for faster cells at FF, or
a register stage across the 544-bit read row (about 170 um2) would each take
more than that. Threshold voltage therefore comes first, because it costs no
area. Area for upsizing and hold buffers comes from downsizing cells whose
paths keep slack, and each lever's area is read at placement. Utilization,
spare cells included, stays within the band.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT cells may be used freely. SLVT cells may make up at most 35% of each
level's cells, which the target checks count (release 2.0 run: 0.9% in the
bank and 2.9% at the top). The kit's threshold flavours of a cell share its
footprint, so a swap changes neither the area nor the placement. Each swap
raises leakage, which the power goal counts, and the run record gives leakage
by flavour.

Power goals
~~~~~~~~~~~

``power_mw`` may not exceed release 2.0's goal in energy per cycle. The
sign-off figure adds the macros' stated power (13.2 mW a bank, 57.8 mW for the
slice) as fixed figures that do not follow the clock, so only the rest of
release 2.0's goal is scaled by the period ratio 1.176 / 1.000. The bound is
rounded down to the goal, which stands on ``power_mw`` in that level's sign-off
configuration. All figures are in mW.

=====  ================  ======  ====  ============  ===========  =====
Level  Release 2.0 goal  Stated  Rest  Rest x 1.176  Exact bound  Goal
=====  ================  ======  ====  ============  ===========  =====
bank   26.0              13.2    12.8  15.05         28.25        28.2
slice  120.3             57.8    62.5  73.50         131.30       131.3
=====  ================  ======  ====  ============  ===========  =====

Scaling the whole of release 2.0's goal would have let the bank's own power
rise 15% per cycle. The run record gives power by line against release 2.0's
and leakage by threshold flavour, and IR drop is read against the 1% and 2%
shares with the higher power.

Closure and release
~~~~~~~~~~~~~~~~~~~

Every check of release 2.0 must pass at both levels at 1.0 ns: ``SIGNOFF
PASS``, flat timing in every mode at both corners with every bank port of every
copy within its budget, the four-state simulation, the scan shift simulation
through every chain with each bank bypassed, and the target checks (macro slack
at least 60 ps, SLVT share, floorplan and chains). The run records give the
trial by path class, each run that decides something, and the release 3.0 run
against release 2.0. Release 3.0 comes from one ``make signoff`` on a clean
checkout, and ``make handoff`` builds its views. Releases 2.0 and 2.1 build at
commit ``76dd9cb`` (Building revision 2.1).

Release 3.1: both grades from one layout
----------------------------------------

The chip is binned into the 1.0 GHz and 850 MHz grades, and one slice layout
serves both. Release 3.1 is release 3.0's routed layouts of both levels,
unchanged, signed off once for each grade and handed off with constraints that
you can time as sign-off does. No RTL, netlist or layout changes, so a build
that gives a DEF or GDS other than release 3.0's at either level is a fault of
the build. The MD5 sums are ``358ed0a1`` (DEF) and ``75239dea`` (GDS) for the
bank, and ``248ddfeb`` and ``e7645c94`` for the slice.

Grades
~~~~~~

=======  ========================  ===============  ================  =======================================
Grade    ``clk`` in func and bist  Bank power goal  Slice power goal  Sign-off names
=======  ========================  ===============  ================  =======================================
1.0 GHz  1.000 ns                  28.2 mW          131.3 mW          ``snoop_bank``, ``snoop_slice``
850 MHz  1.176 ns                  26.0 mW          120.3 mW          ``snoop_bank_850``, ``snoop_slice_850``
=======  ========================  ===============  ================  =======================================

The 850 MHz limits are the 1.0 GHz ones with the 1.176 ns period in the func
and bist modes, and nothing else differs. Scan shift stays at 10 ns and APB at
100 MHz in both grades. The 850 MHz power goals are release 2.0's, which
already hold the macros' stated power as a fixed figure (Power goals above).

Each grade has a design description per level, because the testbench's period
and the constraints check's target are read from it. Timed at 1.176 ns, the
1.0 ns description would run the power workload 15% off the constraints'
period and ask a target that no mode meets. The 850 MHz descriptions
(``designs/snoop_bank_850.json``, ``designs/snoop_slice_850.json``) are
written from the 1.0 GHz ones by ``scripts/grade_designs.py``, which changes
only the period and target of ``clk``, and CI checks that they are as the
script writes them.

Each grade has its own sign-off configuration at each level, which includes
that grade's limits and judges the same routed files. Within a grade the bank
is signed off first, and the slice's configuration names that grade's bank
run, so that each copy counts with its power at that grade. Counted at
1.0 GHz, the banks would add about 5.4 mW to the 850 MHz slice with no check
to flag it.

Setup met at 1.0 ns implies setup at 1.176 ns for every path in one clock, but
the 850 MHz sign-off still runs, because it is that grade's record, gives its
power and IR drop, and checks its bank budgets. ``make signoff`` builds both
levels once, signs off both grades side by side (each bank before its slice),
and then runs the own checks. The four-state and scan shift simulations and
the target checks that read only the layout (SLVT share, floorplan, chains)
run once. Flat timing in every mode at both corners, with its bank budget
check, and the macro slack check run in each grade.

Figures that repeat
~~~~~~~~~~~~~~~~~~~

Flat timing, the clock figures and the port windows must repeat exactly from
the same DEF and parasitics, because the clock balance and the bank budgets
rest on them. Up to release 3.0, flat timing read sign-off's extraction only
where that file was newer than the DEF, and the flow's own extraction
otherwise. In the working checkout sign-off's files were older, so flat timing
read the top's mean register arrival at 325.6 ps from the flow's extraction,
against 333.0 ps from sign-off's in the release run. The thread count played
no part. The bank's side of the port windows read the flow's extraction in
every case.

Flat timing and the port windows now read the grade's sign-off extraction and
stop without it. On release 3.0's layouts, flat timing, the port windows and
the clock report give the same files at 4 and 8 threads (run record Release
3.1, Figures that repeat). With sign-off's extraction each copy's mean
register arrival is +1.7 to +8.8 ps from the top's at SS, inside the 10 ps
window, so the hub's delay stage stays empty and the slice is not rebuilt.

Bank port budgets per grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are set as in release 3.0 (Bank port budgets above), from the
windows that ``make port-windows`` gives on the repeatable figures. The top's
side T and the bank's side B are properties of the layout, so at 1.176 ns
each window's upper end grows by 176 ps and its lower end stays. Each budget
is the middle of its window, rounded to the nearest ps. Inputs get no clock
reconvergence credit in sign-off, so their windows do not depend on how the
hand-off counts them.

======================  ===================  ================  =======  ================  =======  ================
Ports                   Worst top side       Worst bank side   1.0 GHz  Window at 1.0 ns  850 MHz  Window at 1.176 ns
======================  ===================  ================  =======  ================  =======  ================
inputs but ``rst_n``    NE ``req_data[27]``  ``bist_addr[1]``  668      627.1 to 708.0    756      627.1 to 884.0
``rst_n``               SE ``rst_n``         reset tree        385      316.2 to 452.9    473      316.2 to 628.9
outputs                 NE ``binv_valid``    ``scan_out[9]``   754      735.2 to 773.3    842      735.2 to 949.3
======================  ===================  ================  =======  ================  =======  ================

The bank side now comes from sign-off's extraction, which moves the upper
ends by 0.9 to 2.5 ps from release 3.0's figures. The shift mode keeps
5,000 ps in both grades.

The bank's sign-off constraints of the func and bist modes carry these
budgets, one set per grade (``budgets.sdc`` and ``budgets_850.sdc``), and so do
that grade's sign-off configuration, flat timing's budget check and the
hand-off constraints. The sign-off command times the committed constraints,
and its port entries only set the least budget they may state, so the
constraints must carry the new figures. The layout's own constraints keep the
first derivation (710, 422 and 768 ps) and are never signed off. Timed at
710 ps, bank input ``bist_addr[1]`` would read about -3 ps.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Sign-off counts each port delay from the clock arrival of a reference register
near the level's mean arrival (the ``-reference_pin`` that its procedure adds
once the tree is built), so an output path gets the clock reconvergence credit
of the clock path that its register shares with that register. Release 3.0's
hand-off files give plain numbers, which carry no clock path. Timed alone with
the credit on at 1.0 ns, they read up to 46.2 ps less slack than the project's
constraints at the bank's outputs and up to 69.0 ps less at the slice's
``hn_`` and ``ms_`` outputs (run record Release 3.1 run).

The timer that sign-off runs counts a reference pin's arrival on the data's own
side, the late arrival for setup and the early for hold, so an output is
credited with the reference register's whole early-to-late spread, and turning
the reconvergence credit off leaves that unchanged. The check of the
plain-number files therefore expects each output to read less than the
contract by exactly that spread and each input the same. The layout tool's
timer reads a reference pin otherwise and picks another reference register,
so the hand-off is timed by the timer that sign-off runs.

Release 3.1's hand-off files count each port delay from the reference
register's clock pin with the ``-reference_pin`` form of the port delay
commands. Each file names that register and states its level, mode, corner
and grade. These files carry the signed-off contract. ``make handoff`` times
each file alone on the routed netlist and sign-off's parasitics with the
credit on and off, in every mode, corner and grade, and they must agree with
the project's constraints within 0.2 ps at every port and in the worst slack.

The credit belongs to the contract, not to the chip. In the chip the register
at the far end of an ``hn_`` or ``ms_`` path hangs on the chip's own branch,
which shares none of the slice's tree, so the derate on that branch belongs to
the budget outside. The plain-number files, which count from the reference
register's derated arrival with no shared path, stay beside the new ones as
the reading without the credit. The integration notes give each port group's
slack with and without the credit at both grades, and list a group that is
negative without it as the part of its budget that the chip must keep for its
own clock branch.

Bench
~~~~~

Every survivor of the sign-off draw and of the second draw (``--seed 2``) gets
a test that kills it, a proof that no port observes it, or its reason for
neither. Mutant 8 of the second draw is proved in the functional modes
(``apb_start``). Mutant 18 with ``test_mode`` at 1, mutant 8 in scan shift,
mutants 12 and 108, which change only the free order of two banks'
back-invalidates, and mutant 30, which equals the specified march with its
backgrounds in another order, stay listed (testbench guide, Surviving mutants
of release 3.1). No test is weakened or dropped, and CI's coverage and mutant
bars stay as they are.

Closure and release of 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout must give ``SIGNOFF PASS`` at both
levels in both grades, with every own check passing, and rebuild release
3.0's DEF and GDS at both levels. ``make handoff`` builds both grades'
constraints beside the views, with a manifest that names release 3.1, both
grades and the commit, and its check must pass with the credit on.

Release 3.2: hand-off corrections
---------------------------------

Release 3.2 is release 3.0's routed layouts of both levels, signed off in both
grades with corrected constraints and handed off with corrected views. No RTL
changes. A layout changes only where sign-off, once it times the BIST mode
change, finds a violation, and then by a scripted ECO stage on the routed
database of that level, with the new checksums named. Otherwise both levels
must rebuild release 3.0's DEF and GDS (Release 3.1 above).

Mode changes are timed
~~~~~~~~~~~~~~~~~~~~~~

A case value may stand only on a pin that the tester or the chip holds static
while ``clk`` runs: ``test_mode``, ``scan_enable`` and ``scan_bypass``. The
BIST flags are registers. The top's ``u_bist.bist_mode`` selects the queue
macros' inputs and drives every bank's ``bist_mode`` pin, and each bank's
``u_bist.active`` selects the bank macros' inputs. At the end of a BIST run
``bist_mode`` falls, and in each bank ``finished = active & ~bist_mode`` is a
one-cycle pulse that starts the array clear. A bank that misses the pulse
never raises ``array_ready``, and the slice then waits in its clear state for
ever. At the start of a run the same flags move all 22 macros' inputs from the
lookup to BIST.

Up to release 3.1 the func mode held these flags at their functional values
and the bist mode at their BIST values, at both levels and in flat timing, so
the start and end of BIST were timed only in shift at 10 ns. The layout's own
constraints left them free, so repair met them at the layout's budgets, but
sign-off never did. From release 3.2 no sign-off mode and no flat timing
session holds a BIST flag or the bank's ``bist_mode`` pin. The func and bist
modes then have the same constraints, and both time both legs of every macro
input mux and the flag paths at the main clock, in both grades and at both
corners. Flat timing holds each copy's ``bist_mode`` pin to the bank's input
budget, and the port windows take it in with the other inputs. No path is kept
out of an analysis, so no multicycle or false path and no proof is needed for
the mode change.

The specification's 60 ps macro margin holds on the functional paths into and
out of the macros and at the enables of their clock gates. The BIST legs,
which start at a BIST controller's register or at a bank's ``bist_*`` pins,
and the flag paths are held to no negative slack. The macro slack check splits
each macro's paths by their start point, so that a slower BIST path cannot
hide a functional one.

Timing models per mode
~~~~~~~~~~~~~~~~~~~~~~

The hand-off Liberty of each level comes from the sign-off constraints of the
mode that it models, without port drivers: one model for func, which serves
both grades because the arcs do not depend on the period, and one for shift,
at each corner, each named with its mode. Up to release 3.1 the hand-off
copied the layout's views, and the slice's hold ``test_mode`` and
``scan_bypass`` at 0, so they had no test arcs, and ``rst_n``, a test input of
``clk`` with a hold check in shift, had only its asynchronous arcs.

The slice's sign-off reads the bank's layout views in all three modes, and the
slice was laid out with them, so they stay as they are. Their constraints
leave ``test_mode``, ``scan_enable`` and ``bist_mode`` free, so they must hold
every arc of the bank's func and shift models at the same corner, which the
hand-off checks.

Own timing checks in sign-off's terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 3.1 flat timing and the bank side of the port windows ran in the
layout tool's timer, which picks another reference register than sign-off and
reads a reference pin otherwise. The input window's upper end of 708.0 ps
implied +40.0 ps at the 668 ps input budget where sign-off read +34.3 ps, and
the output end of 773.3 ps implied +19.3 ps at 754 ps where sign-off's timer
read +13.9 ps without the credit, so the middle of a window did not leave both
levels the same margin.

From release 3.2 flat timing, the macro slack check and the port windows run
in the timer that sign-off runs. In the flat design the clock arrival helper
would average over the banks' registers too, which sign-off of the slice,
with the banks as Liberty models, never sees. Flat timing therefore resolves
the slice's reference registers in a session of the slice alone, as sign-off
reads it, and counts the slice's own port budgets from them. Its slack at
each slice port whose worst path stays inside the top must agree with that
session within 1 ps.

The bank side of each window is timed on the bank alone with the grade's
sign-off constraints and extraction. Inputs and ``rst_n`` take sign-off's
reading. Outputs take the reading without the reconvergence credit, because
the register at the far end in the top shares none of the bank's clock tree,
so the chip cannot give that credit. Each bank-side end must equal the budget
plus that slack within 1 ps. On release 3.4's layout the budgets lie inside
the windows but off their middles (integration notes, Port budgets). They are
the middles of the new windows of release 3.0's layout, rounded to the nearest
ps:

======================  ===================  ==================  =======  ================  =======  ================
Ports                   Worst top side       Worst bank side     1.0 GHz  Window at 1.0 ns  850 MHz  Window at 1.176 ns
======================  ===================  ==================  =======  ================  =======  ================
inputs but ``rst_n``    NE ``req_data[27]``  ``bist_addr[1]``    665      627.2 to 702.3    753      627.2 to 878.3
``rst_n``               SE ``rst_n``         reset tree          382      316.0 to 448.9    470      316.0 to 624.9
outputs                 NE ``binv_valid``    ``scan_out[15]``    751      733.6 to 767.9    839      733.6 to 943.9
======================  ===================  ==================  =======  ================  =======  ================

Each middle moved by 2.6 to 3.3 ps from release 3.1's budgets, so each budget
is set again. The lower ends, the top's side from flat timing, moved by at
most 1.6 ps from release 3.1's. The upper ends moved down by 4.0 to 5.7 ps,
the extra slack that the layout tool's reading of the reference pin gave. ``bist_mode``, timed for the
first time, needs 475.3 ps outside the bank at NE and leaves 258.6 ps inside
it, well within the input window.

The bank's sign-off constraints of each grade (``budgets.sdc``,
``budgets_850.sdc``), its sign-off configurations, flat timing's budget check
and the hand-off carry the new budgets. The layout's own set (710, 422 and
768 ps) is unchanged.

Tools stay in tools/
~~~~~~~~~~~~~~~~~~~~

The clock trunks' layer and length requests, the corner lookup of the layout
stages' slack reports and the wire walk of the keep-out check use commands
that the layout tool has and OpenROAD lacks. They move into the layout hooks
of ``tools/``, called by neutral names in the same order and with the same
arguments, so both layouts rebuild byte for byte. ``make tool-commands``
compares every command of the layout, hand-off and own-check scripts and of
the constraints with OpenROAD's, and fails on any other. The tools guide
records the comparison.

Closure and release of 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout must give ``SIGNOFF PASS`` at both
levels in both grades, with every own check passing and no case value on a
register that switches while ``clk`` runs. ``make handoff`` builds both
grades' views with the per-mode models and a manifest that names release 3.2,
both grades and the commit, and its check must pass. The integration notes
give each budget once per grade and cite the release 3.2 run for every figure
that it measured.

Revision 3.3: query-response credits granted by the slice
---------------------------------------------------------

Revision 3.3 changes the reset rule of the query-response channel and sets the
ID to 0x5346_0303. Up to release 3.2 the mesh stop started every ``rst_n``
with ``QRSP_CREDITS`` credits and could send at once, while the query engine's
input register and ``ms_qrsp_credit_reg`` were still held by the synchronized
reset. An answer sent in those edges was lost together with its credit, and
after four such resets the channel stopped. Release 3.0's slice database,
which releases 3.1 and 3.2 keep, is signed off, so the change is made in the
metal layers alone with the top's spare cells. The bank, the base layers,
every other port and every register but ID stay as they are.

Change
~~~~~~

The mesh stop starts every ``rst_n`` with no query-response credit. Once the
array clear after ``rst_n`` has ended, the slice grants ``QRSP_CREDITS``
credits on ``ms_qrsp_credit``, one an edge and only on edges that carry no
return, so that a grant and a return never merge into one pulse. From then on
it returns one credit for every answer that it takes, as before. The first
grant is sampled at edge 262 after ``rst_n`` rises at the earliest. The
interface specification gives the rule edge by edge (Snoop filter slice
interfaces, Credits).

The grant enters the input of ``ms_qrsp_credit_reg``, so the port is still the
AND of that register and the raw ``rst_n``, and the output path that the
650 ps budget times is unchanged. ID changes from 0x5346_0201 to 0x5346_0303
(bits 1 and 8 rise), so that a slice with the new credit rule can be told
from one with the old. CONFIG keeps 0x0004_444C, in which ``QRSP_CREDITS``
(bits 19:16, 4) is now the number of credits that the slice grants.

Owed-grant count
~~~~~~~~~~~~~~~~

The query engine gains a three-bit count of the grants still owed,
``grants_owed``, and a grant term::

    credit_grant = clk_ready AND NOT response_valid AND NOT grants_done
    grants_done  = grants_owed[2] AND NOT grants_owed[0]

``response_valid`` is the query engine's input register of ``ms_qrsp_valid``.
When it is 1 the edge carries a return, so the grant waits.
``ms_qrsp_credit_reg`` takes ``response_valid OR credit_grant``. The count
runs in a Johnson code:

=====================  ===========
``grants_owed[2:0]``   Grants owed
=====================  ===========
000                    4
001                    3
011                    2
111                    1
110                    0
=====================  ===========

Each grant changes one bit. Bits 1 and 2 only rise between two resets, so each
takes its own value OR the AND of ``credit_grant`` and the bit below it, which
an inverter, one NAND2 and one AOI21 form. Bit 0 rises and falls, and takes
``NOT grants_owed[2]`` on a grant and holds otherwise. The end of the count,
110, is decoded from two bits, so ``credit_grant`` is one AOI21 after the
flops, with one inverter for bit 2 (the scan flops have only QN) and the NAND2
of ``clk_ready`` and the response valid register's inverse. A binary count from
4 to 0 would need a borrow across the bits and a three-bit decode, and the
spare cells hold no XOR. While the reset is released, the spare gates form
these next states:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Register
     - Next state while the reset is released
     - Spare gates
   * - ``grants_owed[0]``
     - ``credit_grant ? NOT grants_owed[2] : grants_owed[0]``
     - ``spare_3_nor``, ``spare_3_aoi``, ``spare_8_nor``
   * - ``grants_owed[1]``
     - ``grants_owed[1] OR (credit_grant AND grants_owed[0])``
     - ``spare_2_inverter``, ``spare_2_nand``, ``spare_2_aoi``
   * - ``grants_owed[2]``
     - ``grants_owed[2] OR (credit_grant AND grants_owed[1])``
     - ``spare_7_inverter``, ``spare_7_nand``, ``spare_7_aoi``
   * - ``ms_qrsp_credit_reg``
     - ``response_valid OR credit_grant``
     - ``spare_2_nor``, ``spare_7_nor``

The count is held in three spare flops (``spare_8_flop``, ``spare_2_flop`` and
``spare_7_flop`` for bits 0, 1 and 2), which have no reset pin. The
synchronized reset therefore enters their inputs through gates: the NOR2 or
AOI21 that drives each flop's input takes the reset's inverse, so the input is
0 whenever ``rst_sync_n`` is 0. Every edge at which ``rst_sync_n`` is 0 loads
000, and ``rst_sync_n`` stays 0 for at least two edges after ``rst_n`` rises,
so the count holds 000 (4 owed) before the slice leaves reset. ``clk_ready`` is
0 through the reset and the array clear, so no grant goes out before the clear
has ended. The patched RTL writes the count with the synchronous reset of every
other register of the query engine, which synthesis also forms as a term of the
input, so equivalence pairs each spare flop with its register. The four-state
simulation of the patched RTL checks that the count is known when
``rst_sync_n`` releases. A BIST run ends with another array clear, but it
leaves the count at 110, so nothing is granted twice.

The three spare flops stay on their ungated ``clk`` leaves and in their scan
chains, and no flop is added or removed, so every chain keeps the length and
polarity of release 3.0 in every bypass setting (integration notes, Scan).
Their scan capture now takes the count's next state where it took the tie net.

Spare cells used
~~~~~~~~~~~~~~~~

The change was designed by hand from release 3.0's slice netlist, and its
spare cells were counted against the hub's ten groups before the database was
edited. It takes 19 spare gates and 3 spare flops from groups 1, 2, 3, 7 and 8.
Groups 0 to 4 stand at y = 108.27 um and groups 5 to 9 at y = 146.07 um. In
release 3.0's layout ``ms_qrsp_credit_reg`` is placed at (71.2, 162.3) um, the
response valid register at (78.1, 161.2) um, ``u_bist.clk_ready`` at (72.0,
111.8) um, and ``u_apb.apb_prdata[1]`` and ``[8]`` at (67.3, 94.0) and (72.7,
91.0) um. Places are cell origins in the final DEF, measured from the slice's
origin.

.. list-table::
   :header-rows: 1
   :widths: 13 8 5 11 20 25 18

   * - Spare cell
     - Kind
     - Group
     - Place (um)
     - Function
     - Inputs
     - Loads
   * - ``spare_8_flop``
     - SDFHx1
     - 8
     - (91.260, 146.070)
     - ``grants_owed[0]``
     - D: ``eco3_owed0_next`` from ``spare_8_nor``. CLK, SE and SI as
       released
     - QN: A2 of ``spare_8_aoi``, A of ``spare_3_nor`` and of
       ``spare_2_inverter``, and its scan chain as before
   * - ``spare_2_flop``
     - SDFHx1
     - 2
     - (65.232, 108.270)
     - ``grants_owed[1]``
     - D: ``eco3_owed1_next`` from ``spare_2_aoi``. CLK, SE and SI as
       released
     - QN: A1 of ``spare_2_aoi``, A of ``spare_7_inverter``, and its scan
       chain as before
   * - ``spare_7_flop``
     - SDFHx1
     - 7
     - (53.892, 146.070)
     - ``grants_owed[2]``
     - D: ``eco3_owed2_next`` from ``spare_7_aoi``. CLK, SE and SI as
       released
     - QN: A of ``spare_8_inverter``, A2 of ``spare_3_aoi``, A1 of
       ``spare_7_aoi``, and its scan chain as before
   * - ``spare_8_inverter``
     - INVx2
     - 8
     - (89.694, 146.070)
     - ``grants_owed[2]``, true
     - A: QN of ``spare_7_flop``
     - A1 of ``spare_8_aoi``
   * - ``spare_8_nand``
     - NAND2x1
     - 8
     - (89.910, 146.070)
     - grant blocked: ``clk_ready`` at 0 or a return on this edge
     - A: ``_07862_``, ``clk_ready``, the output of the inverter ``_12645_``
       on QN of ``u_bist.clk_ready``. B: ``net581``, the response valid
       register's inverse, a buffered copy of its QN
     - B of ``spare_8_aoi``
   * - ``spare_8_aoi``
     - AOI21x1
     - 8
     - (90.558, 146.070)
     - ``credit_grant``, NOT (``grants_done`` OR blocked)
     - A1: from ``spare_8_inverter``. A2: QN of ``spare_8_flop``. B: from
       ``spare_8_nand``
     - A of ``spare_8_buffer``, B of ``spare_3_nor``, A1 of ``spare_3_aoi``
   * - ``spare_8_buffer``
     - BUFx2
     - 8
     - (90.990, 146.070)
     - ``credit_grant`` to groups 2 and 7
     - A: from ``spare_8_aoi``
     - B of ``spare_2_nor``, A of ``spare_2_nand`` and of ``spare_7_nand``
   * - ``spare_2_nor``
     - NOR2x1
     - 2
     - (64.206, 108.270)
     - NOT (``response_valid`` OR ``credit_grant``)
     - A: ``_05179_``, the response valid register, true (the inverter on
       ``net581`` whose output fed the credit register's AND2). B: from
       ``spare_8_buffer``
     - B of ``spare_7_nor``
   * - ``spare_7_nor``
     - NOR2x1
     - 7
     - (52.866, 146.070)
     - input of ``ms_qrsp_credit_reg``, reset released AND
       (``response_valid`` OR ``credit_grant``)
     - A: ``_03769_``, the inverse of the synchronized reset. B: from
       ``spare_2_nor``
     - D of ``u_query_engine.ms_qrsp_credit_reg``, which leaves ``_05202_``
   * - ``spare_3_nor``
     - NOR2x1
     - 3
     - (90.234, 108.270)
     - held: ``grants_owed[0]`` AND NOT ``credit_grant``
     - A: QN of ``spare_8_flop``. B: from ``spare_8_aoi``
     - B of ``spare_3_aoi``
   * - ``spare_3_aoi``
     - AOI21x1
     - 3
     - (90.558, 108.270)
     - NOT ((``credit_grant`` AND NOT ``grants_owed[2]``) OR held)
     - A1: from ``spare_8_aoi``. A2: QN of ``spare_7_flop``. B: from
       ``spare_3_nor``
     - A of ``spare_8_nor``
   * - ``spare_8_nor``
     - NOR2x1
     - 8
     - (90.234, 146.070)
     - input of ``grants_owed[0]``
     - A: from ``spare_3_aoi``. B: ``_03769_``
     - D of ``spare_8_flop``
   * - ``spare_2_inverter``
     - INVx2
     - 2
     - (63.666, 108.270)
     - ``grants_owed[0]``, true
     - A: QN of ``spare_8_flop``
     - B of ``spare_2_nand``
   * - ``spare_2_nand``
     - NAND2x1
     - 2
     - (63.882, 108.270)
     - NOT (``credit_grant`` AND ``grants_owed[0]``)
     - A: from ``spare_8_buffer``. B: from ``spare_2_inverter``
     - A2 of ``spare_2_aoi``
   * - ``spare_2_aoi``
     - AOI21x1
     - 2
     - (64.530, 108.270)
     - input of ``grants_owed[1]``
     - A1: QN of ``spare_2_flop``. A2: from ``spare_2_nand``. B:
       ``_03769_``
     - D of ``spare_2_flop``
   * - ``spare_7_inverter``
     - INVx2
     - 7
     - (52.326, 146.070)
     - ``grants_owed[1]``, true
     - A: QN of ``spare_2_flop``
     - B of ``spare_7_nand``
   * - ``spare_7_nand``
     - NAND2x1
     - 7
     - (52.542, 146.070)
     - NOT (``credit_grant`` AND ``grants_owed[1]``)
     - A: from ``spare_8_buffer``. B: from ``spare_7_inverter``
     - A2 of ``spare_7_aoi``
   * - ``spare_7_aoi``
     - AOI21x1
     - 7
     - (53.190, 146.070)
     - input of ``grants_owed[2]``
     - A1: QN of ``spare_7_flop``. A2: from ``spare_7_nand``. B:
       ``_03769_``
     - D of ``spare_7_flop``
   * - ``spare_1_aoi``
     - AOI21x1
     - 1
     - (38.502, 108.270)
     - NOT (bit 1's old input OR the ID load), with A1 and A2 joined as a
       NOR2
     - A1, A2: ``_05506_``, the old D net of ``u_apb.apb_prdata[1]``. B:
       ``_05543_``, the ID load
     - A and B of ``spare_1_nand``
   * - ``spare_1_nand``
     - NAND2x1
     - 1
     - (37.854, 108.270)
     - bit 1's old input OR the ID load, with A and B joined as an inverter
     - A, B: from ``spare_1_aoi``
     - D of ``u_apb.apb_prdata[1]``
   * - ``spare_1_nor``
     - NOR2x1
     - 1
     - (38.178, 108.270)
     - NOT (bit 8's old input OR the ID load)
     - A: ``_05540_``, the old D net of ``u_apb.apb_prdata[8]``. B:
       ``_05543_``
     - A of ``spare_1_inverter``
   * - ``spare_1_inverter``
     - INVx2
     - 1
     - (37.638, 108.270)
     - bit 8's old input OR the ID load
     - A: from ``spare_1_nor``
     - D of ``u_apb.apb_prdata[8]``

Every term comes from a net of release 3.0's netlist, so no spare gate is spent
on one. The credit register's old input, ``_05202_``, is the AND2 of the
response valid register (``_05179_``) and the released reset, which is the
inverter ``_09979_`` on ``_03769_``. ``_05202_`` keeps its other loads, and the
two terms of that AND2 become the change's. ``_03769_`` is the clock domain's
reset as the reset synchronizer's wrapper gives it, inverted, so it is 1 while
``rst_sync_n`` is 0, and in scan test it follows ``rst_n``. The ID load
``_05543_`` is the AND4 that drives the C input of the AO221 ahead of the AO32
at the D input of each ID bit that reads 1, with the inverse of ``apb_pwrite``
on its D input. It is the term under which the APB data register is loaded with
the ID. Bits 1 and 8 read 0 in the old ID, so their new inputs are the old
inputs OR the ID load, and a SCRATCH or forwarded read passes as before. The
term finders take the ID load from bits 17 and 30, which read 1 in both IDs,
and stop when the two bits do not share it.

The change touches 35 nets. Nineteen are new, one on the output of each spare
gate used. Sixteen exist already: ``_07862_``, ``net581``, ``_05179_``,
``_03769_``, ``_05202_``, ``_05543_``, ``_05506_``, ``_05540_``, the QN nets
of the three spare flops (``spare_N_flop_scan_out``) and the tie nets of
groups 1, 2, 3, 7 and 8. The groups keep these cells:

======  =============================================  ==================================================
Group   Spare cells left                               Used by revision 3.3
======  =============================================  ==================================================
0       inverter, NAND, NOR, AOI, buffer and flop      none
1       buffer and flop                                inverter, NAND, NOR and AOI
2       buffer                                         inverter, NAND, NOR, AOI and flop
3       inverter, NAND, buffer and flop                NOR and AOI
4 to 6  inverter, NAND, NOR, AOI, buffer and flop      none
7       buffer                                         inverter, NAND, NOR, AOI and flop
8       none                                           inverter, NAND, NOR, AOI, buffer and flop
9       inverter, NAND, NOR, AOI, buffer and flop      none
======  =============================================  ==================================================

Of the top's 60 spare gates and flops, 38 are left, and the bank's spare
cells are untouched.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The first plan (commit ``372d808``) formed ``credit_grant`` in turn from
``grants_done``, the ``clk_ready`` term, an inverter and the response valid
register, five gates after the flops, so that the count's next states lay
seven and eight gates from flop to flop. It took 20 spare gates and spread the
count over groups 2, 3, 7 and 8, with its flops in groups 7, 2 and 3. After the
route its worst changed path had +70.1 ps of setup at SS. The plan was
redrawn to shorten these paths, because a metal-only change has no repair
step to fall back on. ``credit_grant`` became the one AOI21 two levels after
the flops, and the flops moved to groups 8, 2 and 7. The first sign-off runs
of the redrawn plan found the slew at ``credit_grant``'s five loads over the
320 ps limit (354 ps at SS, commit ``d35571c``), since one AOI21x1 drove them
across groups 2, 3 and 7. ``spare_8_buffer`` now drives the three loads in
groups 2 and 7, and the AOI21 keeps the two in group 3 and the buffer.

The figures after the route are read in the layout's own constraints at
1.0 ns on the extracted wires, setup at SS and hold at FF, on every path
through a new net.

===========================================  ============  =====================  ===================  ========================
Plan                                         Logic spares  Setup at SS, worst     Hold at FF, least    Run
===========================================  ============  =====================  ===================  ========================
first, ``credit_grant`` five gates deep      20            +70.1 ps               not recorded         commit ``f9754f8``
redrawn, ``credit_grant`` two levels deep    18            +216.0 ps              +69.7 ps             commit ``f9754f8``
redrawn, with ``spare_8_buffer``             19            +267.2 ps              +69.4 ps             ECO stage, ``d35571c``
===========================================  ============  =====================  ===================  ========================

In the ECO stage's run of commit ``d35571c`` the worst setup path runs through
``credit_grant`` into ``ms_qrsp_credit_reg``, and the least hold is at the
input of ``grants_owed[1]``. Before the route, on placement estimates, the same
paths read +220.4 ps and +73.5 ps. The 35 changed nets were routed with no
violation in 1,041.3 um of wire, and the whole layout kept release 3.0's
slack, +16.7 ps of setup at SS and +16.9 ps of hold at FF.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

The RTL, testbench, constraints and layout scripts of release 3.2 stay as they
are, so make still rebuilds release 3.0's DEF and GDS at both levels. The RTL
change and the bench change are patches under ``eco/``, which ``make
eco-tree`` applies to a copy of the release sources. The copy is synthesized
as the reference for equivalence, and CI runs its bench, coverage and mutants
beside the base's. The bench patch starts the mesh agent at 0 query-response
credits after every ``rst_n`` and checks the grants and returns edge by edge.

The ECO is a stage of the flow on release 3.0's routed slice database, written
as plain tool commands, that finds every object by query from named registers
and ports and stops when the structure found is not the one expected. It adds,
removes, resizes and moves no cell, fill included. Its steps are these:

#. The spare cell plan is applied to release 3.0's netlist by script, with the
   terms found by the revision's own term finder, and the six changed cones
   (the three bits of the count, ``ms_qrsp_credit_reg``, ``apb_prdata[1]`` and
   ``apb_prdata[8]``) are proved equal to the copy's synthesis. The same check
   on the released netlist must fail on all six.
#. The connection step opens the routed database, finds the terms again by
   query, checks that every spare of the plan is still free and that each
   spare flop hangs on an ungated ``clk`` leaf, and makes the plan's 63
   connections. It reads setup at SS and hold at FF through every new net and
   removes the wires of the changed nets. The connected netlist is proved
   again cone by cone.
#. The changed nets are routed alone on M2 to M4, in a session loaded from the
   DEF with every other net held as special wiring, and a route that leaves a
   violation stops the stage. Their wiring is spliced into the connected DEF.
   The bank copies are clocked up to +8.9 ps from the top at SS against the
   10 ps window and flat hold is +10.8 ps at FF (release 3.2 run), so the
   router must move no clock trunk or neighbour.
#. The finishing session records the layers of the changed nets, times the
   extracted layout at every corner and reads the changed paths again. Views
   and the GDS, with the release bank's, follow as for the release.

No repair step runs, because every repair adds or resizes cells. A miss is
fixed by choosing other spares, by moving loads onto a spare buffer, or by a
spare buffer or inverter pair as delay.

The ECO has one sign-off configuration per grade, ``snoop_slice_eco3`` and
``snoop_slice_eco3_850``. Each includes that grade's locked slice limits
unchanged, names the patched copy as its design and the copy's synthesis as
the reference netlist, takes the ECO's DEF and GDS, the release 3.0 bank views
and the bank's sign-off run of its grade, and keeps the constraints of the
release 3.2 modes. Its frozen table starts from release 3.0's final slice DEF
and keeps the ports, pins, pin order, outline, placement, base layers and
clock tree with no exception, since the spare flops are already sinks of the
tree and the spare gates keep their places. The goals follow from the change:

* Cells added, removed, resized and moved are 0, because the change is made in
  metal alone.
* Nets rerouted are at most 35, the count of changed nets, because every other
  net is held during the route.
* M5 to M9 and V4 to V8 are frozen, so that the count of changed masks is
  fixed. The route runs on M2 to M4 and its vias land on M1, so the ECO
  changes the masks of M1 to M4 and V1 to V3.
* Power keeps release 3.2's goals of 131.3 mW at 1.0 GHz and 120.3 mW at
  850 MHz (Release 3.1, Grades), because no cell is added.

At commit ``eecc1c5`` ``make signoff`` rebuilds both levels of release 3.0,
builds the ECO on the slice, signs off the bank and the ECO in both grades, and
then runs the own checks on the ECO's database: the four-state simulation of
the patched RTL with the count's check and its self-test, the cone checks, the
revision's bench on release 3.0's RTL, on which the credit tests and the ID
test must fail, the scan shift simulation through every chain with each bank
bypassed, the layout targets, and flat timing and macro slack in each grade.

The functional ECO that was planned as the fallback, with new cells and a
sign-off configuration of its own per grade, was not needed, because the
change fitted 22 of the hub's 60 spare gates and flops and met timing with
them after the route.

Revision 3.3 is not delivered, since it keeps the fault that release 3.4
mends. Its patches are the first of the slice's patched copy, and its ECO
stage, plan, scripts and sign-off configurations stay in the tree outside the
build and run at commit ``eecc1c5``, the last that builds it.

Release 3.4: a register access that ``rst_n`` cuts
--------------------------------------------------

Up to revision 3.3 the ``clk`` side of the register handshake cleared its
answer, ``response_error`` and ``response_data``, at the first edge of a
``rst_n``, while an acknowledge raised before the reset could already be in the
APB side's synchronizer. The APB side then took the cleared answer and ended
the access without PSLVERR, a read with 0, up to about two ``apb_pclk`` cycles
after the reset. It served every ``clk`` register read and a BIST start that
the ``clk`` side had accepted and the reset then stopped. The interface
specification requires PSLVERR, and a read of 0, for a reset asserted up to one
``clk`` cycle before ``apb_pready`` rises, and allows a normal end with the
value taken before the reset in that last cycle (Snoop filter slice
interfaces, APB registers).

Change
~~~~~~

* The answer has no reset. The ``clk`` side writes it only when it takes a
  request or ends the start check, so it is stable while the synchronized
  request or acknowledge is high, across ``rst_n`` too, as the crossing entry
  of scheme qualified states.
* A void mark tells the APB side that the reset overtook the answer. The flag
  ``answer_void`` is set by the synchronized reset and held until the
  ``clk`` side has seen the request low, and the mark is that flag ORed with
  the synchronized reset itself, which the reset synchronizer asserts at once.
* The APB side takes the answer as before, at the edge that raises
  ``apb_pready``, and ``apb_pslverr`` alone also takes the mark there. A reset
  asserted at least one ``clk`` cycle before that edge reaches the register
  within the 1.0 ns bound of every path from ``rst_n`` and from ``clk`` into
  ``apb_pclk``, so the access ends with PSLVERR. One asserted within the last
  cycle may be taken either way, and the register has a whole ``apb_pclk``
  cycle to settle before the master samples it.
* ``apb_prdata`` is 0 while ``apb_pslverr`` is 1, so a read that ends with
  PSLVERR returns 0 and one that ends without it returns the held answer, and
  no mixture of the two is possible. The register that held ``apb_prdata``
  is now ``apb_prdata_reg``, and the port is its AND with the inverse of
  ``apb_pslverr``.
* ID reads 0x5346_0304, so that a slice with the mend can be told from one
  without it. CONFIG is unchanged.

Only one register samples the mark, because two that sampled it at the same
edge could settle differently. The mark's crossing has its own sign-off entry
of scheme other, whose reason the bench tests by sweeping ``rst_n`` across an
access of every ``clk`` register (testbench guide, Release 3.4 test).

Layout
~~~~~~

The change adds an AND gate to each ``apb_prdata`` bit, a flop and a few gates
on the ``clk`` side and an input to ``apb_pslverr``, and removes the reset
from 33 flops, whose logic synthesis merges with the read multiplexer. That is
more than the hub's spare cells can carry in metal, so release 3.4 is a new
layout of the slice, made by the level flow from the patched copy with release
3.0's bank, floorplan, constraints and scripts. Revision 3.3's change is part
of the copy (its RTL patch comes first), so the new layout carries both, and
the spare cells are all free again.

Every pin stays where release 3.0 has it, so that the chip's wiring to the
slice stays. The north and south pins and ``clk`` are placed by script from
fixed slots, and the home-node pins along the west edge, which the pin placer
orders by the hub's cells, are placed from a table of release 3.0's routed
DEF (``flow/snoop_slice/west_pins_3.0.tcl``, written by
``scripts/pin_table.py``). Sign-off's frozen table holds the ports, pins, pin
order and outline to release 3.0's DEF. Placed freely, the pin placer had moved
108 of the 117 west pins within their window.

``make rel-tree`` applies the patches of ``eco/`` in order to a copy of the
frozen sources in ``build/r34``: the RTL patches of revision 3.3 and release
3.4, then their bench patches. The copy is synthesized into
``build/snoop_slice_r34`` and laid out there, while release 3.0's slice is
still routed in ``build/snoop_slice`` from the frozen RTL, for the DEF that
holds its pins. The slice has one sign-off configuration per grade,
``snoop_slice_r34`` and ``snoop_slice_r34_850``, which include the grade's
locked limits unchanged, name the copy as the design and take release 3.0's
bank views and the bank's run of the grade.

The layout met every limit of both grades at sign-off with release 3.0's
constraints and scripts unchanged. Its setup margin at 1.0 GHz is +7.0 ps,
against revision 3.3's +24.7 ps, on ``hn_rsp_ready`` into an egress clock gate
and on the BIST flag into a queue macro, whose shared net carries hold buffers
for the macro's hold (run record Release 3.4 run). ``make signoff`` routes
release 3.0's slice as well, since the frozen table reads its DEF, but signs
off and hands off release 3.4 alone.
