Protocol models
===============

Two Murphi models check the slice's coherence bookkeeping at the smallest
sizes at which requests collide. The message-level model follows requests,
queries, back-invalidates, answers, fills and write-backs between clusters, the
home node, the mesh stop and one bank, and the query-response credits across
resets edge by edge. The pipeline model follows one bank cycle by cycle, with
its input register, set check, wait buffer, read stages, write-row registers,
pending entries and replays. Both are checked with Rumur,
an explicit-state model checker.

Each model is checked in several configurations. A configuration overrides
some of the constants at the top of the model. Configurations that must pass
are checked for every property. Configurations that switch off one rule of the
specification must report a known counterexample, which shows that the
property can fail and that the rule is what prevents it. These configurations
are kept with the bad inputs of the other checks, in ``tests/cases/model``.

Running the models
------------------

You run both models with ``make model`` from the repository root, or with
``make -C model``. The target installs the Debian package ``rumur`` when it is
missing, writes each configuration into ``build/model``, generates its C with
Rumur with unpacked states, compiles it with ``cc -O2 -mcx16`` and runs it.
The checkers of a model are built two at a time, and then run one after
another. A passing configuration runs on two threads. A failing one runs on one thread, so that it
reports the same counterexample every time. A run prints its state count and
time, and leaves its output and any counterexample trace in
``build/model/NAME.log``.

The target fails when a passing configuration reports an error, when a failing
configuration does not report its expected error, when a setting names no
constant of the model, or when the runs of one model take longer than five
minutes.

=========  ==========================  =================
Model      Runs (seconds)              Build of checkers
=========  ==========================  =================
message    201                         about 2 minutes
pipeline   75                          under 1 minute
=========  ==========================  =================

The whole target took 7 minutes 32 seconds on the 15-core build machine. These
times, and the state counts below, are from ``make -C model`` on the models of
commit ``4bf108c``. About half of each passing run is Rumur's liveness proof
after the search.

Message-level model
-------------------

The model contains clusters, the home node, the mesh stop and one bank.

* A cluster holds each line invalid, shared or modified. It issues a read,
  a read-unique (also from shared) or an evict, one request at a time. It
  evicts any line it holds. A dirty line's data is written to memory as the
  line is dropped, and the evict then only updates the filter.
* The home node sends requests to the bank in arrival order. When the bank
  answers a read or read-unique, the home node snoops the holders named in the
  response (a modified holder writes back, and for a read-unique every holder
  invalidates) and sends the fill. The fill is in flight until the cluster
  takes it. The home node keeps at most one read or read-unique per line, from
  the request until the fill is taken.
* The bank holds the sets with their ways, presence vectors and age order, the
  pending entries and the wait buffer. It follows the interface specification
  for lookups, allocation, the three oldest candidates, queries,
  back-invalidates and acknowledgements.
* The query and back-invalidate channels are buffers in the mesh stop, each
  with its credits. The mesh stop delivers a message to each target in any
  order and frees the slot after the last target. A cluster answers a query
  with held for any valid copy. It answers a back-invalidate by invalidating
  the line, and for a dirty line, the acknowledgement waits until the home
  node has accepted the write-back into its reserved buffer.
* Answers wait in the mesh stop, in any order, until it holds a
  query-response credit. It then sends one on the query-response channel,
  which the bank takes in arrival order. The credits are described below.
* ``rst_n`` resets the bank, the home node and both ends of the channels
  together and toggles the generation. Clusters invalidate the slice's lines
  without a write-back, and fills and write-backs in flight are dropped.
  Answers still waiting in the mesh stop survive with the old generation.
  Clusters issue no request until the array clear has ended.

A message that the receiving state does not expect is an error: a fill
without a request or for a line already held, a response without a request,
and an answer of the current generation for an entry or cluster that is not
waiting for it.

The model checks these properties:

* Every line that a cluster holds is tracked in its set with that cluster's
  bit, or is the victim of a pending back-invalidate that still waits for
  that cluster's acknowledgement.
* Every copy that a cluster holds is the current data, so a cluster never
  reads a stale copy after another cluster's read-unique.
* A modified line has one holder.
* A valid way has at least one holder and a tag unique in its set, and no
  query or back-invalidate is sent with an empty target vector.
* No state is stuck, and from every state a state with no request in flight
  can be reached.

Requests to one set keep their arrival order through the wait buffer by
construction in this model. The pipeline model checks that order cycle by
cycle.

A run starts either with no reset or with ``RESET_LIMIT`` resets allowed. A
reset makes an empty slice reachable from every state, so deadlock and the
liveness property are checked on every state of the first start and on every
state after the last reset of the second.

Query-response credits
~~~~~~~~~~~~~~~~~~~~~~

The mesh stop sends an answer only while it holds a query-response credit, and
uses one per answer. The slice returns the credit of every answer that it
takes, whether the answer counts or is dropped by its generation. Three
constants select the rule at reset, and the passing configurations keep all
three at true, which is revision 3.3's rule:

======================  =====  ================================================================
Constant                Value  Meaning
======================  =====  ================================================================
``SLICE_GRANTS_QRSP``   true   ``rst_n`` sets the mesh stop's count to 0 and the slice's owed
                               grants to ``QRSP_CREDITS``. At false, release 3.2's rule: the
                               mesh stop starts with ``QRSP_CREDITS`` and the slice only returns
``GRANT_AFTER_CLEAR``   true   the slice grants only after its array clear. At false, from the
                               first edge after its synchronized reset releases
``GRANT_SKIPS_RETURN``  true   a grant never falls on an edge that carries a return. At false,
                               it may, and the two merge into one credit
======================  =====  ================================================================

From ``rst_n`` to the end of the clear the model steps the channel edge by
edge, edge 1 being the first edge after ``rst_n`` rises. Each end leaves reset
at an edge that the model picks freely at every reset:

==========  =================  ================  ========================================================
End         Last edge held in  First edge that   Cause
            reset              samples
==========  =================  ================  ========================================================
slice       2 or 3             3 or 4            ``rst_sync_n`` rises two edges after ``rst_n``, three if
                                                 the release misses setup. The input register and
                                                 ``ms_qrsp_credit_reg`` leave reset together
mesh stop   1 to 4             2 to 5            its own synchronizer of two or three edges, with one
                                                 edge of skew either way
==========  =================  ================  ========================================================

An answer that the slice samples while its input register is held in reset is
lost with its credit. A credit pulse that the mesh stop samples while it is in
reset is lost. The mesh stop loads an answer at an edge once it is out of reset
and held a credit before that edge, and the slice samples it at the next edge.
The slice drives the return of an answer taken at one edge, or a grant, into
its credit register at the next, and the mesh stop samples it one edge later.
Every pulse carries one credit.

The model ends the clear at edge 4, the mesh stop's last release edge, in
place of the slice's edge 260. From then on both ends are out of reset, and
each send, take, return and grant may fall on any step, so every clear length
and every placement of a return among the grants is covered. After the clear
the mesh stop counts a credit as soon as it is returned or granted, because a
later count is the same as a later send.

``rst_n`` drops the answers on the wire and the returns and pulses in flight at
both ends. The model checks in every state that the mesh stop's credits, the
answers in flight (on the wire, or taken with their return still owed), the
pulses in flight and the grants still owed add up to ``QRSP_CREDITS``. This
holds from every ``rst_n`` on, not only once the grants have begun, and it also
keeps the mesh stop at ``QRSP_CREDITS`` at most.

Configurations
~~~~~~~~~~~~~~

================  ========  ============  ====  =======  ====  =======  ======  ==========  =====
Configuration     Clusters  Sets x lines  Ways  Entries  Wait  Answer   Resets  States      Time
                                                               credits
================  ========  ============  ====  =======  ====  =======  ======  ==========  =====
collide           3         1 x 2         1     1        1     1        2       1,871,452   86 s
ways              2         1 x 3         2     1        1     1        0       94,062      2 s
sets              2         2 x 2         1     2        1     1        0       2,036,670   107 s
two_credits       2         1 x 2         1     1        1     2        2       162,691     4 s
================  ========  ============  ====  =======  ====  =======  ======  ==========  =====

Every configuration has one query credit and one back-invalidate credit. In
``ways`` the third line misses in a full set of two ways, so an entry queries
both candidates before it back-invalidates the oldest. In ``sets`` two pending
entries compete for the single credit of each channel, and a request behind a
full wait buffer blocks the other set. A grant can meet a return only while
another grant is still owed, which takes two query-response credits, so
``two_credits`` checks that part of the rule. With one reset, ``collide`` has
1,027,473 states (68 s in a run outside ``make model``).

Bank pipeline model
-------------------

The model steps one bank edge by edge, following the interface
specification's pipeline table: input register at edge 1, set check and read
issue in the next cycle, macro access, row capture, merge and result at edge
4. It contains the input register, a wait buffer of two entries, the access
and lookup stages, two write-row registers, the single-port macro, two
pending entries with their query, allocation and back-invalidate replays, the
query and back-invalidate registers, and two response credits. A pending
entry steps through the states idle, reserved, query, replaying, waiting for
answers, allocation, back-invalidate and waiting for acknowledgements.

A read issues only when a write-row register is free. A new request also
needs a response credit and an idle pending entry, and an allocation or
back-invalidate replay a response credit. Reads win the port, and a loaded
write-row register is written in a cycle with no read. The set check compares
a request's set with the pending entries, the lookups in flight, the loaded
write-row registers and, for the input register, the wait buffer. Which ready
source gets the read is left free, so every fixed priority is covered. The
top's query engine, back-invalidate queue and response queue, and the answers
and acknowledgements, act at any time.

One set, the observed set, keeps its row. The other sets have a name and no
data, and each of their lookups ends in any outcome (a changed row, no change,
or a pending entry). Because every set is treated alike, the check of the
observed set stands for each of them.

The model checks these properties:

* A request to the observed set changes it only when no older request to it is
  still in the bank.
* The row that a lookup reads equals a reference row that applies every
  request in arrival order, and the observed set holds the reference row
  whenever no newer row waits to be written.
* No row is written while a lookup of that set is in flight, and the two
  write-row registers never hold one set.
* Response credits add up, every response has its request, and an empty bank
  owes no response.
* From every state a state with an empty bank can be reached.

=============  ========  ====  =======  ====  ==========  =====
Configuration  Clusters  Sets  Entries  Wait  States      Time
=============  ========  ====  =======  ====  ==========  =====
specified      1         3     2        2     643,238     21 s
rtl_order      1         3     2        2     556,584     18 s
two_clusters   2         2     2        1     1,119,196   36 s
=============  ========  ====  =======  ====  ==========  =====

Every configuration has two lines a set, one way, two write-row registers and
two response credits. ``rtl_order`` drops the input register's compare with
the wait buffer and issues in the bank RTL's order: a replay, then the oldest
ready waiting request, then the input register. ``two_clusters`` adds
read-unique and shared vectors at a smaller size.

Findings
--------

Each configuration below switches off one rule and reports the property that
then fails. Each scenario is a directed test for the testbench.

=========================  ===================  ===========================================================
Configuration              Property that fails  Scenario
=========================  ===================  ===========================================================
fill_overtaken             held line tracked    Cluster 1 reads line A and cluster 0 reads line B of the
                                                same one-way set. A is allocated and its fill to cluster 1
                                                is delayed. B finds the set full and queries cluster 1 for
                                                A. The query reaches cluster 1 before the fill, cluster 1
                                                answers not held, and B takes the way. Cluster 1 then takes
                                                the fill and holds A untracked.
writeback_through_filter   deadlock             Cluster 1 holds line A modified. Cluster 0 reads line B
                                                of the same set, the query finds A held, and A is
                                                back-invalidated. Cluster 1's write-back of A goes to the
                                                bank as a request and queues behind requests to the held
                                                set, and the acknowledgement that would free the set waits
                                                for the write-back.
no_generation              held line tracked    Cluster 1 evicts line A while a query for A is on its way,
                                                and answers not held. ``rst_n`` comes before that answer
                                                reaches the slice. After the reset cluster 1 reads A again,
                                                and cluster 0's read of B in the same set opens the same
                                                pending entry and queries cluster 1. The old answer arrives
                                                first and counts, so B takes the way while cluster 1
                                                holds A.
one_write_row              row holds reference  With one write-row register and no reservation, a read of
                                                set X issues in cycle 1, a request to set Y in cycle 2 and
                                                a request to set Z in cycle 4. X's row enters the register
                                                at the end of cycle 3, cycle 4 has a read, so it is not
                                                written, and Y's row overwrites it at the end of cycle 4.
                                                X loses its presence update.
input_overtakes_wait       arrival order        An evict of set X issues. A read of X arrives and waits in
                                                the wait buffer. A second read of X reaches the input
                                                register in the cycle in which X becomes free. Without the
                                                input's compare with the wait buffer, and with a free
                                                choice of source, the second read issues first.
credits_at_reset           credits add up       Release 3.2's rule. Cluster 1 holds line A, and cluster 0's
                                                read of B in the same one-way set queries cluster 1, which
                                                answers held. ``rst_n`` comes while the answer waits in the
                                                mesh stop. The mesh stop is out of reset after edge 1 and,
                                                with its credit from reset, loads the stale answer at edge
                                                2. The slice's input register is held in reset up to edge
                                                3 and loses it at edge 3 with its credit. The mesh stop
                                                holds no credit until the next ``rst_n``.
grant_on_return            credits add up       Two credits, and a grant may merge with a return. A stale
                                                answer waits in the mesh stop at ``rst_n`` as above. After
                                                the clear the first grant reaches the mesh stop, which
                                                sends the stale answer. The slice takes it, drops it by
                                                its generation and returns its credit on the edge of the
                                                second grant, and the two make one pulse, so the mesh stop
                                                ends with one credit.
grant_before_clear         credits add up       The slice grants as its synchronized reset releases. Its
                                                reset is held up to edge 2, so the grant enters the credit
                                                register at edge 3 and is sampled at edge 4. The mesh stop
                                                is held in reset up to edge 4, misses the grant and holds
                                                no credit.
=========================  ===================  ===========================================================

The eight runs stop after 501, 5,451, 12,482, 839, 4,733, 169, 1,758 and 4,426
states, each in under a second.

In the slice, with four query-response credits granted on consecutive edges
from C + 2, the merge of ``grant_on_return`` needs the stale answer to be
taken at edge C + 3, the earliest edge after the first grant. Its return then
falls at edge C + 5, the fourth grant's edge.

With ``WRITE_ROWS`` at 1 and the reservation kept, the pipeline model also
passes (325,491 states in one run outside ``make model``), so the second
write-row register serves throughput, not correctness.

Decisions
---------

The models rest on the following decisions, which the specification must
state.

* A fill counts as granted from the moment the bank sends its response. The
  mesh stop holds a query or back-invalidate to a cluster for a line until that
  cluster has taken every fill of that line granted before it, including one
  whose response is still in the slice's response queue or in the home node.
  The specification must say how the mesh stop learns of each grant.
* The home node keeps at most one read or read-unique per line in flight, from
  its request until the requester has taken the fill.
* A dirty line's write-back after a back-invalidate goes into a buffer that the
  home node reserves for it, outside ``hn_req``. Only one cluster can hold the
  line modified, so one slot for each back-invalidate in flight
  (4 x ``PENDING_QUERIES``) is enough.
* A back-invalidate targets the victim way's whole presence vector, not only
  the clusters that answered held.
* The victim way is rewritten and the allocating request answered MISS when the
  back-invalidate is handed over. The set stays held until the last
  acknowledgement.
* At ``rst_n`` every cluster invalidates the slice's lines without writing them
  back and drops fills and write-backs in flight. If clusters kept their lines,
  they would hold them untracked in the cleared sets.
* One generation bit is enough only if no answer from before a reset is still
  in flight when the next reset ends. The model allows two resets a run and
  the second only after every answer from before the first has left the mesh
  stop.
* An answer or a credit pulse is sampled at the edge after it is driven, and an
  end that is held in reset at that edge loses it. The slice's input register
  and ``ms_qrsp_credit_reg`` leave reset at the same edge, since both are reset
  by ``rst_sync_n``.
* ``rst_n`` drops the answers on the query-response wires and the credits in
  flight at both ends. Answers still waiting in the mesh stop are kept, carry
  the old generation and use a credit when they are sent after the reset.
* The grants after the clear may fall on any edge that carries no return. The
  specification's order, the first ``QRSP_CREDITS`` such edges from C + 2, is
  one of them.
* The waiting requests must win the read slot over the input register when the
  input register is not compared with the wait buffer, as in the bank RTL.
* Only requests to one set keep their arrival order. A request to a free set
  can overtake an older one that waits for a held set, so the interface
  table's entry for requests to different sets of one bank should not promise
  arrival order.
* A query replay needs a write-row register but no response credit.
* The back-invalidate queue cannot fill, because at most 4 x 12 = 48
  back-invalidates are in flight and it holds 128.

Differences from the bank RTL
-----------------------------

The bank RTL differs from the pipeline model in these points:

* The RTL does not compare the input register with the wait buffer and relies
  on its issue order. ``rtl_order`` checks that combination and passes, and
  ``input_overtakes_wait`` shows that the order is needed.
* The RTL grants replays round robin. The model lets any ready replay go
  first, which covers round robin.
* The RTL reloads the input register only when it is empty after an edge, so it
  takes a request every other cycle at most. The model lets a request enter in
  the edge at which the previous one leaves, which covers the slower input.
* The RTL registers ``rsp_credit`` and ``qrsp`` and decides an entry one cycle
  after its last answer. The model lets these events happen at any time.
* The RTL captures the row into the reserved write-row register at edge 3. The
  model reads the row at edge 4 and asserts that no write reaches a set with a
  lookup in flight.
* The RTL moves a query replay whose candidate is invalid or has no holder to
  allocation. The model asserts that this cannot happen while the set is held.
* The RTL queries three candidates of eight ways. The pipeline model has one
  way, and the message model's ``ways`` configuration has two candidates.

What the models leave out
-------------------------

The message model has one bank and at most two sets, two or three clusters,
one or two pending entries, a wait buffer of one entry and one credit on the
query and back-invalidate channels. The query-response channel has one credit,
or two in ``two_credits`` and ``grant_on_return``, where the slice has four.
The back-invalidate queue is folded into the hand-over of the message. Data is
a flag that says whether a copy is current. The home node's own snoops are
taken in one step with the response. Opcode 3, BIST and the APB registers are
not modeled, so the model does not show that a BIST run's clear repeats no
grant. The array clear is only the wait before the grants, and at most two
resets happen in a run.

Edges are counted only from ``rst_n`` to the end of the clear, which the model
places at edge 4. After it the order of the channel's events is free, but the
distance between them in edges is not modeled. The mesh stop is out of reset
by edge 4 in every run, so a mesh stop that leaves reset after the
specification's bound of edge C + 1 is not checked. The time that ``rst_n`` is
low is one step, and the AND gate of ``ms_qrsp_credit`` with the raw ``rst_n``
is not modeled, because both ends drop what is in flight in that step.
Clusters issue no request during the clear, since the slice would take none.

The pipeline model has one way a set, so ages and candidate order are not
exercised there. It has no reset, no array clear, no BIST and no opcode 3.
Only the observed set carries data, and the read-unique opcode is offered only
with two clusters. Neither model covers more than one bank.
