Snoop filter slice interfaces
=============================

The snoop filter slice (``snoop_slice``) tracks, for one home-node slice, which of
the 32 clusters may hold each of 8,192 lines. This page gives every port and
register of the slice and of its bank partition (``snoop_bank``), the message
formats, and the outcome wherever two requests can meet on one address or
resource. You can verify the design from this page and the plan alone. The
page describes release 3.4 of the slice, the one release that is delivered.

All times are at the ports. A transfer on a valid/ready channel happens at a
rising edge of ``clk`` where both are 1. A credit is returned by a one-cycle
pulse of the credit signal, and one pulse returns exactly one credit.

Parameters
----------

====================  =====  ================================================
Parameter             Value  Meaning
====================  =====  ================================================
``PENDING_QUERIES``   12     pending-query entries per bank (6 to 12)
``WAIT_DEPTH``        4      wait buffer entries per bank
``INGRESS_DEPTH``     4      request queue entries per bank at the top
``RSP_DEPTH``         4      response queue entries per bank at the top
``QRY_CREDITS``       4      query credits granted by the mesh stop
``BINV_CREDITS``      4      back-invalidate credits granted by the mesh stop
``QRSP_CREDITS``      4      query-response credits granted by the slice
``BINV_QUEUE_DEPTH``  128    back-invalidate queue entries
====================  =====  ================================================

Addresses
---------

Physical addresses are 52 bits and lines 64 bytes. Bits PA[10:6] select the
home-node slice and are neither stored nor checked by the slice.

=====  =========  ===================================
Field  Bits       Use
=====  =========  ===================================
bank   PA[12:11]  bank 0 (NW), 1 (NE), 2 (SW), 3 (SE)
set    PA[20:13]  one of 256 sets of a bank
tag    PA[51:21]  31 bits, stored with a valid bit
=====  =========  ===================================

Messages to the mesh stop carry the slice-local line address PA[51:11] (41
bits), formed as {tag, set, bank}. The mesh stop adds its own slice number.

Top-level ports
---------------

==================  ===  =====  ============  ====================================================
Port                Dir  Width  Clock         Description
==================  ===  =====  ============  ====================================================
``clk``             in   1                    main clock, 1.0 GHz or 850 MHz by grade
``rst_n``           in   1      async         main reset, active low
``hn_req_valid``    in   1      ``clk``       request valid
``hn_req_ready``    out  1      ``clk``       request ready, from a flop, forced 0 in reset
``hn_req_data``     in   64     ``clk``       request, see below
``hn_rsp_valid``    out  1      ``clk``       response valid, forced 0 in reset
``hn_rsp_ready``    in   1      ``clk``       response ready
``hn_rsp_data``     out  48     ``clk``       response, see below
``ms_qry_valid``    out  1      ``clk``       query valid, forced 0 in reset
``ms_qry_data``     out  88     ``clk``       query message
``ms_qry_credit``   in   1      ``clk``       query credit return
``ms_binv_valid``   out  1      ``clk``       back-invalidate valid, forced 0 in reset
``ms_binv_data``    out  80     ``clk``       back-invalidate message
``ms_binv_credit``  in   1      ``clk``       back-invalidate credit return
``ms_qrsp_valid``   in   1      ``clk``       query response or acknowledgement valid
``ms_qrsp_data``    in   16     ``clk``       query response or acknowledgement
``ms_qrsp_credit``  out  1      ``clk``       query-response credit grant and return, forced 0 in reset
``apb_pclk``        in   1                    APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``     in   1      async         APB reset, active low
``apb_psel``        in   1      ``apb_pclk``
``apb_penable``     in   1      ``apb_pclk``
``apb_pwrite``      in   1      ``apb_pclk``
``apb_paddr``       in   12     ``apb_pclk``  byte address, bits [1:0] ignored
``apb_pwdata``      in   32     ``apb_pclk``
``apb_prdata``      out  32     ``apb_pclk``
``apb_pready``      out  1      ``apb_pclk``  forced 0 in APB reset
``apb_pslverr``     out  1      ``apb_pclk``
``test_mode``       in   1      static        1 in scan test, 0 otherwise
``scan_enable``     in   1      ``clk``       scan shift enable, also the clock gates' test enable
``scan_bypass``     in   4      static        bit p skips bank p's scan segments
``scan_in``         in   17     see below     chains 0 to 15 on ``clk``, 16 on ``apb_pclk``
``scan_out``        out  17     see below
==================  ===  =====  ============  ====================================================

Every ready, valid and credit output is the AND of its register and the raw
reset pin of its domain, so it falls as soon as the reset is asserted and no
port takes part in a transfer while the logic behind it is in reset. A data
output (``hn_rsp_data``, ``ms_qry_data``, ``ms_binv_data``) carries a message
only while its valid is 1, and its value is undefined otherwise.

Requests (``hn_req_data``, 64 bits)
-----------------------------------

=======  =======  ==========================================
Bits     Field    Values
=======  =======  ==========================================
[1:0]    opcode   0 read, 1 read-unique, 2 evict, 3 reserved
[6:2]    cluster  requesting cluster, 0 to 31
[17:7]   txn      transaction id, returned in the response
[63:18]  line     line address PA[51:6]
=======  =======  ==========================================

* A read adds the requester to the line's presence vector.
* A read-unique sets the vector to the requester alone.
* An evict removes the requester. An evict that empties the vector clears the
  way's valid bit. No evict changes the ages. An evict that misses changes
  nothing.
* A read or read-unique that hits makes the way youngest. One that misses
  allocates the line with the requester alone in its vector, as youngest.
* Opcode 3 is answered with status ERROR and holders 0, and changes nothing.
  Its order against other requests to the same set is free.

Responses (``hn_rsp_data``, 48 bits)
------------------------------------

=======  ========  ===========================================================
Bits     Field     Values
=======  ========  ===========================================================
[10:0]   txn       the request's transaction id
[12:11]  status    0 MISS, 1 HIT, 2 reserved, 3 ERROR
[44:13]  holders   presence vector before the request, requester's bit cleared
[47:45]  reserved  0
=======  ========  ===========================================================

The egress merges the four banks' response queues round robin. While
responses of several banks are waiting, no bank sends a second response on
``hn_rsp`` before each other waiting bank has sent one. Which bank goes first
after ``rst_n`` is free. ``hn_rsp_valid`` and ``hn_rsp_data`` hold until the
response is taken. MISS
means that the line was not tracked. For a read or read-unique it has now
been allocated, and holders is 0. HIT means that the line was tracked, and
holders lists the other clusters that held it. Responses can leave in any order,
and the home-node pipeline matches them by ``txn``. Exactly one response is
given for every accepted request, except across ``rst_n``.

Queries (``ms_qry_data``, 88 bits)
----------------------------------

=======  ========  =======================================================================================
Bits     Field     Values
=======  ========  =======================================================================================
[40:0]   line      slice-local line address PA[51:11] of the candidate
[72:41]  targets   clusters asked, never 0
[79:73]  id        {generation, bank[1:0], entry[3:0]}, the entry number from 0 to ``PENDING_QUERIES`` - 1
[87:80]  reserved  0
=======  ========  =======================================================================================

Each target answers once on the query-response channel with whether it still
holds the line. An answer never changes the candidate's presence vector, so
when every candidate is held the back-invalidate targets the oldest way's whole
vector.

Back-invalidates (``ms_binv_data``, 80 bits)
--------------------------------------------

=======  =======  =======================================================================================
Bits     Field    Values
=======  =======  =======================================================================================
[40:0]   line     slice-local line address PA[51:11] of the victim
[72:41]  targets  clusters that must invalidate, never 0
[79:73]  id       {generation, bank[1:0], entry[3:0]}, the entry number from 0 to ``PENDING_QUERIES`` - 1
=======  =======  =======================================================================================

The channel implies the kind, so the id carries no kind bit and a 4-bit entry
number fits for up to 16 entries. Each target acknowledges once on the
query-response channel, after it has invalidated the line and the home node has
accepted any write-back of it.

Query responses and acknowledgements (``ms_qrsp_data``, 16 bits)
----------------------------------------------------------------

=======  ==========  =============================================================================
Bits     Field       Values
=======  ==========  =============================================================================
[0]      held        query answer: 1 if the cluster still holds the line; 0 for an acknowledgement
[5:1]    cluster     the answering cluster
[9:6]    entry       entry number from the id
[11:10]  bank        bank from the id
[12]     generation  generation from the id
[13]     kind        0 query answer, 1 back-invalidate acknowledgement
[15:14]  reserved    ignored
=======  ==========  =============================================================================

A response whose generation differs from the slice's current generation is
dropped, and its credit is still returned. So is one that names an entry that
is not waiting for that kind, or a cluster that is not among the entry's
outstanding targets.

Credits
-------

===========  =========  ===================  ============================================
Channel      Sender     Credits after reset  Credits come from
===========  =========  ===================  ============================================
query        slice      ``QRY_CREDITS``      ``ms_qry_credit`` pulses
back-inv.    slice      ``BINV_CREDITS``     ``ms_binv_credit`` pulses
query resp.  mesh stop  0                    ``ms_qrsp_credit``: ``QRSP_CREDITS`` grants
                                             after each ``rst_n``, then one return per
                                             answer taken
===========  =========  ===================  ============================================

A sender sends only while it holds a credit and uses one per message. Every
rising edge of ``clk`` at which a credit signal is sampled 1 carries exactly one
credit, so credits may arrive on consecutive edges. ``rst_n`` sets both ends of
each channel to the counts in the table.

The slice grants the query-response credits itself, once its logic has left
reset, so that no answer can reach it while its input register is still in
reset. Edges count from C, the edge at which ``clk_ready`` rises at the end of
the array clear after ``rst_n`` (STALL_COUNT gives R and C).

* The mesh stop holds no query-response credit from the first edge at which it
  samples ``rst_n`` at 0, and sends nothing until it samples a credit.
* The slice returns the credit of every answer that it takes, stale and dropped
  ones included. An answer taken at edge T returns its credit at edge T + 2,
  the edge at which the mesh stop samples ``ms_qrsp_credit`` at 1.
* The slice grants ``QRSP_CREDITS`` credits after each ``rst_n``, on the first
  ``QRSP_CREDITS`` edges from C + 2 on that carry no return, one credit an edge.
  A grant and a return therefore never fall on the same edge, where they would
  merge into one credit. The grant count is loaded while the synchronized reset
  holds the slice, and the slice grants only while ``clk_ready`` is 1.
* The first grant is sampled at edge C + 2 at the earliest. With ``rst_n``
  released in time for the first ``clk`` edge (edge 1 samples it at 1), C is edge
  260 and the first grant is sampled at edge 262. A release that misses that edge
  moves both one edge later. The mesh stop must therefore be out of its own
  reset and count credits from edge 262 on. A mesh stop whose own reset
  synchronizer is one or two stages longer than the slice's, or skewed by an
  edge, still sees every grant.
* A BIST run ends with an array clear in which ``clk_ready`` falls and rises
  again. The grants are not repeated, because only ``rst_n`` loads the count.
* ``rst_n`` asserted during the grants, or with answers in flight, loads the
  count again, drops the answers in flight with their credits at both ends, and
  the grants start again after the next clear.

The query and back-invalidate channels keep their rule, in which the slice
starts with its credits, because the slice sends neither until its array clear
has ended, the same bound as the first grant. A query follows from an
allocation into a full set, and the sets are empty after the clear. In the
bench runs of sign-off (release 3.4 run) the earliest query or back-invalidate
after any ``rst_n`` left 69 edges after C, in a directed reset test. In the
workload run, whose figure sign-off records, the first left 1133 edges after C
at 1.0 GHz and 902 edges after C at 850 MHz, where the bench offers the same
traffic at the longer period.

APB registers
-------------

Every register is 32 bits wide at a word address, and PADDR[1:0] are ignored.
Bits that the tables below do not name read as 0. Registers in the APB domain
answer in the access phase with no wait state. Registers in the ``clk`` domain
are reached through a request and acknowledge handshake into the main clock,
and the access phase waits for it, about 6 ``apb_pclk`` cycles.

``apb_prdata`` carries data only in the last cycle of a read that ends without
PSLVERR, the cycle in which ``apb_pready`` is 1. The slice returns it to 0 at
the ``apb_pclk`` edge that completes the access, and it stays 0 until the next
read is answered, whatever an idle bus shows on ``apb_paddr``. It is therefore
0 while a ``clk`` register access waits, in the last cycle of a write or of an
access that ends with PSLVERR, and after ``apb_presetn``.

APB does not let a master leave an access before ``apb_pready`` is 1. If a
master leaves a ``clk`` register access early, the slice still finishes it and
holds its answer, with ``apb_pready`` at 1, until the next access. That access
then ends in its first access cycle with the held answer, data and PSLVERR
alike, whatever its own address, and has no effect of its own. This is the one
case in which ``apb_prdata`` is not 0 on an idle bus.

An access ends with PSLVERR in the following cases, and a read then returns 0:

* The address is not listed (0x02C to 0xFFC). The access has no effect.
* A write goes to a register whose access is RO. The write has no effect.
* The access goes to a ``clk`` register while ``clk_ready`` (STATUS bit 0) is
  0. It ends at once and has no effect.
* ``rst_n`` is asserted while the access waits for the handshake, up to one
  ``clk`` cycle before ``apb_pready`` rises. An assertion within that last cycle
  may let the access end normally, and a read then returns the value taken
  before the reset. A write may or may not have taken effect.
* A BIST start is refused, as described under BIST control.

======  ===========  ======  ======  ==============================  ============================================================================================================
Offset  Name         Access  Domain  Reset value                     Contents
======  ===========  ======  ======  ==============================  ============================================================================================================
0x000   ID           RO      APB     0x5346_0304, constant           identification, release 3.4
0x004   SCRATCH      RW      APB     0, by ``apb_presetn`` only      32 bits with no function. A write takes effect in its setup phase
0x008   STATUS       RO      APB     see STATUS                      [0] ``clk_ready``, [1] ``bist_busy``, [2] ``bist_done``, [3] ``bist_pass``
0x00C   BIST_CTRL    WO      clk     none                            [0] start, see BIST control. A read returns 0 and ends without PSLVERR
0x010   BIST_FAIL    RO      clk     0, by ``rst_n``                 [21:0] fail flag of each macro, see BIST fail flags
0x014   BIST_CYCLES  RO      clk     0, by ``rst_n``                 [15:0] cycles of the last BIST run, from the accepted start to ``bist_done``
0x018   REQ_COUNT    RO      clk     0, by ``rst_n``                 requests accepted on ``hn_req``, wraps after 2^32 - 1. A read includes a request taken at edge E exactly when the ``clk`` side takes the read at edge E + 2 or later
0x01C   QRY_COUNT    RO      clk     0, by ``rst_n``                 queries sent on ``ms_qry``, wraps after 2^32 - 1. A read includes a query whose valid the mesh stop samples at edge E exactly when the read is taken at edge E + 1 or later
0x020   BINV_COUNT   RO      clk     0, by ``rst_n``                 back-invalidates sent on ``ms_binv``, wraps after 2^32 - 1. A read includes a back-invalidate whose valid the mesh stop samples at edge E exactly when the read is taken at edge E + 1 or later
0x024   CONFIG       RO      APB     0x0004_444C, constant           [3:0] ``PENDING_QUERIES``, [7:4] ``WAIT_DEPTH``, [11:8] ``QRY_CREDITS``, [15:12] ``BINV_CREDITS``, [19:16] ``QRSP_CREDITS``
0x028   STALL_COUNT  RO      clk     0, by ``rst_n`` only            edges at which traffic stalls ``hn_req``, see STALL_COUNT, wraps after 2^32 - 1
======  ===========  ======  ======  ==============================  ============================================================================================================

STATUS
~~~~~~

The four flags are held in the ``clk`` domain and pass two-flop synchronizers
into ``apb_pclk``, so a read returns each flag as it stood two to three
``apb_pclk`` edges before the edge that completes the read. The synchronizers
have no reset, so ``apb_presetn`` does not change what STATUS shows.

===  =============  ========================  ===============================================================  ==========================================================
Bit  Flag           Value while ``rst_n`` 0   Set to 1                                                         Cleared to 0
===  =============  ========================  ===============================================================  ==========================================================
0    ``clk_ready``  0                         when every bank has written the cleared row into its 256 sets    by ``rst_n``, and when the march ends, for the array clear
1    ``bist_busy``  0                         when a start is accepted                                         when ``bist_done`` rises
2    ``bist_done``  0                         after the array clear that follows the march                     by ``rst_n`` and when a start is accepted
3    ``bist_pass``  0                         when the march ends with all 22 fail flags at 0                  by ``rst_n`` and when a start is accepted
===  =============  ========================  ===============================================================  ==========================================================

``bist_pass`` and BIST_FAIL are final once ``bist_done`` is 1. They take their
values when the march ends, ahead of the array clear, while ``bist_busy`` is
still 1.

STALL_COUNT
~~~~~~~~~~~

STALL_COUNT measures the back-pressure that traffic puts on the home-node
pipeline. It counts the rising edges of ``clk`` at which all of the following
hold:

* ``hn_req_valid`` is 1.
* The ingress's ready register is 0.
* That register was loaded at the edge before while ``accept_open`` was 1.

``accept_open`` is 1 while the BIST controller is idle and ``clk_ready`` is 1,
that is while the slice accepts requests. The ready register is loaded at every
edge with ``accept_open`` and the room in the four ingress queues, and while
``rst_n`` is 1 it is what ``hn_req_ready`` shows. A 0 that was loaded while
``accept_open`` was 1 therefore comes from the ingress queues, which fill when a
bank's input stalls (When requests meet), and such a stall is counted at every
edge. Edges with ``hn_req_valid`` at 0, and edges at which a request is taken,
are not counted.

The slice also closes its ingress for its own work: the 5-cycle hold-off before
a BIST start, the BIST run, and the array clear after BIST or after ``rst_n``.
In each of them ``accept_open`` is 0, so a request held through any of them
adds nothing. The table gives both ends of each window, for a request offered
at every edge. Edge numbers count from the following events:

* S is the edge at which the BIST controller takes the start request. The
  ``clk`` side takes a write to BIST_CTRL at an edge A, in the same way as it
  takes a read (see below), and S is A + 1.
* C is the edge at which ``clk_ready`` rises at the end of an array clear.
* F is the edge at which ``bist_done`` rises. After a BIST run it is C + 1,
  because the controller spends one cycle in its last state between the two.
* The march ends at edge C - 258. There ``clk_ready`` falls, and ``bist_pass``
  and BIST_FAIL take their values.
* R is the third rising edge of ``clk`` at which ``rst_n`` is sampled 1.

=====================================================  ======================  ======================  ==================================
Window                                                 First edge not counted  Last edge not counted   Next edge
=====================================================  ======================  ======================  ==================================
hold-off of a refused start                            S + 2                   S + 6                   S + 7 counts if the queues are full
hold-off of an accepted start, BIST run and its clear  S + 2                   F + 1, which is C + 2   F + 2 takes the request
array clear after ``rst_n``                            R                       C + 1                   C + 2 takes the request
=====================================================  ======================  ======================  ==================================

Edge S + 1 follows the rule, since the ready register was loaded at S while the
controller was still idle. A start refused at the check lets the ready register
follow the queues again from S + 6, so a request that the queues still hold
back is counted from S + 7 on. After BIST and after ``rst_n`` the queues are
empty, so a request held through the window is taken at the first edge after
it. A start written while BIST runs is refused at once, without a hold-off, and
moves no window. ``clk_ready`` is 0 only during an array clear, from the first
edge of a reset or the edge that ends the march until C, so the edges that it
holds back lie within the windows above.

The stall is first registered and then added to the count, both in the ``clk``
domain and both reset by the synchronized ``rst_n``. The figures that follow
are in functional mode (``test_mode`` at 0).

* Counting starts at edge R. The two edges before it, which the reset
  synchronizer takes, are not counted even when ``hn_req_valid`` is 1 and
  ``hn_req_ready`` is 0. The array clear follows, so the first edge that can be
  counted after ``rst_n`` is C + 2.
* A read includes a counted edge E exactly when the ``clk`` side takes the read
  at edge E + 2 or later. The ``clk`` side takes a read two edges after the
  first ``clk`` edge that samples the APB side's request, and that request
  rises at the ``apb_pclk`` edge that ends the first cycle of the access phase.
  So a read includes every counted edge up to the first or second ``clk`` edge
  strictly after that ``apb_pclk`` edge, and none later. An access whose setup
  phase falls in the two ``apb_pclk`` cycles after ``apb_presetn`` is released
  waits up to two more ``apb_pclk`` cycles before its request rises.

A write ends with PSLVERR and has no effect, and an access while ``clk_ready``
is 0 ends with PSLVERR, as for every ``clk`` register. ``apb_presetn`` alone
does not change STALL_COUNT. From 0xFFFF_FFFF the next counted edge gives 0.

BIST control
~~~~~~~~~~~~

A write to BIST_CTRL with bit 0 at 1 asks for a start. The ``clk`` side first
holds ``hn_req_ready`` at 0 for 5 cycles, and then accepts the start only if no
BIST is running and the slice is idle: no request in the ingress, the response
queues and the ``hn_rsp`` register empty, the query engine idle, the
back-invalidate queue empty, and in every bank no lookup in flight and an empty
wait buffer and pending-entry table. Query and back-invalidate credits that the
mesh stop has not yet returned do not count. The write then ends without
PSLVERR when the start is accepted and with PSLVERR when it is refused. A refused start has
no effect beyond those 5 cycles without ``hn_req_ready``. A write with bit 0 at
0 ends without PSLVERR and has no effect.

From the accepted start until ``bist_done`` rises, BIST owns the arrays:

* ``hn_req_ready`` is 0, and a request offered meanwhile waits.
* BIST_FAIL reads 0 until the march ends, and BIST_CYCLES reads the cycles
  counted so far (BIST_CYCLES below).
* A further start is refused with PSLVERR. The other registers answer as usual.
  REQ_COUNT, QRY_COUNT, BINV_COUNT and STALL_COUNT keep their values.
* When the march ends, ``clk_ready`` falls while the banks clear their arrays,
  and every ``clk`` register access ends with PSLVERR until it rises again.
  STATUS shows the fall two to three ``apb_pclk`` cycles late, so an access
  started just before STATUS shows it can still end with PSLVERR.

BIST destroys the array contents. After ``bist_done`` every set is cleared as
after ``rst_n``, so every lookup misses and allocates.

BIST_CYCLES
~~~~~~~~~~~

BIST_CYCLES counts the ``clk`` edges of a BIST run. With S, C and F the edges
defined under STALL_COUNT (the controller takes the start request at S,
``clk_ready`` rises at C after the clear, and ``bist_done`` rises at F), the
start is accepted at S + 5, where ``bist_busy`` rises. The register is cleared at S + 5 and adds one at every edge from S + 6
to F, both included. A read returns the value held before the edge at which
the ``clk`` side takes it, which STALL_COUNT gives for every read.

==============================  =================================================
Read taken at edge T            BIST_CYCLES
==============================  =================================================
up to S + 5                     the count of the last run, or 0 after ``rst_n``
S + 6 to F + 1                  T - S - 6
after F + 1                     F - S - 5, until the next accepted start
==============================  =================================================

A refused start leaves BIST_CYCLES as it was. Reads between the end of the
march and C end with PSLVERR, since ``clk_ready`` is 0 then. At the ports
``hn_req_ready`` is 0 at every edge from S + 2 to F + 1 and 1 at F + 2, so after
a run BIST_CYCLES reads exactly 5 less than the number of edges at which
``hn_req_ready`` was 0 from the hold-off to the end of the clear. A run of all
22 macros gives 20,758 (specification, Verification).

BIST fail flags
~~~~~~~~~~~~~~~

Bit 5b + m is macro m of bank b, with m = 0 tag 0, 1 tag 1, 2 presence 0,
3 presence 1, 4 age. Bit 20 is back-invalidate queue macro A and bit 21 macro B.
A flag is set when any read of the march returns a value other than the one
written, and stays set until the next accepted start or ``rst_n``.
``bist_pass`` is 1 when all 22 flags are 0.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone resets every ``clk`` register and the ``clk`` side of the
handshake, stops a BIST that is running and clears the arrays. STATUS then reads
0 until the clear ends and ``clk_ready`` rises. The APB registers answer
throughout, and SCRATCH keeps its value.

``apb_presetn`` alone resets SCRATCH to 0 and the APB side of the handshake.
The ``clk`` registers, the counters, the BIST results and a BIST that is running
are not touched, and traffic goes on. An access cut by ``apb_presetn`` is not
completed. If it was a write to BIST_CTRL that the ``clk`` side had already taken,
the start check still runs and BIST may start. An access whose setup phase falls
in the two ``apb_pclk`` cycles after ``apb_presetn`` is released is answered
with up to two wait states, while the APB reset synchronizer releases.

``apb_pclk`` may be stopped while ``clk`` runs, and traffic does not depend on
it. Before the first access, reset the APB domain with ``apb_pclk`` running.

Bank partition ports
--------------------

Every bank port is on ``clk``. The bank's ``rst_n`` is the top's synchronized
reset, used synchronously.

===============  ===  =====  ===========================================================
Port             Dir  Width  Description
===============  ===  =====  ===========================================================
``clk``          in   1
``rst_n``        in   1      synchronous reset from the top
``test_mode``    in   1      static
``scan_enable``  in   1
``scan_in``      in   16     one segment of each of chains 0 to 15
``scan_out``     out  16
``req_valid``    in   1      request from the bank's ingress queue
``req_ready``    out  1      from a flop
``req_data``     in   57     {tag[30:0], set[7:0], txn[10:0], cluster[4:0], opcode[1:0]}
``rsp_valid``    out  1      one response, from a flop
``rsp_data``     out  45     {holders[31:0], status[1:0], txn[10:0]}
``rsp_credit``   in   1      the top freed one entry of this bank's response queue
``qry_valid``    out  1      query request
``qry_ready``    in   1      the query engine took it
``qry_data``     out  75     {entry[3:0], targets[31:0], tag[30:0], set[7:0]}
``binv_valid``   out  1      back-invalidate request
``binv_ready``   in   1      the back-invalidate queue took it
``binv_data``    out  75     {entry[3:0], targets[31:0], tag[30:0], set[7:0]}
``qrsp_valid``   in   1      an answer or acknowledgement for this bank
``qrsp_data``    in   11     {kind, entry[3:0], cluster[4:0], held}
``idle``         out  1      nothing in flight, wait buffer and entries empty
``array_ready``  out  1      0 while the bank clears its sets
``bist_mode``    in   1      macros belong to BIST, request input closed
``bist_valid``   in   1      one BIST operation
``bist_write``   in   1      1 write, 0 read and compare
``bist_addr``    in   8      row
``bist_data``    in   8      background byte, repeated across each macro's width
``bist_clear``   in   1      clears the fail flags
``bist_fail``    out  5      sticky fail flag of each macro, bit m as above
===============  ===  =====  ===========================================================

The bank holds a response credit for each of the ``RSP_DEPTH`` entries of its
response queue at the top. It reserves one when it issues a lookup and gives it
back unused when the lookup opens a pending entry instead of answering. The
query and back-invalidate requests are valid/ready, and the bank holds them
stable until taken. A query response arrives on ``qrsp_valid`` in the cycle
after the top received it, and the bank takes it in that cycle.

Pipeline and timing at the ports
--------------------------------

Without contention a request is answered 5 cycles after it is accepted.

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

The merged row is loaded into one of the bank's two write-row registers and
written into the set in the next cycle in which no read is issued. A bank issues
a read only when a write-row register, a pending entry and a response credit are
reserved for its result. A replay needs no new entry, and a replay that only
forms a query needs no response credit. Otherwise its input stalls and the oldest waiting write
takes the port. A bank can therefore sustain one lookup every 2 cycles, and the
four banks together accept one request per cycle when the requests rotate over
them.

When requests meet
------------------

==========================================================  ===================================================================================================================
Case                                                        Outcome
==========================================================  ===================================================================================================================
two requests to one set                                     served in arrival order. The second waits in the wait buffer until the first's row is written
request to a set with a query pending                       waits in the wait buffer until the entry is freed, then is looked up in order
request to a set with a back-invalidate pending             waits until every target has acknowledged and the entry is freed
request for the victim line inside that window              the same: it waits, so it can never be answered as untracked
query answer racing a request to the same set               the request waits. The answer is taken at once and decides the candidate
acknowledgement racing a request                            the same: the request waits until the last acknowledgement frees the set
requests to different sets of one bank                      order free: a request to a free set can pass one that waits on a held set. At most one lookup every 2 cycles
back-invalidates of two banks in one cycle                  order free: the queue may take either bank's first, and ``ms_binv`` sends them in the order taken
queries or back-invalidates of several entries of one bank  order free
wait buffer full                                            a request that must wait stalls the bank's input, then its ingress queue, then ``hn_req_ready``
every pending entry in use                                  the bank issues no lookup until one is freed, so its input stalls
back-invalidate queue full                                  cannot occur: at most 4 x ``PENDING_QUERIES`` (48) are outstanding and the queue holds 128
query or back-invalidate credits exhausted                  the message waits at the top. Entries stay held, other sets go on
``hn_rsp_ready`` low                                        responses wait in the response queues. When a bank's queue is full the bank issues no lookup
``rst_n`` asserted in mid-traffic                           all in flight is discarded, outputs fall at once, credits restore, generation toggles
first cycle after ``rst_n`` ends                            ``hn_req_ready`` stays 0 until every bank has cleared its 256 sets (about 260 cycles). A request offered then waits
stale answer from before ``rst_n``                          dropped by its generation, its credit is returned
``apb_presetn`` alone                                       APB slave and handshake reset. The ``clk`` side finishes or drops its step and returns to idle. Traffic goes on
first APB access after ``apb_presetn`` ends                 served normally, with up to two wait states while the APB reset synchronizer releases
APB access during ``rst_n`` or an array clear               a ``clk`` register access ends with PSLVERR and no effect. APB registers answer normally
BIST start with traffic live                                PSLVERR. ``hn_req_ready`` is 0 for 5 cycles, and nothing else changes
BIST running                                                ``hn_req_ready`` is 0 through BIST and the clear that follows it
==========================================================  ===================================================================================================================

Drivers and loads
-----------------

Inputs from the home-node pipeline and the mesh stop are driven from flops of
those blocks through a BUFx4 equivalent, and every output is loaded with 10 fF.
Outputs are driven from flops of the slice, except the ready, valid and credit
outputs, which pass one AND gate with the reset pin, and ``apb_prdata``, which
passes one AND gate with the inverse of ``apb_pslverr``. The APB and test ports
are driven and loaded alike.
