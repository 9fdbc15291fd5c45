Integration notes
=================

The snoop filter slice is placed once in each home-node slice, between the
home-node pipeline on its west edge and the mesh stop on its north edge. It
stays correct only if its neighbours keep the rules below. Each rule closes a
failing case that the design review or the protocol models found, and the
review table names it.

Home-node pipeline
------------------

* Send every request of a coherent read, read-unique or evict to the slice on
  ``hn_req``, and hold it until ``hn_req_ready`` is 1. Responses return on
  ``hn_rsp`` in any order, and you match them by ``txn``. Keep ``txn`` unique
  among your outstanding requests.
* Accept the write-back of a line that a back-invalidate removes into a buffer
  reserved for it, without sending a request to the slice and without waiting
  for any filter response. Reserve one such buffer for each pending entry of
  the slice (4 banks times ``PENDING_QUERIES``). Note that the owner
  acknowledges the back-invalidate only after this write-back is accepted, and
  the set stays held until then, so a write-back that queued behind ``hn_req``
  could wait forever on the held set. Send no evict for such a line.
* Keep at most one read or read-unique of a line outstanding, from its request
  until the cluster has taken its fill.
* Send every fill to the clusters through the mesh stop, so that the mesh stop
  sees each fill before it forwards a later query or back-invalidate of that
  line.
* Reset your end of ``hn_req`` and ``hn_rsp`` together with ``rst_n``.

Mesh stop
---------

* Grant the slice ``QRY_CREDITS`` query and ``BINV_CREDITS`` back-invalidate
  credits at reset, and return one credit per message taken. Send query
  responses and acknowledgements only against the slice's ``QRSP_CREDITS``
  credits.
* Hold a query or back-invalidate for a line until each of its targets has
  taken every fill of that line that the home node granted before it. A fill
  is granted once the slice has answered the read that asked for it. A query
  that overtakes a granted fill is answered "not held", the way is reused, and
  the fill then leaves a cluster holding a line that the slice no longer
  tracks.
* Deliver exactly one answer from each target of a query, and exactly one
  acknowledgement from each target of a back-invalidate. A target
  acknowledges after it has invalidated the line and the home node has
  accepted any write-back of it.
* Copy the id into every answer and acknowledgement, and set the kind bit.
* Reset your channel ends with ``rst_n``, and drop every answer that belongs
  to a message sent before the reset. The slice also drops answers of the
  wrong generation, but one generation bit repeats after two resets, so no
  answer from before one reset may still be in flight when the next reset
  ends.

Clusters and resets
-------------------

``rst_n`` clears every set of the slice. Assert it only together with the
clusters' reset, in which every cluster invalidates this slice's lines and
drops its fills and write-backs in flight, or after every cluster has written
back and invalidated the lines of this slice, because a line that a cluster keeps across the clear is
no longer tracked, and a later read-unique by another cluster would be told
there are no other holders. ``apb_presetn`` alone touches only the APB slave
and can be asserted at any time.

BIST destroys the array contents. Start it only while no cluster holds lines
of this slice, after the same flush as for ``rst_n``. The slice refuses a
start while any request is in flight.

Placement of the banks
----------------------

The bank partition is placed four times. NW and NE stand in the north row
unmirrored (R0), and SW and SE in the south row mirrored about the X axis
(MX), so that every bank's pins face the middle band. One set of port budgets
holds for all four copies. The budgets and their derivation are in the
specification, in the section on budgets.

Hand-off views
--------------

The hand-off views of both levels are the GDS, LEF abstract, Liberty for each
corner, netlist, SPEF and SDC. The README says which of them the current
flow builds. The BIST register map is in the interface specification, under
APB registers.
