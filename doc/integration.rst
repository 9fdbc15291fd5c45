Integration notes
=================

The snoop filter slice (``snoop_slice``) is a hard macro, placed once in each
home-node slice between the home-node pipeline on its west edge and the mesh
stop on its north edge. It holds four copies of the bank partition
(``snoop_bank``), the top's logic and two queue macros, and it is signed off at
its own level. You place it, connect its pins and supply straps, run its BIST
and scan, and time it in the chip with the hand-off views. Every figure
below names the run or commit it comes from. The ports, messages and registers
are specified in Snoop filter slice interfaces, and the budgets are derived in
the Snoop filter slice specification.

Outline and pins
----------------

The slice is 382.320 x 254.880 um, with its origin at the lower left corner
(release 2.0 run). Its abstract blocks M1 to M9
over the whole outline, so the chip routes no signal across it below the kit's
pad layer. All signal pins lie on the edges named below, on the layers given.

======================================  =====  =====  =====  =================================
Pins                                    Count  Edge   Layer  Extent along the edge (um)
======================================  =====  =====  =====  =================================
``hn_*``, ``clk``, ``rst_n``            118    west   M4     y = 90.7 to 164.2, along the hub
``ms_*``                                190    north  M7     x = 1.2 to 128.7, over bank NW
``apb_*``, ``scan_*``, ``test_mode``    123    south  M7     x = 1.2 to 183.0, over bank SW
======================================  =====  =====  =====  =================================

The banks stand in two rows with their pins facing the middle band. NW and NE
are unmirrored (R0), SW and SE are mirrored about the X axis (MX). Each bank is
184.896 x 89.640 um.

====  ========================  ===========
Bank  Origin (um)               Orientation
====  ========================  ===========
NW    (0.240, 165.240)          R0
NE    (197.136, 165.240)        R0
SW    (0.240, 0.000)            MX
SE    (197.136, 0.000)          MX
====  ========================  ===========

TSV field
---------

The stacked cache die's TSV field lies inside the slice, on its horizontal
midline and 60% of the way east, at (131.112, 102.640) to (327.672, 152.240) um,
196.560 x 49.600 um (10.0% of the slice, fixed since release 1.0). The field and a 1 um keep-out around it, (130.112, 101.640) to
(328.672, 153.240) um, hold no cells and no routing on M1 to M7. Only the
slice's M8 and M9 supply straps cross it. You must place the slice so that this
rectangle lies over the cache die's TSV field. Your own grid may cross the
field above M9.

Power
-----

The slice has one supply pair, VDD and VSS. Its M9 straps are its supply pins,
and the M8 straps below them join the M7 straps of the top and the banks' M6
pins. Both layers run the whole length or width of the slice. The positions are
the strap centres, measured from the slice's origin, in the layout of the
release 2.0 run.

=====  ==========  =====  =====  ============================  ============================
Layer  Direction   Width  Pitch  VSS centres                   VDD centres
=====  ==========  =====  =====  ============================  ============================
M8     horizontal  1.6    10.8   y = 4.0 + 10.8 k, 24 straps   y = 6.6 + 10.8 k, 23 straps
M9     vertical    1.6    21.6   x = 4.0 + 21.6 k, 18 straps   x = 6.6 + 21.6 k, 18 straps
=====  ==========  =====  =====  ============================  ============================

Your grid must connect to every M9 strap from the layer above, with vias spread
along the strap. The static IR figures below assume that each M9 strap is held
at the supply over its whole length, because no bump map was available. The drop
in your grid down to the straps adds to them.

=====  =================  =================  ========  ===========================================
Level  Drop at 1.0 GHz    Drop at 850 MHz    Share     Run
=====  =================  =================  ========  ===========================================
bank   0.306%             0.259%             1% of 3%  sign-off, release 3.4 run
top    0.815%             0.755%             2% of 3%  sign-off, release 3.4 run
=====  =================  =================  ========  ===========================================

The drops of the two levels add, so a bank's cells see at most 1.121% at
1.0 GHz. The figures are estimates. They rest on the macros' stated powers
(3.0 mW for each 256x128, 1.2 mW for each 256x32 and 2.5 mW for each 128x64
macro) and on the cells' power under the testbench's workload activity, at
1.0 GHz 22.8 mW a bank and 100.4 mW for the slice, and at 850 MHz 21.1 mW and
93.1 mW (sign-off, release 3.4 run).

Clocks
------

``clk`` runs at 1.0 GHz in the functional and BIST modes of the 1.0 GHz grade
and at 850 MHz (1.176 ns) in those of the 850 MHz grade, and at 100 MHz in
scan shift in both. One layout serves both grades, signed off in each.
``apb_pclk`` runs at 100 MHz and is asynchronous to ``clk``. Both
enter on their own pins and need no phase relation to your clocks beyond the
port budgets below. ``apb_pclk`` may be stopped while ``clk`` runs, and traffic
does not depend on it. Before the first access, reset the APB domain with
``apb_pclk`` running.

Clock insertion
---------------

The insertion delay is the mean clock arrival at the registers, counted from
the level's ``clk`` pin. The bank's figure is its own, from its ``clk`` pin,
and the slice's includes the top's trunk to the banks. The slice's tree is
built so that every bank copy's registers are clocked together with the top's,
and flat timing allows 10 ps between each copy's mean and the top's at both
corners. At SS the mean register arrival at the slice, of the top's registers
and of every copy's, is at most 390 ps. The figures of one level differ between
analyses (sign-off, the views' clock latency file and flat timing), so you
should compare figures of one analysis only.

The release 3.4 run gives the figures below, in ps, with the sign-off
parasitics, from flat timing, the bank's hand-off session and the bank
layout's clock latency file (runs, Release 3.4 run). The clock tree does not
depend on the grade.

=========================================  ===========  ===========
Figure                                     SS           FF
=========================================  ===========  ===========
bank, own registers after its ``clk`` pin  184.4        111.8
bank views' mean register latency          164.8        102.7
slice, top's registers                     331.5        213.2
slice, each bank copy's registers          329.2-334.3  216.2-218.7
=========================================  ===========  ===========

The slice's ``clk`` pin stands on the west edge at y = 127.452 um, the hub's
middle, where the trunk starts, and the bank's at x = 91.6 um on its pin edge.
The slice's port budgets count from the mean arrivals above, so your clock
tree must allow for the slice's 331.5 ps at SS.

Port budgets
------------

Every budget, in ps, counts from the mean clock arrival at the level's
registers at the SS corner, and every minimum is 0. Your logic outside the
slice gets the rest of the cycle. The hand-off constraints count each delay from the clock pin of
sign-off's reference register, and a plain-number file stands beside each of
them (How to time the constraints). The test ports take 40% of their clock's
period, so their budget follows the grade in the func and BIST modes.

======================================  ==========  ================  ================  ============================
Ports                                   Clock       func, bist at     func, bist at     shift, both grades
                                                    1.0 GHz           850 MHz
======================================  ==========  ================  ================  ============================
``hn_*``                                ``clk``     470 in and out    470 in and out    470 in and out
``ms_*``                                ``clk``     650 in and out    650 in and out    650 in and out
``apb_*``                               apb_pclk    4,000             4,000             4,000
``scan_in[15:0]``, ``scan_out[15:0]``   ``clk``     400               470.4             4,000
``scan_in[16]``, ``scan_out[16]``       apb_pclk    4,000             4,000             4,000
``scan_enable``, ``scan_bypass[3:0]``   ``clk``     case value 0      case value 0      4,000
``test_mode``                           static      case value 0      case value 0      case value 1
``rst_n``                               ``clk``     1,000, no hold    1,176, no hold    4,000, test input with hold
``apb_presetn``                         apb_pclk    10,000, no hold   10,000, no hold   4,000, test input with hold
======================================  ==========  ================  ================  ============================

In the func and BIST modes the reset pins are asynchronous. Each is bounded
to one period of its clock (``set_max_delay``) and has no hold check. In scan
shift the reset bypass makes each of them drive its domain directly, so each
is a test input of its clock with 40% of the 10 ns period and a hold check,
like the scan inputs.

Inside the slice, one constraint set per grade holds for all four placed
copies of the bank in the func and BIST modes, and 5,000 ps in scan shift in
both grades (Snoop filter slice specification, Release 3.2). Each budget lies
inside the window that release 3.4's layout leaves, but not in its middle.
``make port-windows`` on the release 3.4 run's layout read both sides in the
timer that sign-off runs, in ps:

======================  =======  ================  =======  ==================
Bank ports              1.0 GHz  Window at 1.0 ns  850 MHz  Window at 1.176 ns
======================  =======  ================  =======  ==================
inputs but ``rst_n``    665      613.4 to 702.3    753      613.4 to 878.3
``rst_n``               382      334.7 to 448.9    470      334.7 to 624.9
outputs                 751      687.2 to 767.9    839      687.2 to 943.9
======================  =======  ================  =======  ==================

In both grades the input budget lies 7.2 ps and the output budget 23.4 ps
above the middle of its window, and the ``rst_n`` budget 9.8 ps below it. The
bank therefore keeps less margin than the top at its inputs and outputs
(37.3 against 51.6 ps and 16.9 against 63.8 ps at 1.0 GHz) and more at
``rst_n`` (66.9 against 47.3 ps). The lower end of each window is the top's
worst side (bank SE's ``req_data[13]``, bank SE's ``rst_n`` and bank NE's
``rsp_valid``), with each copy's clock offset taken at the 10 ps that flat
timing allows. The upper end is the budget plus the bank's own slack at its
worst port (``bist_addr[1]``, the reset tree and ``scan_out[15]``), sign-off's
reading for the inputs and the reading without the reconvergence credit for
the outputs, because your register at the far end shares none of the bank's
tree. ``bist_mode``, which the BIST controller drives while ``clk`` runs, is
one of the inputs. Flat timing across both levels, in the release 3.4 run,
shows that each grade's set holds in every placed context. Its budget check
passes for every copy in every mode at both corners, on each of the 664 timed
port sides in the func and BIST modes and the 666 in scan shift.
``test_mode`` and ``scan_enable`` are held by case values and not timed in func
and BIST, and ``test_mode`` in shift. The same run gives the worst boundary
slack of each copy over the three modes at 1.0 GHz.

====  ==========  ==========  ==================================================================
Bank  Setup (SS)  Hold (FF)   Worst setup path
====  ==========  ==========  ==================================================================
NW    +202.3 ps   +53.8 ps    into the bank, from the ingress queue of lane 0 to ``req_data``
NE    +148.9 ps   +71.7 ps    out of the bank, from ``rsp_valid`` to the ``hn_rsp`` register
SW    +227.8 ps   +49.6 ps    into the bank, from the end of bank NE's chain segment to ``scan_in``
SE    +137.6 ps   +98.4 ps    into the bank, from the ingress queue of lane 3 to ``req_data``
====  ==========  ==========  ==================================================================

The port nearest its budget is bank SE's ``rst_n`` in the func and BIST modes
(326.9 ps of 382 ps at SS at 1.0 GHz) and bank SE's ``scan_in[13]`` in scan
shift (4,691.7 ps of 5,000 ps at SS). The flat design meets timing in every
mode at both corners, with a worst setup slack of +7.0 ps at 1.0 GHz and
+183.0 ps at 850 MHz (func and BIST, SS) and a worst hold slack of +11.3 ps
(FF) in both. The start and end of a BIST run are timed at the main clock: the
flag paths from the top's ``u_bist.bist_mode`` and each copy's
``u_bist.active`` keep +7.6 ps of setup at 1.0 GHz and +25.1 ps of hold, and
each copy's ``bist_mode`` pin needs at most 555.1 ps (NE) of its 665 ps
budget.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage reset synchronizer,
and in scan test (``test_mode`` at 1) each drives its domain directly. Every
ready, valid and credit output falls as soon as the reset pin of its domain is
asserted. Keep the following rules:

* After ``rst_n`` rises, ``hn_req_ready`` stays 0 while every bank writes its
  256 sets (about 260 cycles). The slice grants the mesh stop its
  query-response credits only after this clear (Mesh stop below).
* ``rst_n`` clears every set of the slice. Assert it only together with the
  clusters' reset, in which every cluster invalidates this slice's lines and
  drops its fills and write-backs in flight, or after every cluster has written
  back and invalidated the lines of this slice. A line that a cluster keeps
  across the clear is no longer tracked, and a later read-unique by another
  cluster would be told that there are no other holders.
* Reset your ends of ``hn_req``, ``hn_rsp`` and the three mesh-stop channels
  together with ``rst_n``, and drop every answer that belongs to a message sent
  before the reset. One generation bit separates answers across a reset, so no
  answer from before one reset may still be in flight when the next one ends.
* ``apb_presetn`` alone touches only the APB slave and can be asserted at any
  time. Traffic and a running BIST go on.

Home-node pipeline
------------------

* Send every coherent read, read-unique or evict to the slice on ``hn_req``,
  and hold it until ``hn_req_ready`` is 1. Responses return on ``hn_rsp`` in any
  order, and you match them by ``txn``. Keep ``txn`` unique among your
  outstanding requests.
* Accept the write-back of a line that a back-invalidate removes into a buffer
  reserved for it, without sending a request to the slice and without waiting
  for any filter response. Reserve one such buffer for each pending entry of
  the slice (4 banks times ``PENDING_QUERIES``, 48). The owner acknowledges the
  back-invalidate only after this write-back is accepted, and the set stays
  held until then, so a write-back queued behind ``hn_req`` could wait forever
  on the held set. Send no evict for such a line.
* Keep at most one read or read-unique of a line outstanding, from its request
  until the cluster has taken its fill.
* Send every fill to the clusters through the mesh stop, so that the mesh stop
  sees each fill before it forwards a later query or back-invalidate of that
  line.

Mesh stop
---------

* Grant the slice ``QRY_CREDITS`` query and ``BINV_CREDITS`` back-invalidate
  credits at reset, and return one credit per message taken.
* Start every ``rst_n`` with no query-response credit, and send query
  responses and acknowledgements only against credits that the slice gives
  you on ``ms_qrsp_credit``. Every rising edge of ``clk`` at which you sample
  ``ms_qrsp_credit`` at 1 gives you exactly one credit, also on consecutive
  edges. After each ``rst_n`` the slice grants ``QRSP_CREDITS`` (4) credits
  once its array clear has ended, and then returns one for every answer that
  it takes.
* Be out of your own reset and count these credits from edge 262 after
  ``rst_n`` rises at the latest, where edge 1 is the first edge that samples
  ``rst_n`` at 1. The first grant is sampled there at the earliest, and a
  grant that your end misses is lost until the next ``rst_n``. The interface
  specification gives the rule edge by edge (Snoop filter slice interfaces,
  Credits).
* Hold a query or back-invalidate for a line until each of its targets has
  taken every fill of that line that the home node granted before it. A fill is
  granted once the slice has answered the read that asked for it. A query that
  overtakes a granted fill is answered "not held", the way is reused, and the
  fill then leaves a cluster holding a line that the slice no longer tracks.
* Deliver exactly one answer from each target of a query, and exactly one
  acknowledgement from each target of a back-invalidate, sent after the target
  has invalidated the line and the home node has accepted any write-back of it.
* Copy the id into every answer and acknowledgement, and set the kind bit.

Memory BIST
-----------

The BIST controller runs March C- with eight data backgrounds over all 22
macros at the main clock. It destroys the array contents, so start it only
while no cluster holds lines of this slice, after the same flush as for
``rst_n``. The slice refuses a start while any request is in flight. Run it
over APB as follows (register map in Snoop filter slice interfaces, APB
registers).

====  ==============================  ===================================================================
Step  Access                          Expected
====  ==============================  ===================================================================
1     read STATUS until bit 0 is 1    ``clk_ready``: the ``clk`` domain is out of reset and not clearing
2     write 0x1 to BIST_CTRL          no PSLVERR: BIST has started. PSLVERR: traffic was live, try again
3     read STATUS until it is 0x5     ``bist_done`` and ``clk_ready`` are 1 and ``bist_busy`` is 0
      or 0xD
4     read STATUS bit 3               ``bist_pass``, the go/no-go result: 1 when every macro passed
5     read BIST_FAIL                  one fail flag for each of the 22 macros, all 0 on a pass
6     read BIST_CYCLES                cycles from the accepted start to ``bist_done``
====  ==============================  ===================================================================

A run of all 22 macros takes 20,758 ``clk`` cycles (20.8 us at 1.0 GHz),
within the specification's limit of 40,000 (sign-off's testbench run ``bist``,
release 3.4 run). While it runs, ``hn_req_ready`` is 0. Between
the march and ``bist_done`` the banks clear their arrays, and ``clk_ready``
reads 0 for about 260 cycles, so a poll in step 3 that reads ``clk`` registers
instead of STATUS ends with PSLVERR then.

Scan
----

The slice has 17 scan chains. Chains 0 to 15 shift on ``clk`` and each runs
through one segment of the top and then one segment in each bank, in the order
NW, NE, SW, SE. Chain 16 holds the APB domain's flops and shifts on
``apb_pclk``. Scan shift runs at 100 MHz on the functional clock pins. A chain
marked inverted gives out the complement of what was shifted in.

``scan_bypass[p]`` makes chains 0 to 15 skip the segments of bank p (0 NW,
1 NE, 2 SW, 3 SE), so a chain stays whole with any bank left out. The lengths
below are those of release 3.4's layout with its spare flops, as the scan
shift simulation on the routed netlists of the release 3.4 run traced them
with no bank bypassed and with each bank bypassed in turn. Every bank copy
gives the same figure, so one column serves all four bypass settings.

=================================  ==========  ===  =========  ===========  ========  =================  ========
Chains                             Clock       Top  Each bank  No bypass    Inverted  One bank bypassed  Inverted
=================================  ==========  ===  =========  ===========  ========  =================  ========
0, 1, 3, 4, 6, 8, 9, 11, 12, 14    ``clk``     158  191        922          no        731                yes
2, 5, 7, 10, 13                    ``clk``     158  192        926          no        734                no
15                                 ``clk``     159  192        927          yes       735                yes
16                                 apb_pclk    73   none       73           yes       73                 yes
=================================  ==========  ===  =========  ===========  ========  =================  ========

The stitch takes the spare flops (Spare cells below) as it takes every other
flop and splits each level's flops evenly by location, so the segments of a
level differ by one flop at most.

======================  ==========================================================================================
Control                 Use
======================  ==========================================================================================
``test_mode``           1 for the whole scan test. It replaces each macro's read data by its own registered write
                        data, so the logic behind the macros can be captured, and it lets the reset pins drive
                        their domains directly. 0 in functional use
``scan_enable``         1 to shift, 0 to capture. It is also the test enable of every clock gate
``scan_bypass[3:0]``    static during a test. 0 in functional use
======================  ==========================================================================================

Spare cells
-----------

Both levels hold groups of spare cells for a change in the metal layers alone:
20 groups in a bank, over its two logic columns, and 10 at the top, in the hub.
A group holds an inverter, a two-input NAND and NOR, an AOI21, a buffer and a
scan flop, with every input on the net of its own tie cell (``spare_N_low``)
and every output open. The cells are locked, and the gates and tie cells are
dont_touch, so your change finds them where the list puts them. The flop hangs
on an ungated leaf of ``clk`` and sits in a scan chain, so its clock needs no
work, but a change that gives its data input a function changes what scan
captures in it.

To use a spare gate, you disconnect its inputs from ``spare_N_low``, connect
them and its output to the nets of the change, and route those nets (The
slice's patched copy below). In release 3.4 every spare cell is unused.
``LEVEL_spares.txt`` in the hand-off lists every spare cell with its group,
kind, cell, place and orientation, taken from the final DEF. For a layout
changed in metal it also marks each cell that the change uses with its
function, and ``make handoff`` stops when a cell whose inputs have left the
tie net is not marked or a marked one is still tied.

The slice's patched copy
------------------------

The RTL and the testbench are frozen, so every later change of the slice is a
patch under ``eco/``, and ``make rel-tree`` (``flow/release.mk``) applies them
in order to a copy of the frozen sources in ``build/r34``: ``rtl.patch``
(revision 3.3) and ``rtl_3.4.patch`` (release 3.4) to the RTL, then
``tb.patch`` and ``tb_3.4.patch`` to the testbench and the design description.
Each patch opens with a line that says what it changes, and each applies with
no fuzz on top of the ones before, so a patch that no longer fits stops the
build. Release 3.4's slice is synthesized from the copy and laid out by the
level flow in ``build/snoop_slice_r34``, with release 3.0's bank, floorplan,
constraints and scripts. ``REL`` and ``REL_NUMBER`` in ``flow/release.mk`` name
the build folders, the sign-off configurations (``signoff/snoop_slice_REL.toml``
and ``signoff/snoop_slice_REL_850.toml``) and the hand-off folder.

Revision 3.3, which is not delivered, was built by an ECO stage in the metal
layers alone, on release 3.0's routed slice with the top's spare cells. That stage (``flow/eco.mk``),
its plan, scripts and sign-off configurations stay in the tree outside the
build, and run at commit ``eecc1c5``. A later metal-only change on release
3.4's layout would take the stage over with release 3.4's database as its
start.

=============================  ===========================================================================
Target                         Does
=============================  ===========================================================================
``make rel-tree``              the patched copy in ``build/r34``
``make rel-synth``             synthesis of the copy
``make rel-gds``               the slice laid out from the copy, to GDS, with release 3.0's bank
``make rel-views``             the slice's LEF, Liberty at each corner and SPEF
``make rel-bench-earlier``     the release 3.4 bench on release 3.0's RTL, where revision 3.3's tests and the
                               ID test must fail, and on revision 3.3's RTL, where the release 3.4 test and
                               the ID test must fail and every other test must pass or fail on its reads of
                               ID alone
``make own-checks-rel``        the own checks on the slice: four-state simulation of the copy's RTL with
                               its self-test, the bench on earlier RTL, scan shift, layout targets, and flat
                               timing and macro slack in each grade
``make signoff``               the bank of release 3.0 and the slice of release 3.4 to GDS, sign-off of both
                               in both grades, and the own checks on the slice
=============================  ===========================================================================

Hand-off views
--------------

``make handoff`` builds release 3.4's views, each from its layout and its
1.0 GHz sign-off extraction: the bank's into ``build/handoff/snoop_bank`` and
the slice's into ``build/handoff/snoop_slice_3.4``, with the constraints of
both grades side by side. Each folder has a manifest whose first line names
the level, release 3.4 and both grades, and which gives each file's SHA-256,
the constraints of each timing model, the level's empty memory cells and the
commit it was built at. The slice's views are what you integrate, and the
bank's serve a check of the slice in context.

=======================================  ==========================================================================
File                                     Contents
=======================================  ==========================================================================
``LEVEL.gds``                            layout with the kit's cells and, at the slice, the banks merged in, but empty memory cells
``LEVEL.lef``                            abstract: outline, pins, supply straps, blockages on every layer it uses
``LEVEL_func_CORNER.lib``                timing model of func and BIST at ss, tt and ff, for both grades
``LEVEL_shift_CORNER.lib``               timing model of scan shift at ss, tt and ff
``LEVEL.v``                              routed netlist
``LEVEL.spef``                           sign-off's extraction, valid at every corner because ASAP7 has one RC set
``LEVEL_MODE_CORNER.sdc``                1.0 GHz constraints of func and bist, and shift for both grades
``LEVEL_850_MODE_CORNER.sdc``            850 MHz constraints of func and bist
``..._plain.sdc``                        beside each of these, the same constraints as plain numbers
``snoop_slice_chains.txt``               at the slice, every scan chain's length and polarity in every bypass setting
``LEVEL_spares.txt``                     every spare cell with its group, kind, cell, place and orientation
``LEVEL_empty_cells.txt``                every empty cell of ``LEVEL.gds`` with its master, count and LEF
``snoop_bank_budgets.txt``               at the bank, its port budgets in both grades and every mode
``snoop_slice_registers.txt``            at the slice, the register map with the macro of each BIST fail flag
``MANIFEST``                             SHA-256 of every file and the commit
=======================================  ==========================================================================

Memory cells in the GDS
~~~~~~~~~~~~~~~~~~~~~~~

The kit has abstracts of the memory macros only, so ``LEVEL.gds`` contains
each memory master as an empty cell, with neither shapes nor instances. You
must merge the memories' own layouts into these cells at the chip, before its
stream-out. The 32 slices of the chip place 704 of them. The counts below are
placements through the whole hierarchy, so the slice's include the five cells
of each of its four banks. The LEF files are the kit's, in
``platforms/asap7/lef``.

=======================  ===========  ============  ==========================
Master                   Bank count   Slice count   LEF
=======================  ===========  ============  ==========================
``fakeram_256x128``      4            16            ``fakeram_256x128.lef``
``fakeram7_256x32``      1            4             ``fakeram7_256x32.lef``
``fakeregfile_128x64``   0            2             ``fakeregfile_128x64.lef``
=======================  ===========  ============  ==========================

``make handoff`` reads each hand-off GDS, writes this list into
``LEVEL_empty_cells.txt`` and the manifest, and stops on an empty cell of any
other master, so a cell whose layout was lost in the merge never reaches the
hand-off. The figures above are those of the release 3.4 run's hand-off.

Budgets and register map
~~~~~~~~~~~~~~~~~~~~~~~~

``snoop_bank_budgets.txt`` in the bank's folder gives the budget of every bank
port group in ps, in each grade and mode, with ``rst_n``, the scan ports, the
case values of the test controls, the clock periods and the port drivers and
loads. It is written from the bank's sign-off constraints
(``constraints/snoop_bank``), and its figures are those under Port budgets
above. The slice's manifest names it too, since the slice's folders take the
bank's views from that folder.

``snoop_slice_registers.txt`` in the slice's folder gives every register with
its offset, access, domain, reset value and fields, the four STATUS bits, and
each BIST_FAIL bit with the instance and master of its macro in the hand-off
netlists (for example ``u_bank_ne/u_tag1.u_macro`` for bit 6 and
``u_binv_queue.u_ram_a.u_macro`` for bit 20). The offsets, the ID value and
the assignment of the fail flags are the testbench's own constants, which its
register and BIST fault tests check against the design. Access, domain, reset
and fields come from the register tables of Snoop filter slice interfaces (APB
registers, STATUS). The script stops when the two disagree, or on a table line
that it can't read. The map is read from release 3.4's patched testbench, so
ID reads 0x5346_0304 there.

How to time the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints count every port delay from the mean clock arrival
at the level's registers. Sign-off makes this concrete with a reference
register, the register whose arrival is nearest that mean, and counts each
delay from its clock pin. Each hand-off file does the same in plain commands
(``set_output_delay -clock clk -reference_pin [get_pins REG/CLK]``), so you
read the file of your mode, corner and grade and need no procedure of the
project's sign-off. Its first lines give the level, mode, corner and grade,
and name the reference register of each clock.

These files carry the signed-off contract. ``make handoff`` times each one
alone on the routed netlist and the hand-off SPEF with the clock reconvergence
credit on and off, and compares it with the project's constraints of the same
mode, corner and grade. In the release 3.4 run they agreed to 0.000 ps at
every port and in the worst setup and hold slack, with the credit on and off.
The timer counts a reference pin's arrival on the data's own side (the late
arrival for setup, the early for hold), so an output path is credited with
the whole spread between the reference register's early and late arrival:
46.6 ps in the bank and 63.3 ps for the slice's ``clk`` at SS, and 16.8 ps for
``apb_pclk`` (release 3.4 run). The func and BIST modes have the same constraints and so the
same reference register. Inputs get no credit either way. The credit is part of the
contract and not of the chip. In the chip the register at the far end of an
``hn_`` or ``ms_`` path hangs on your own clock branch, which shares none of
the slice's tree, so the derate on that branch belongs to your side of the
budget.

The ``_plain.sdc`` file beside each one gives every delay as a number counted
from the reference register's derated arrival (late for late data, early for
early data), with no clock path. It is the reading without the credit, and
``make handoff`` checks that its outputs read less than the contract by exactly
the reference register's spread and its inputs the same. The table below gives
the worst slack of each port group over every mode and corner of a grade, in
ps, with the credit (the reference-pin files) and without it (the plain
files), from ``build/handoff/port_groups.txt`` of the release 3.4 run
(``scripts/port_group_summary.py``). The shift files count in both grades.
Without the credit the slice's ``ms_`` outputs read -1.2 ps at SS in the
1.0 GHz grade (``ms_qry_data[0]``), and every other group is positive, so give
those outputs at least that much of your branch's derate or credit.

=====  =======  ============  =============  ============  ============  ===========
Level  Grade    Port group    Setup, credit  Setup, plain  Hold, credit  Hold, plain
=====  =======  ============  =============  ============  ============  ===========
bank   1.0 GHz  inputs        +37.3          +37.3         +13.9         +13.9
bank   1.0 GHz  outputs       +63.5          +16.9         +43.3         +14.5
bank   1.0 GHz  rst_n         +66.9          +66.9         +41.1         +41.1
bank   850 MHz  inputs        +125.3         +125.3        +13.9         +13.9
bank   850 MHz  outputs       +151.5         +104.9        +43.3         +14.5
bank   850 MHz  rst_n         +154.9         +154.9        +41.1         +41.1
slice  1.0 GHz  apb_inputs    +5167.4        +5167.4       +22.3         +22.3
slice  1.0 GHz  apb_outputs   +1803.1        +1786.2       +69.8         +60.5
slice  1.0 GHz  hn_inputs     +7.0           +7.0          +19.7         +19.7
slice  1.0 GHz  hn_outputs    +238.6         +175.3        +82.1         +45.6
slice  1.0 GHz  ms_inputs     +37.3          +37.3         +21.7         +21.7
slice  1.0 GHz  ms_outputs    +62.1          -1.2          +76.4         +39.9
slice  1.0 GHz  test inputs   +272.7         +272.7        +14.4         +14.4
slice  1.0 GHz  test outputs  +223.8         +160.6        +102.4        +68.5
slice  850 MHz  apb_inputs    +5167.4        +5167.4       +22.3         +22.3
slice  850 MHz  apb_outputs   +1803.1        +1786.2       +69.8         +60.5
slice  850 MHz  hn_inputs     +183.0         +183.0        +19.7         +19.7
slice  850 MHz  hn_outputs    +414.6         +351.3        +82.1         +45.6
slice  850 MHz  ms_inputs     +213.3         +213.3        +21.7         +21.7
slice  850 MHz  ms_outputs    +238.1         +174.8        +76.4         +39.9
slice  850 MHz  test inputs   +378.3         +378.3        +14.4         +14.4
slice  850 MHz  test outputs  +329.4         +266.2        +102.4        +68.5
=====  =======  ============  =============  ============  ============  ===========

Timing models
~~~~~~~~~~~~~

Each level comes with two timing models at each corner, one for the
functional modes and one for scan shift. ``make handoff`` writes each model in
a timer session of its own with one corner loaded, on the routed netlist with
the hand-off SPEF and propagated clocks. It reads the sign-off constraints of
the model's mode without port drivers, so no driving cell's delay is counted
into an arc. At the slice, every bank copy is read through the bank's layout
view of the same corner.

==========================  =====  ===============================  ==========================
Model                       Mode   Constraints                      Use
==========================  =====  ===============================  ==========================
``LEVEL_func_CORNER.lib``   func   ``constraints/LEVEL/func.sdc``   func and BIST, both grades
``LEVEL_shift_CORNER.lib``  shift  ``constraints/LEVEL/shift.sdc``  scan shift and capture
==========================  =====  ===============================  ==========================

One func model serves both grades, because its arcs and delays do not depend
on the clock period. The BIST mode has the func mode's constraints, so you time
BIST with the func model too.

The func model holds ``test_mode`` and ``scan_enable`` at 0, and at the slice
``scan_bypass`` as well, so it has no arc on these pins and none from
``scan_bypass`` to ``scan_out``. At the slice, ``rst_n`` and ``apb_presetn``
have a setup arc to their clock, from the bounded delay of the functional
modes, and their combinational arcs to the outputs that they force low, but no
hold arc. The ``scan_in`` ports keep their setup and hold arcs in func and
``scan_out`` its clock-to-output arcs, because the scan flop's cell model
checks its scan input whatever ``scan_enable`` holds.

The shift model holds ``test_mode`` at 1, so neither model has an arc on
``test_mode``. It adds the setup and hold arcs of ``scan_enable``, and at the
slice those of ``scan_bypass[2:0]`` and the combinational arcs from every
``scan_bypass`` pin to ``scan_out[15:0]``. At the slice it also has the hold
arcs of ``rst_n`` (to ``clk``) and ``apb_presetn`` (to ``apb_pclk``), which the
reset bypass makes test inputs of their clocks, and the setup and hold arcs of
``rst_n`` to ``apb_pclk``, because through the bypass ``rst_n`` also reaches the
``apb_pslverr`` register directly, which ends an access that ``rst_n`` cuts
with PSLVERR. ``make handoff`` checks that every shift model has setup and
hold arcs on each ``scan_in`` port and on ``scan_enable``, and at the slice on
both reset pins.
``build/handoff/model_arcs.txt`` lists the arcs that one model has and the
other lacks at SS. In the release 3.4 run these were the following, and no
func model had an arc that its shift model lacks.

=====  =====================================  ====================  =============
Level  Pins                                   Related pin           Timing type
=====  =====================================  ====================  =============
bank   ``scan_enable``                        ``clk``               setup, hold
slice  ``scan_enable``, ``scan_bypass[2:0]``  ``clk``               setup, hold
slice  ``rst_n``                              ``clk``               hold
slice  ``scan_enable``, ``rst_n``             ``apb_pclk``          setup, hold
slice  ``apb_presetn``                        ``apb_pclk``          hold
slice  ``scan_out[15:0]``                     ``scan_bypass[3:0]``  combinational
=====  =====================================  ====================  =============

``scan_bypass[3]`` has no setup or hold arc, because it only selects the
chain outputs behind the last bank in the chain order.

The slice's sign-off reads neither bank model. It reads the bank's layout
views ``build/snoop_bank/snoop_bank_{ss,tt,ff}.lib`` in all three modes, which
the layout writes one corner a session from its own constraints
(``constraints/snoop_bank/flow.sdc``), without port drivers and with the
layout's extraction. Those constraints leave ``test_mode``, ``scan_enable``
and ``bist_mode`` free, so the views hold the arcs of every mode, and
``make handoff`` checks that each view contains every arc of the bank's func
and shift models at the same corner. In the release 3.4 run each view held
all 444 arcs of the func model and all 446 of the shift model. Beyond them it
has the setup and hold arcs of ``test_mode`` and the pulse width and period
checks of ``clk``.

Releases and grades
-------------------

Release 3.4 is the one release of the slice that is delivered. One layout of
each level serves both grades, 1.0 GHz and 850 MHz, and is signed off in each.
Take the slice's folder with the bank's folder beside it, and mix neither with
the views of an earlier release.

No earlier release or revision is delivered, signed off or handed off any
longer, because each of them ends a ``clk`` register access that ``rst_n``
cuts after the ``clk`` side has answered without PSLVERR, a read with 0
(Snoop filter slice interfaces, APB registers). Replace their views with
release 3.4's. Release 3.4 keeps release 3.0's outline, pins, supply straps,
port budgets and bank, and its cell places, clock tree and wires are its own. A
mesh stop built for a release before revision 3.3 must follow release 3.4's
query-response credit rule at reset (Snoop filter slice interfaces, Credits).
The ID register tells the releases apart.

============  ==========================================
ID            Release
============  ==========================================
0x5346_0304   3.4, delivered
0x5346_0303   revision 3.3
0x5346_0201   releases 3.0 to 3.2 and revision 2.1
0x5346_0101   release 2.0 and revision 1.1
0x5346_0100   release 1.0
============  ==========================================

Estimates
----------

The SRAM macros have typical Liberty only. Every timing corner uses that one
view under a derate of 10% in each direction, so every figure that rests on a
macro is an estimate:

* setup and hold of every path into or out of a macro, including the BIST and
  scan capture paths through the macro bypass, and the 60 ps margin of the
  functional macro paths (at least +105.1 ps kept at SS in the flat design at
  1.0 GHz, in the release 3.4 run)
* the banks' timing models at SS and FF, whose macro arcs come from the
  typical view
* the static IR drop and the power above, which rest on the macros' stated
  powers
