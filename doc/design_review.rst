Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and who worked concrete cases through it. Findings R1 to R12 come from that
review. Findings S1 to S6 come from a second reading of the plan against the
requirements, in which nothing was run. Findings M1 to M5 come from the
protocol models (Protocol models), each shown as a counterexample with its rule
switched off.
Every finding is listed with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Cluster C holds line V modified. V is back-invalidated and its way is
       reused while the message waits for credit. Cluster D reads V, misses,
       is told there are no other holders and takes stale data from memory.
     - Each target acknowledges a back-invalidate on the query-response
       channel, and the pending entry holds its set until every
       acknowledgement is in. Messages carry PA[51:11].
     - bench ``queries`` (victim request inside the window), ownership check
       in every run, message model
   * - R2
     - high
     - The only holder evicts a line. The way stays valid with an empty vector,
       and its later query has no target and never completes, so the set and
       then the slice stop.
     - An evict that empties the vector clears the valid bit and leaves the
       ages. An evict that misses only answers. No query or back-invalidate is
       sent with an empty target vector.
     - bench ``evicts,read_unique``, target check in every run
   * - R3
     - medium
     - With the write slot fixed three cycles after the read, a bank revisited
       three cycles later loses its read slot. Random banks give about 0.8
       requests per cycle, and a rotating stream hides it.
     - Reads win the port, and the merged row waits in a write-row register,
       held by the set check. The workload run uses random banks and reports
       its own throughput.
     - bench ``workload`` (FIGURE workload_requests_per_cycle)
   * - R4
     - medium
     - Cluster 4 asks for a line held by clusters 1 to 3 in order to write it.
       The vector becomes {1,2,3,4}, and later queries target clusters that
       were invalidated.
     - A read-unique sets the vector to the requester alone and answers with
       the previous holders.
     - bench ``evicts,read_unique``
   * - R5
     - medium
     - Five clusters poll a line in a set with a query pending. Four fill the
       wait buffer, the fifth blocks the bank's input, and the slice stops
       accepting for every bank until the query ends.
     - Kept, because requests to a held set must wait and valid/ready has no
       retry. The stall is specified, and the wait buffer depth is a
       parameter.
     - bench ``hot_set``
   * - R6
     - high
     - BIST is started while traffic is live. Lookups read march patterns and
       queued back-invalidates are overwritten.
     - BIST starts only when every queue and pending entry is empty, otherwise
       the start write ends with PSLVERR. Ready stays low through BIST and the
       clear after it.
     - bench ``bist`` (start refused with traffic live)
   * - R7
     - high
     - ``rst_n`` alone with four queries outstanding. The credit counter
       returns to 4 while the mesh stop still holds four queries, and a late
       answer counts toward a new query in the same entry.
     - The mesh stop's and the home node's channel ends reset with ``rst_n``.
       Ids carry a generation bit that toggles at each reset, and stale
       answers are dropped.
     - bench ``reset``
   * - R8
     - medium
     - ``rst_n`` falls mid-cycle with ``hn_req_ready`` high. The home node
       retires a request that the slice never answers.
     - Every ready, valid and credit output is forced inactive by its
       domain's asynchronously asserted reset.
     - bench ``reset``, port checks in every run
   * - R9
     - medium
     - APB flops share a chain with ``clk`` flops, so one bit is lost or
       doubled per shift.
     - The APB domain's flops form chain 16 on ``apb_pclk``.
     - scan shift simulation, chain check of the placed design
   * - R10
     - medium
     - The drafted outline leaves 16 um channels above and below the field and
       up to 29 um between NW and NE.
     - The outline is a rule computed from the bank's measured area.
     - floorplan check of the placed design
   * - R11
     - high
     - The locked cell ceilings are twice the planned sizes, so a bank three
       times its planned size would pass.
     - Kept as ceilings. The planned sizes set ``PENDING_QUERIES`` and stand
       in the README, and the floorplan holds the bank to 54% utilization.
     - synthesis cell counts in the run records
   * - R12
     - medium
     - The budget table left clock-to-output, setup, uncertainty and derate
       out of the ``ms_`` outputs, so a path built to it arrives 159 ps late.
     - Every row of the budget table deducts the same overheads.
     - ``signoff --early`` and placed timing of both levels

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A back-invalidated line is dirty. Its owner acknowledges only after the
       home node has accepted the write-back, and the write-back queues behind
       requests that wait on the held set, so the slice hangs.
     - The home node accepts the write-back of a back-invalidated line into a
       reserved buffer, one for each pending entry, without a request to the
       filter. This is an integration rule.
     - message model (deadlock without the rule), bench ``queries``
       (acknowledgement delayed while requests wait)
   * - S2
     - high
     - A query overtakes a granted fill. The cluster answers that it does not
       hold the line, the way is reused, and the fill then leaves the line
       untracked.
     - The mesh stop holds a query or back-invalidate until its targets have
       taken every fill already granted for that line. This is an integration
       rule, and the message model carries fills.
     - message model (ownership error without the rule)
   * - S3
     - high
     - ``rst_n`` clears every set while clusters still hold lines, so a later
       read-unique is told there are no other holders.
     - ``rst_n`` is asserted only together with the clusters' reset or after
       they have flushed this slice's lines, and answers from before the
       reset are drained at the mesh stop before ``hn_req`` resumes. This is
       an integration rule.
     - bench ``reset`` (stale answers dropped), message model
   * - S4
     - high
     - Requests to one bank in consecutive cycles, each to a different set.
       Reads always win, so the second merged row overwrites the first in the
       single write-row register and a presence update is lost. A ninth miss
       in a full set finds no free pending entry.
     - A read is issued only when a write-row register, a response credit and
       a pending entry are reserved for its result. Otherwise the input
       stalls and the waiting write takes the port. Two write-row registers
       keep one lookup every 2 cycles.
     - pipeline model (counterexample on the old rule), bench ``same_bank``
   * - S5
     - medium
     - Scan capture needs ``test_mode`` 1 and ``scan_enable`` 0, which no mode
       timed, so hold on the paths through the macro bypass was never checked.
     - The shift mode keeps ``test_mode`` at 1 and leaves ``scan_enable``
       free, so both shift and capture paths are timed at 100 MHz.
     - shift mode of ``signoff`` at both levels
   * - S6
     - medium
     - With more than 8 pending entries the back-invalidate message needs 81
       bits, and the top bit, the generation, is lost.
     - The back-invalidate id carries no kind bit, so entries up to 16 fit in
       80 bits. The acknowledgement carries the kind.
     - bench message format checks

Findings of the protocol models
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - Cluster 1 reads A, cluster 0 reads B in the same one-way set. A's fill
       is delayed, B's query reaches cluster 1 first and is answered "not
       held", and B takes the way. Cluster 1 then takes the fill and holds A
       untracked.
     - Fills pass through the mesh stop, which holds a query or
       back-invalidate behind every earlier fill of its line (integration
       rule, as S2).
     - message model; the bench's mesh stop holds answers behind fills in
       flight (``evicts,read_unique``, ``workload``)
   * - M2
     - high
     - A modified line is back-invalidated while requests to its set wait.
       The write-back queues behind them on ``hn_req`` and the acknowledgement
       that would free the set waits for it.
     - The home node takes such write-backs into reserved buffers (integration
       rule, as S1).
     - message model; the bench's clusters acknowledge without using
       ``hn_req``
   * - M3
     - high
     - An answer in flight across ``rst_n`` counts toward a new query of the
       same entry, and a held line is reused untracked.
     - Ids carry a generation bit and stale answers are dropped. No answer
       from before one reset may be in flight when the next reset ends.
     - message model; bench ``reset`` (an old-generation answer names a live
       query)
   * - M4
     - high
     - With one write-row register and no reservation, one bank reads X, then
       Y, then Z. Y's row overwrites X's unwritten row and X's update is lost.
     - A read issues only with a write-row register, a response credit and an
       entry reserved (as S4).
     - pipeline model; bench ``same_bank``
   * - M5
     - medium
     - Without a compare of the input against the wait buffer, and without the
       wait buffer's priority, a newer read of a set issues before an older
       one that waited for the same set.
     - The issue order (replay, oldest waiting request, input) is specified,
       and the RTL follows it.
     - pipeline model (its ``rtl_order`` configuration passes); bench
       ``same_bank`` and ``hot_set``
   * - M6
     - low
     - The interface specification promised arrival order for requests to
       different sets of one bank, which the wait buffer does not keep.
     - The order across sets is now stated as free.
     - interface specification

Findings of the implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - medium
     - The bank's flow left ``test_mode`` unconstrained, so its repair built
       slow trees, and its timing model asked the top for ``test_mode`` about
       1,000 ps before the edge. The top missed by -71.5 ps at placement.
     - The bank's flow constraints give the test controls fixed shares of the
       cycle.
     - placement record, sign-off of both levels
   * - I2
     - high
     - No test planted a macro fault, so BIST's fail detection and the clearing
       of its flags between runs were never exercised (two surviving mutants).
     - The macro models take a stuck-at fault on a plusarg, and a run expects
       exactly the planted flags, then a clean pass.
     - bench ``bist_faults``
   * - I3
     - medium
     - Timing repair at placement removed the buffer of one input port, which
       sign-off reports as a port without a buffer.
     - The top's repair keeps its buffers.
     - sign-off ``electrical``
   * - I4
     - medium
     - Flat timing of the layouts of ``8215602`` missed on three
       ``ms_qry_data`` outputs (-18.5 ps), on hold at ``hn_req_data[16]``
       (-1.1 ps) and on bank SE's ``scan_out[6]`` budget (906 ps against
       880). The tree builder balanced the banks to their latest register, so
       their registers ran 11 to 16 ps early, and the port wires over the banks
       ran along the die edge through buffers that repair left in the channels.
     - Fixed in the flow. The tree balances the banks to their mean register
       latency, port buffers stand at the band edge across the banks, the last
       scan bypass muxes at the channel mouth, and hold repair gives bank
       outputs their budget.
     - ``make flat-timing``, closure run record
   * - I5
     - low
     - Mutants that survive: a single-bit BIST compare fault, the egress
       arbiter's pointer after reset (no two banks can compete for the first
       grant after the clear), a scan bypass mux bit (chains exist only in the
       layout), the queue's test-mode data (the bench keeps ``test_mode`` at 0),
       an inverted clock-gate clock in a bank entry, and two bank clear
       conditions.
     - The bench now runs scan capture and shift, a second fault pattern, the
       first egress grants after reset, every pending entry and both clears.
       The compare bit, the bypass bit and the queue's test data are caught.
       The arbiter's reset value only picks the first grant after reset, which
       the interface leaves free. Proofs show that in functional mode no two
       banks compete for that grant, so the mutant changes no port but
       ``hn_rsp_data`` while ``hn_rsp_valid`` is 0. With ``test_mode`` at 1
       a one-cycle reset can let two banks compete, which no proof covers.
       Both clear conditions are proved
       never to act in the slice. The inverted gate clock loads entry 8's
       fields half a cycle early, with the same value, and that is proved to
       happen only while the entry is reserved and nothing reads them. The
       sign-off command's own proof cannot show it, because its model has a
       single clock, so it stays a survivor.
     - bench ``scan_capture``, ``bist_faults`` (both runs),
       ``first_grant``, ``entries`` and ``clear``; ``make proofs``
       (``bank_first_response``, ``slice_first_grant`` and three more);
       sign-off ``mutants``

Review of revision 1.1
----------------------

Revision 1.1 adds the STALL_COUNT register and a new ID by a functional ECO on
release 1.0's routed slice. Its plan (section Revision 1.1 of the
specification) was reviewed in the same way before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The stall flop takes ``hn_req_valid``, a port input with a minimum
       input delay of 0, like the ingress register whose path holds the
       slice's worst hold slack. Placed by the APB registers on the nearest
       leaf, it may hang on an ``apb_pclk`` leaf or a gated ``clk`` leaf, so
       it runs on the wrong clock or only when that gate opens, equivalence
       fails, and without a repair step its hold fails at FF.
     - The ECO finds the ingress's ready register by name, places the stall
       flop beside it on its clock leaf, and hangs each counter flop on the
       leaf of the nearest flop whose clock comes from ``clk`` through
       buffers alone. The new endpoints get hold repair at FF with the flow's
       20 ps margin and setup repair at SS before the route.
     - ECO stage log, sign-off of revision 1.1 (``equiv``, ``clocks``,
       ``slack``), flat timing on the ECO's layout
   * - E2
     - medium
     - The released layout has no free site, because the flow fills every
       site with decap and filler cells. Removing every filler to place the
       new cells also takes out every decap cell, and a refill after routing
       puts plain fillers in their place, which the frozen figures, which
       leave physical cells out, do not show.
     - Fill is removed only in a window around the new cells' targets, by
       master and box, and only that window is refilled, with plain fillers.
       The run record gives the decap count before and after.
     - ECO run record
   * - E3
     - medium
     - The 33 new flops join a ``clk`` chain through inverting scan flops, so
       that chain's length and polarity change in every bypass setting. The
       scan shift simulation takes its lengths from the layout and still
       passes, so a tester working from the release 1.0 figures fails on that
       chain.
     - The specification names the chain (chain 2) and gives its new length
       and polarity in every bypass setting, and the integration notes and
       the hand-off of revision 1.1 carry them.
     - scan shift simulation on the ECO's routed netlist, integration notes
   * - E4
     - medium
     - The home node may offer a request in the first cycle after ``rst_n``
       rises. ``hn_req_ready`` is 0 then, so the definition counts those
       edges, but the counter leaves reset with the synchronized reset, two
       edges later, so a bench that holds ``hn_req_valid`` through the clear
       reads fewer. The interface also said that the counters keep their
       values during BIST, which STALL_COUNT does not. Taking the condition
       from the ``hn_req_ready`` port would bring the raw reset to a flop
       input and break the reset crossing rule.
     - The interface specification states the edge at which counting starts
       after ``rst_n`` and the lag of a read. The condition comes from the
       ingress's ready register, and the BIST paragraph names the three
       traffic counters that keep their values.
     - bench tests ``stall_count`` and ``stall_bist``, run on the patched copy
       in revision 1.1 and in the testbench itself since release 2.0, and the
       proof ``stall_counter``, now in ``make proofs``
   * - E5
     - medium
     - The plan both reroutes only the touched nets and bounds the nets
       rerouted by a goal. The router also moves neighbouring nets and clock
       trunks, so a bound at the count of touched nets fails on the first
       real route.
     - The goals on cells added and removed and on nets rerouted are the trial
       ECO's figures plus 10%, and the specification says that neighbouring
       nets and clock trunks may be rerouted.
     - ``goals`` of the sign-off of revision 1.1


Review of release 2.0
---------------------

Release 2.0 re-implements both levels with revision 1.1's function, the macro
clock gates, a designed clock tree, a fixed outline and spare cells. Its plan
was given, with the requirements and release 1.1's documents, scripts,
constraints and run records, to two reviewers who had no part in it. The table
names the check that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The farthest sinks of NE and SE (tag 1's clock pins, 88 um up the
       macro) are about 491 um of route from the slice's ``clk`` pin wherever
       the bank pin lies, because moving the pin west shortens the top's
       branch by what it adds inside the bank. At the 0.83 ps/um that the
       documents assumed, the wire alone takes 407 ps, so a 370 ps target
       split as 150 ps in the bank and 220 ps at the top fails at both
       levels. The top's share had also been taken as the difference of two
       analyses.
     - The bank's ``clk`` pin is placed by script for the shortest route from
       the slice's ``clk`` pin to the farthest NE and SE sinks, and the bank
       gets its own trunk on M5 and M6. The trunk's delay per um was measured
       before the rest of the tree was built on it. The slice's target is a
       mean register arrival of at most 390 ps at SS, for the top and for
       every bank copy, and the bank's own insertion follows from the pin and
       is reported.
     - the trunk's delay per um and the bank's pin choice in the run record
       Release 2.0 clock tree trials, the bank's floorplan log of every pin
       candidate, and flat timing's ``clock_insertion`` check in ``make
       flat-timing`` (part of the own checks of ``make signoff``), which its
       self-test fails at 100 ps. The release 2.0 run gives 335.8 ps for the
       top and 335.3 to 341.9 ps for the copies at SS
   * - P2
     - high
     - A designed trunk survives the tree builder only if the builder gets the
       tap nets, and each tap is then built alone, so gated branches are not
       balanced. The hub lies within about 130 um of the pin, so its
       registers would be clocked 87 to 163 ps before those of NE and SE,
       against the 10 ps that flat timing allows, and the bank's gated input
       register can fall far outside the port-register limit.
     - The hub's two feeds get delay stages set from the bank views' mean
       register latency, with the buffer count that leaves the smaller gap at
       the worse of SS and FF. Every tap and gated
       net goes to the builder, each gate beside its tap. The four branches to
       the bank pins are matched in length on M6 and M7 under one wire rule.
       On the global routes, ahead of setup and hold repair, a correction
       measures the four bank pins and the hub's gap and resizes the branches
       or changes the hub's delay stages.
     - flat timing's ``clock_balance`` check (10 ps) in every mode at SS and
       FF, the sign-off ``clocks`` check of each level (port registers near
       the mean), and the trunk reports of the clock tree stage and the route
       stage, which give the hub's and each copy's mean register arrival but
       hold no limit. The trials that chose the hub's feeds are in the run
       record Release 2.0 clock tree trials, and the release 2.0 run gives
       -0.4 to +6.1 ps at SS and +4.0 to +7.0 ps at FF
   * - P3
     - high
     - The outline script recomputed both outlines from the synthesized area,
       one 0.432 um bank column for about 19.7 um2 of cells. A power change
       that adds about 200 gates widens the bank to 16,612.8 um2 and the slice
       to 97,873 um2 and fails both locked area goals. One that removes as
       many narrows the bank and moves the TSV field off its fixed box, which
       no check caught.
     - The outlines, bank origins, field, hub and pin extents are fixed at
       release 1.0's figures in the floorplan settings (specification, Outline
       rule). A change in the cell count moves only the utilization, which the
       floorplan check holds to 54 +/- 2% in the bank.
     - floorplan check, items ``outline/die``, ``outline/core``,
       ``outline/pins/EDGE``, ``outline/origin/BANK``, ``outline/field``,
       ``outline/hub`` and ``utilization``, on both placed levels in CI.
       ``make check-floorplan-fails``, also in CI, reports a
       wider die at both levels, a bank pin and a west pin outside their
       extents, a moved NE bank and a moved field blockage (spare cells
       record). The core, hub and utilization items have no planted fault.
   * - P4
     - medium
     - The locked proof of STALL_COUNT reads only the synchronizer and
       ``slice_registers.v``. Gating STALL_COUNT, QRY_COUNT or BINV_COUNT adds
       a ``clock_gate`` instance that the proof cannot resolve, so ``make
       proofs`` fails in CI on every landing. Other proofs expose internal
       names and apply a mutant patch to ``slice_arbiter.v``.
     - Power changes stay out of ``slice_registers.v`` and
       ``slice_arbiter.v`` and keep every name that a locked proof exposes.
       The macro clock gates change only the memory wrappers, the two levels'
       top modules and the back-invalidate queue, so neither file has changed
       since revision 1.1's function was taken into the RTL.
     - ``make proofs`` in CI, 6 of 6 with the macro clock gates (macro clock
       gating record)
   * - P5
     - medium
     - Every flop resets synchronously, and the existing gates clock only
       registers without reset. A new gate on a pending entry's state,
       enabled by its events alone, stays closed while ``rst_n`` is asserted
       mid-traffic. The entry keeps waiting for acknowledgements of the old
       generation, which are dropped, and the first request to its set after
       the reset waits forever.
     - Every new enable of a register with reset has the synchronized reset
       ORed in (specification, Clocks, resets and modes). The macro clock
       gates carry no reset term, because the macros have no reset, and
       release 2.0 adds no gate on a register.
     - bench ``reset,first_grant`` (``rst_n`` alone in mid-traffic) and
       ``registers,apb_reset,stall_count``, ``make four-state``, all run with
       the macro clock gates (macro clock gating record)
   * - P6
     - low
     - Spare cells spread over the whole band put about half of the top's
       spare flops where the only clock is the branch to NE and SE. They break
       the matched load of the four branches, take repeater sites in the
       channels and stand 150 to 250 um from the logic that they would fix.
     - The top's spare cells stand in the hub only, with their flops on
       ungated hub leaves, and no other sink hangs on a branch to a bank.
     - floorplan check, item ``spares/inside`` at both levels, which ``make
       check-floorplan-fails`` fails on a spare cell moved out of its region.
       The spare cells record traced every spare flop to the port through
       tree buffers alone, with no leaf of a top spare flop driving a bank
       clock pin.

The reviewers found sound the arithmetic of the power goals (exact bounds
26.09 and 120.38 mW, rounded down), the chain lengths with the spare flops
against the limit of 1,500 flops, and spare cells with tied inputs and open
outputs under the sign-off command's checks.

Review of revision 2.1
----------------------

Revision 2.1 changes what STALL_COUNT counts and sets the ID to 0x5346_0201 by
a metal-only ECO on release 2.0's routed slice, with the top's spare cells. Its
plan (section Revision 2.1 of the specification) was given, with the
requirements and release 2.0's documents, RTL, scripts, constraints and run
records, to one reviewer who had no part in it, before the database was
edited. The table names the check that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - The plan took bit 8 of the APB data register's input as 1 exactly when
       the ID is read. It is also 1 on a SCRATCH read with bit 8 set, on a
       forwarded read whose data has bit 8 set (REQ_COUNT at 0x100 or more,
       BIST_CYCLES, STALL_COUNT) and in the hold branches. ORing it into bit 9
       makes SCRATCH written with 0x100 read back 0x300, and ANDing bit 8 with
       the address decode alone clears a held bit 8 while ``apb_paddr`` is 0.
       The bench's register tests and equivalence fail.
     - Both bits are gated by the exact term under which the ID is loaded:
       the APB reset released, ``apb_psel`` at 1, neither ``apb_pready_reg``
       nor ``waiting`` set, ``apb_pwrite`` at 0 and all ten bits of
       ``apb_paddr[11:2]`` at 0, since word 16 also has ``word[3:0]`` at 0.
       The release 2.0 netlist holds that term as a net, so the change takes
       seven spare gates and one spare flop, counted against the groups
       before the database is edited (specification, Revision 2.1).
     - the revision 2.1 bench test ``readback`` (the ID, and SCRATCH and
       the ``clk`` registers read with bit 8 or 9 set), the equivalence of
       both changed cones with the patched copy's synthesis before the ECO
       (``make eco2-cones`` at commit ``76dd9cb``), and the equivalence check
       of the revision 2.1 sign-off
   * - M2
     - medium
     - Every register of the RTL resets synchronously, so a new register
       written with a reset takes 0 in reset, while the spare flop, which has
       no reset, takes ``accept_open``. The two differ at the first edge of a
       reset asserted mid-traffic with ``clk_ready`` still 1 and the BIST
       controller idle, and equivalence fails on that register.
     - The patched RTL writes ``accept_seen`` without a reset, as it does the
       generation flop. The specification gives the reason: ``clk_ready``
       falls at the first edge of a reset and the reset synchronizer holds
       the reset for at least two edges, so the register holds 0 before the
       stall flop leaves reset.
     - the RTL patch, now in the RTL itself, the equivalence of the changed
       cones (``make eco2-cones`` at commit ``76dd9cb``), and the equivalence
       check of the revision 2.1 sign-off
   * - M3
     - medium
     - In an incremental route the router also moves neighbouring nets and
       clock trunks (revision 1.1's ECO rerouted 978 nets for 739 touched, run
       record Revision 1.1 ECO run). Release 2.0 has +6.6 ps of flat hold at
       FF and its bank copies are clocked +4.0 to +7.0 ps from the top at FF
       against a 10 ps window. A moved trunk or neighbour can then fail hold
       or the window, and a metal-only change has no repair step and no spare
       outside the hub to fix it.
     - Only the changed nets are routed, in a scratch session loaded from the
       DEF with every other net held as special wiring, and their wiring is
       spliced into the patched database. The goal on nets rerouted is the
       count of changed nets, the layers that the route does not use are
       frozen, and full timing, the clock branch measurement and flat timing
       are read after the route.
     - the scratch route with held nets in the ECO stage, the
       ``nets_rerouted`` goal and the frozen layers of the revision 2.1
       sign-off, and ``make clock-branches-eco2`` and flat timing after the
       route, all at commit ``76dd9cb``
   * - M4
     - low
     - The four-state simulation reads RTL only and its bench names RTL
       signals, so it cannot run on the ECO's database, and a check that
       cannot run fails.
     - It runs on the patched copy's RTL. The netlist's unknown states rest on
       the sign-off command's gate simulation and on the reset argument of
       finding M2 above.
     - the four-state simulation on the patched copy's RTL (``make
       own-checks-eco2`` at commit ``76dd9cb``), and the bench tests
       ``stall_resets`` and ``stall_windows``, which assert ``rst_n`` and a
       BIST start during a stall. The sign-off's gate simulation runs the
       bench on the ECO's netlist.

The reviewer found sound the counting rule at both ends of the hold-off, for
both kinds of refused start, the BIST run and its last state, the clears after BIST and after ``rst_n``,
``clk_ready`` and a reset asserted mid-traffic. The reviewer also found sound
the read lag and the behaviour under ``apb_presetn`` alone, the frozen
placement, base-layer and clock tree items with no exception, the goals of no
cell added, removed, resized or moved, the unchanged chain lengths and
polarities, and the added delay on the ``hn_req_valid`` path, which helps hold.

Review of release 3.0
---------------------

Release 3.0 implements both levels again for the 1.0 GHz grade, with revision
2.1's function in the RTL (section Release 3.0 of the specification). Its plan
was given to three reviewers who had no part in it. Two had the requirements,
the whole plan, the locked limits and the released design's documents, run
records, scripts and constraints, and one had only the plan's budget sections
and the specification's derivation of the budgets. A fault that two reviewers
found stands once. The ids S1 to S9 belong to this table and are not those of
the second reading above.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The plan's last lever was an added RTL stage within the 8-cycle
       lookup. The locked proof ``bank_first_response`` fixes each stage's
       edge after acceptance (input +1, access +2, lookup +3, ``rsp_valid``
       at exactly +4), and the bank model of ``slice_first_grant`` does the
       same. Splitting compare and ranking moves ``rsp_valid`` to +5 and fails
       the proof in CI, and the proof cannot be edited.
     - The stage edges stay. An RTL change moves logic within or between
       stages without moving those signals (retiming, duplicated registers,
       precomputed compares), and a class that needs a stage is recorded with
       its report and listed as pending.
     - ``make proofs`` (``bank_first_response``, ``slice_first_grant``) in CI
       on every landing, and the rule that an RTL change keeps the stage
       edges (specification, Stage edges)
   * - S2
     - high
     - The ``ms_`` outputs are wire paths. Release 1.0's worst,
       ``u_query_engine.message[68]`` to ``ms_qry_data[70]``, arrives
       461.7 ps after the mean with no logic, about 363 ps of it buffers and
       M7 wire across NW, against the 224 ps that the budget row leaves at
       1.0 ns. Threshold voltage, then the first lever, barely moves it.
     - The plan names the class and its levers, the registers' places at the
       hub's north edge under the pins' route and the driver into the M7
       wire, and the trial gives the shares of cells and wire for every class.
     - the release 3.0 trial's record (path class ``ms_`` outputs), and flat
       timing in the release 3.0 run
   * - S3
     - high
     - The macro clock-gate enables had +170.1 and +163.4 ps at 1.176 ns, so
       about -6 and -13 ps at 1.0 ns, 66 and 73 ps short of the 60 ps that
       macro paths keep. The path runs through the same-set check, which must
       stay in one cycle, and 65 ps of the budget row is the tree buffer after
       the gate.
     - The trial reads the gate enables as a class of their own, and the gate
       can drive its macro's clock pin with no tree buffer after it.
     - the release 3.0 trial's record (path class macro clock-gate enables),
       and the target checks' macro slack (at least 60 ps) in the release 3.0
       run
   * - S4
     - high
     - The bank routes at 55.3% against the floorplan band's 56% on an outline
       that the locked area goal holds (16,574.1 of 16,575 um2), which leaves
       about 114 um2, 3.8% of its cell area. Sizing and buffering for paths
       17 to 22% shorter, hold buffers for faster cells at FF, or a register
       stage across the 544-bit read row (about 170 um2) each exceed it.
     - Threshold voltage first, since it costs no area. Area for sizing and
       hold buffers comes from downsizing cells with slack, and each lever's
       area is read at placement.
     - the floorplan check's ``utilization`` item (54 +/- 2%) on every placed
       bank, and the area read at each placement in the run records
   * - S5
     - medium
     - Release 2.0's split (300 ps of bank logic at the inputs, 150 ps at the
       outputs) gives an output budget of 727.5 ps at 1.0 ns. Bank SE's
       ``rsp_valid`` takes 182.1 ps on the bank's side and 770.1 ps on the
       top's, so it misses that budget by 42.6 ps while its flat path passes
       with +12.8 ps, and only 770.1 to 782.9 ps holds. Kept at 500 ps,
       ``rst_n`` cuts the bank's reset tree share from 581 to 413 ps. The
       measured d of 6.2 ps stood where the clock window allows 10 ps.
     - Each budget is set in the middle of the window that the measured
       delays on each side of the worst port path leave, first on release
       2.0's flat timing and again after the trial's levers. ``rst_n`` is set
       from the bank's measured reset tree, d is taken at 10 ps, and the test
       ports at 40% of the period get 400 ps.
     - flat timing's budget check of every port of every copy in every mode
       in the release 3.0 run, with the derivation in the specification
       (Bank port budgets under Release 3.0)
   * - S6
     - medium
     - The power goal scaled the whole of release 2.0's goal, but the
       sign-off figure adds the macros' stated 13.2 and 57.8 mW as fixed
       figures. A bank goal of 30.5 mW lets the bank's own power rise 15% per
       cycle, and a bank at that goal draws 27.9 mW at 850 MHz, so the claim
       that release 3.0 meets every 850 MHz target fails for power.
     - Only the part that follows the clock is scaled, to 28.2 mW for the
       bank and 131.3 mW for the slice. The 850 MHz claim covers timing only.
     - the ``power_mw`` goals of both sign-off configurations, and the
       README's 850 MHz claim, which is limited to timing
   * - S7
     - medium
     - Once the RTL and the testbench hold revision 2.1's patches, CI's
       revision 2.1 targets apply the RTL patch again, with no fuzz, to a tree
       that already holds it and fail, and ``make signoff`` runs the ECO
       stage, which looks for its structure in the 3.0 database and stops.
     - The revision 2.1 ECO build, its configuration, targets and record rows
       leave the tree in the same commit, and the README names the commit at
       which releases 2.0 and 2.1 build (``76dd9cb``).
     - commit ``d065e0b``, which folded revision 2.1 into the base and removed
       the ECO build, and CI, which holds no revision 2.1 target
   * - S8
     - medium
     - The plan listed the hub's clock delay stage as a lever. Port delays
       count from each level's mean register arrival, and the copies stand
       -0.4 to +6.1 ps from the top at SS, so the window lets the hub move at
       most 3.0 ps earlier or 9.6 ps later, and any move takes from one
       direction of the boundary what it gives the other.
     - The stage is no lever. It is set again from the bank views for
       balance only.
     - the delay stage of the clock tree stage, and flat timing's
       ``clock_balance`` check (10 ps) in the release 3.0 run
   * - S9
     - low
     - The budget table deducts no derate on the parts of the launch and
       capture clock paths that are not shared.
     - The trial measures it for each path class.
     - the derate column of the release 3.0 trial's record

The reviewers found sound every row of the budget table at 1.0 ns and the
release 2.0 figures beside it, the shift-mode and hold rows, IR drop with all
cell power scaled by 1.176, the SLVT room (0.9% and 2.9% against 35%), the
chain lengths, the BIST cycles and the lookup latency, the port-register skew
(25.4 ps against 50 ps at 1.0 ns), the bench's delays that follow
``period_ns``, the period set by one variable in each level's constraints, and
releases 2.0 and 2.1 building from their own commit.

Review of release 3.1
---------------------

Release 3.1 signs off release 3.0's layouts in both grades and hands them off
with constraints that time as sign-off does (section Release 3.1 of the
specification). Two reviewers, each on the same brief, read the requirements,
the specification's parts on releases 3.0 and 3.1, the four locked limits
files, the bank port budgets, the hand-off part of the integration notes, the
release 3.0 run record, the sign-off configurations and the sign-off command's
help on timing, levels and projects. One also read the constraints, the design
descriptions and the testbench's clock lines. Between them they found five
faults, and G2 and G3 were found by both.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The plan put the new budgets in the bank's sign-off configuration, but
       the sign-off command times the committed constraints, and its port
       entries only set the least budget they may state. Entries at 667 and
       753 ps over constraints at 658 and 740 ps fail the constraints check,
       and timing the layout's set instead (710 ps) puts ``bist_addr[1]`` at
       about -3 ps.
     - The bank's sign-off constraints of func and bist carry the budgets, one
       set per grade, apart from the layout's set, which is never signed off.
     - ``budgets.sdc`` and ``budgets_850.sdc`` read by the func and bist
       constraints of their grade, the sign-off configurations' port entries,
       and the sign-off of both grades in the release 3.1 run
   * - G2
     - medium
     - Both grades' slice configurations judge the same files, so the 850 MHz
       slice would find the 1.0 GHz bank run and count each copy at
       22.818 mW, about 99.9 mW against about 94.5 mW, and no check flags it
       because both pass 120.3 mW.
     - Within each grade the bank is signed off first, and the slice's
       configuration names that grade's bank run.
     - the bank run named in each slice configuration, ``make signoff``'s
       order, and the slice's power in both grades in the release 3.1 run
   * - G3
     - medium
     - If the cause of the two readings of the top's mean arrival (325.6 and
       333.0 ps) showed 325.6 ps to be right, the copies could stand more
       than 10 ps from the top, which only the hub's delay stage can mend.
     - The cause is found first. If the window fails, the hub's delay stage
       is set from the repeatable reading and the slice is rebuilt with new
       checksums named, the bank unchanged.
     - run record Release 3.1, Figures that repeat (flat timing chose its
       parasitics by file date; the copies stand +1.7 to +8.8 ps from the top
       with sign-off's extraction, so the slice is unchanged)
   * - G4
     - high
     - Sign-off credits a slice output path with the clock path that its
       register shares with the reference register, all of it inside the
       slice. In the chip the far register hangs on the chip's own branch and
       shares none of the slice's tree, so no chip analysis gives that
       credit. Hand-off files that reproduce sign-off would hide that part.
     - The reference-pin files carry the signed-off contract and must agree
       with sign-off. The plain-number files stay beside them as the reading
       without the credit, each port group's slack is given with and without
       it per grade, and a group that is negative without it is listed.
     - ``make handoff``'s check and its port group table, and the integration
       notes, Hand-off views
   * - G5
     - high
     - The testbench's period and the constraints check's target come from
       the design description, at 1.0 ns at both levels. With them the
       850 MHz runs would simulate the workload 15% off the constraints'
       1.176 ns and fail power, and fail the constraints check because no mode
       meets the 1.0 ns target.
     - Each grade has its own design description per level, with the same
       RTL, testbench and runs and the grade's period and target.
     - ``designs/snoop_bank_850.json`` and ``designs/snoop_slice_850.json``,
       written by ``scripts/grade_designs.py`` and checked in CI, and the
       850 MHz sign-off in the release 3.1 run

The reviewers found sound the windows at 1.176 ns, the re-centred 1.0 GHz
budgets, the shift mode's 5,000 ps in both grades, d at 10 ps against the
measured offsets, the 850 MHz power estimates (about 21.5 mW a bank and
94.5 mW for the slice), and the input side of the hand-off, since an input
delay counted from a reference pin gets no reconvergence credit in sign-off or
in the timer.

Review of release 3.1 as a hand-off
-----------------------------------

Release 3.1 as it landed was read as a hand-off, as an integrator deciding
whether to accept the block would read it: the requirements, the README, the
integration notes, the specification's floorplan, clocking, budget and release
sections, the constraints of both levels, the sign-off configurations, the
layout and hand-off scripts, the release and figures records, this table, the
tools guide, the routed pictures and the sign-off command's help. The reading
covered little of the RTL beyond the BIST and clear logic, none of the
testbench, and ran nothing. It found three serious faults and two minor ones,
each checked against the files before it was taken in (specification,
Release 3.2).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - At the end of a BIST run the top's ``u_bist.bist_mode`` falls and
       reaches banks NE and SE about 250 um away, where
       ``finished = active & ~bist_mode`` is a one-cycle pulse that starts the
       array clear. A bank that misses it never raises ``array_ready``, and
       the slice waits in its clear state for ever. func held the flag at 0
       and bist at 1 by case values, on the top's flag and on the bank's
       ``bist_mode`` pin and ``u_bist.active``, so this path and the switch of
       all 22 macros' input muxes were timed only in shift at 10 ns.
     - No sign-off mode or flat timing session holds a register that switches
       while ``clk`` runs. Both mux legs and the flag paths are timed at the
       main clock in both grades, and every copy's ``bist_mode`` pin is held to
       its budget. No path is kept out, so none needs a proof.
     - sign-off of both levels in both grades and flat timing's ``flags``,
       ``mux_legs`` and ``bist_mode`` items in the release 3.2 run; macro
       slack split into functional paths and BIST legs
   * - H2
     - high
     - The hand-off Liberty of both levels was written from the layout's
       constraints. The slice's hold ``test_mode`` and ``scan_bypass`` at 0,
       so its models had no test arcs, and ``rst_n``, a test input of ``clk``
       with a hold check in shift, had only its asynchronous arcs.
     - Timing models per mode (func, shift) from the sign-off constraints of
       that mode without drivers, each named with its mode. The bank's layout
       views, which the slice's sign-off reads, must hold every arc of both
       bank models.
     - ``make handoff``'s shift arc and bank view checks, with their
       self-test, and ``model_arcs.txt`` in the release 3.2 run
   * - H3
     - high
     - ``set_net_routing -layers`` and ``-match_length`` (clock trunk layers,
       1 um length match of the four bank branches) are the layout tool's own
       command, absent from OpenROAD, and stood in the bank's clock trunk
       script and the slice's back-end script.
     - The calls move to the layout hooks in ``tools/`` in a commit of their
       own, with the same order and arguments. Every command of the layout,
       hand-off and own-check scripts is compared with OpenROAD's, and three
       more found only in the layout tool moved the same way.
     - ``make tool-commands`` and its self-test in CI, the tools guide
       (Layout hooks), and release 3.0's DEF and GDS rebuilt at both levels
       in the release 3.2 run
   * - H4
     - medium
     - The port windows' bank side and flat timing's slice-port slack came
       from the layout tool's timer, with another reference register than
       sign-off. The input window's top end of 708.0 ps implied +40.0 ps at
       668 ps where sign-off read +34.3 ps, and the output end of 773.3 ps
       implied +19.3 ps at 754 ps where sign-off read +13.9 ps without the
       credit.
     - Flat timing, macro slack and the windows run in the timer that
       sign-off runs, flat timing with the slice's reference registers from
       the slice alone. The windows are derived again and every budget moved
       by 2.6 to 3.3 ps is set again.
     - flat timing's ``slice_ports`` items and the windows' ``agreement``
       items, each with a planted fault in its self-test, in the release 3.2
       run
   * - H5
     - low
     - The integration notes said that the hand-off gives each budget as a
       number per corner, gave the scan ports 400 ps in both grades, listed
       the reset pins in shift as in func and cited release 2.0 for figures
       that release 3.1 measured. The release record gave the reason of one of
       six checks that sign-off reports as not applicable. The plan's queue
       row gave 128-bit entries for 80-bit messages. The statement that the
       plain files read less than the contract by exactly the reference
       register's spread seemed to disagree with the port group table (bank
       outputs 55.9 and 13.9 ps differ by 42.0 ps, not 46.6 ps).
     - The notes, plan, record and README are corrected. The spread statement
       holds: 55.9 ps is the bist mode's reading with the credit and 13.9 ps
       the func mode's without it. In release 3.1 each mode had its own
       reference register, with spreads of 46.6 ps (func, 60.5 against
       13.9 ps) and 37.7 ps (bist, 55.9 against 18.2 ps). From release 3.2 both
       modes have the same constraints and register.
     - the integration notes, the release 3.2 run record and the README

Review of release 3.2 as a hand-off
-----------------------------------

Release 3.2 as it landed was read by one reviewer who had no part in it, with
the requirements and the repository, as an integrator deciding whether to
accept the block would read it, where no earlier review had gone: the
abstracts, the power grid, crossings and resets, test, readiness for an ECO,
the hand-off set and the tests themselves. The reading ran nothing. It found
one high, two medium and two low faults, each checked against the files before
it was taken in (specification, Revision 3.3: query-response credits granted
by the slice).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - high
     - The mesh stop starts every ``rst_n`` with 4 query-response credits and
       may send at once, but the query engine's input register and
       ``ms_qrsp_credit_reg`` are reset by ``rst_sync_n``, which releases two
       or three edges after ``rst_n``. An answer sent in the first cycle after
       ``rst_n`` rises is dropped and its credit never returned, and after
       four such resets the channel stops and every allocation into a full set
       holds its set for ever. The specification put a 4-cycle wait on the
       mesh stop instead, and the mesh agent kept it, so the first-cycle
       access that the requirements ask for was never tried on this channel.
     - Revision 3.3: the mesh stop starts at 0, and the slice grants
       ``QRSP_CREDITS`` once its logic is out of reset, never on an edge that
       carries a return. The agent sends at its first credit. The change is a
       metal-only ECO on release 3.0's slice database.
     - the bench's credit tests in the revision 3.3 bench patch
       (``stale_first``, ``reset_repeat``, ``grant_returns``) with the mesh
       agent's credit checks in every run, which must fail on release 3.0's
       RTL (``make rel-bench-earlier`` since release 3.4), the message model's
       query-response credit configurations, and the ECO's cone checks
   * - J2
     - medium
     - The checkout held no ECO flow. Folding revision 2.1 into the base had
       removed the ECO make include, stages, cone checks and configuration,
       and the integration notes gave only hand steps for a spare-cell change,
       so a metal-only fix asked for on release 3.2 could not be built or signed
       off from the checkout.
     - Revision 3.3 is built by an ECO stage of the flow with a sign-off
       configuration per grade. Since release 3.4, a new layout, the stage
       runs at commit ``eecc1c5`` and stays in the tree outside the build, so
       a metal-only change on release 3.4 must first point it at release
       3.4's database (README, Open items).
     - the ECO stage (``make eco`` with its cone checks and their self-test)
       and the revision 3.3 sign-off configurations of both grades, which
       ``make signoff`` ran at commit ``eecc1c5``, and the integration notes
       (The slice's patched copy)
   * - J3
     - medium
     - The hand-off GDS left the 22 memory macro cells empty, while the
       integration notes called ``LEVEL.gds`` the layout with the kit's cells
       and the banks merged in. A chip stream-out would carry 704 empty cells
       over 32 slices with no word that the memories' layouts must be merged.
     - The notes and each manifest list every empty cell with its master,
       count and LEF, and say that the memories' layouts are merged at the
       chip. ``make handoff`` fails on an empty cell of any other master.
     - ``LEVEL_empty_cells.txt`` and the manifest of each hand-off folder, and
       the hand-off self-test, which plants an empty ``fakeram_512x64`` on
       which the check must fail
   * - J4
     - low
     - ``make sim`` ran Verilator directly from the testbench's make include,
       while the tool include defines the team simulator's command line, and
       nothing recorded that simulator failing at this step.
     - ``make sim`` builds the bench through the tool include's simulator
       command line, so the testbench targets name no tool.
     - ``make sim`` and ``make sim-all`` through the tool include, with the
       trial of the build against the earlier one in the tools guide (Bench
       binary)
   * - J5
     - low
     - The requirements' hand-over names the partition budgets and the BIST
       register map, but the hand-off folder held neither. They stood only in
       the constraints and the documents.
     - Both grades' bank budgets and the register map, with the macro of each
       fail flag, are written into the hand-off from their committed sources
       and named in the manifest.
     - ``snoop_bank_budgets.txt`` and ``snoop_slice_registers.txt``, written
       by ``make handoff``, and the hand-off self-test, which sees each script
       stop on a planted line that it can't read

The reviewer found sound the APB-to-``clk`` handshake and its synchronizers,
the scan chain order and bypass multiplexers, the macro output bypass for scan
capture, the register map against the RTL, the bank supply pins' joints to the
top's straps and the macro connections, the IR-drop shares and the abstracts'
blockages. The reading did not cover the protocol models, the bank pipeline
RTL, the proofs, the clock tree and route scripts or most run records.

Review of the revision 3.3 plan
-------------------------------

The plan's section Revision 3.3 was read by one reviewer who had no part in
it, with the requirements, the whole plan and the released repository. The
reading worked the credit rule edge by edge through resets, scan test, BIST
and power-up, and counted the spare cells and budgets. It found one high and
two medium faults, and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - high
     - Granting as soon as ``rst_sync_n`` releases puts the first grant on
       ``ms_qrsp_credit`` at edge 3 after ``rst_n`` rises, sampled at edge 4,
       the very edge at which a mesh stop with a two-flop synchronizer that
       misses setup first updates. One edge of reset skew or a third stage
       loses the grant, the mesh stop holds 3, and four resets stop the
       channel again, as in release 3.2.
     - The slice grants only while ``clk_ready`` is 1, after the array clear,
       with the count loaded while ``rst_sync_n`` is 0. The specification
       gives the earliest edge of the first grant, edge 262.
     - the grant term of the RTL patch and the ECO, which takes ``clk_ready``,
       and the bench's mesh agent, which leaves its own reset at a random edge
       up to edge 261 (C + 1) and fails on a credit pulse seen while it is in
       reset, in every run
   * - K2
     - medium
     - The fallback, a functional ECO with new cells, fill removed and
       refilled and new flops on a ``clk`` leaf, could not pass the only
       configuration planned, whose frozen table has no exception and whose
       goals hold cells added and removed at 0, so closure could never be
       reached that way.
     - The fallback gets its own configuration per grade, as revision 1.1 had,
       with exceptions and their reasons, goals from a trial plus a margin and
       the new chain figures.
     - not needed, and no fallback configuration was written: the metal-only
       ECO fitted 22 of the top's 60 spare gates and flops and met timing
       after the route in the ECO stage's run of commit ``d35571c``, so the
       metal-only configurations of both grades judge it
   * - K3
     - medium
     - The message model gave the query-response channel no credits and
       allowed one reset a run, so it passed release 3.2's lost credit and
       would pass a merged grant, a grant sampled in reset or a reset during
       the grants.
     - The message model gains one query-response credit under the grant rule,
       release edges chosen freely at each end and two resets. It must find
       release 3.2's fault and pass the new rule, and each counterexample
       becomes a bench test.
     - the message model's query-response credit configurations, run by
       ``make model``

The reviewer found sound the rule's behaviour for a reset during the grants,
back-to-back resets, scan test with the synchronizer bypassed, four-state
start-up, the scan chain figures, and the ``ms_qrsp_credit`` output path
(``ms_outputs`` at +134.3 ps with the credit and +70.9 ps without it at
1.0 GHz, release 3.2 run). The reading did not cover the routed database or
release 3.0's netlist, so routability of the changed nets with every other
wire held and hold on the count's own paths at FF were left to the ECO stage.
Its run of commit ``d35571c`` routed all 35 changed nets with no violation and
read at least +69.4 ps of hold at FF on every path through a new net.
