Sign-off of both levels and RTL freeze
======================================

The whole sign-off command ran on the routed layouts of commit ``8215602``,
first the bank and then the slice with the bank's views, and both ended in
``SIGNOFF PASS``. The project's flat timing across both levels ran on the same
layouts with the sign-off command's own parasitics.

.. image:: img/snoop_bank_signoff.png
   :width: 45%

.. image:: img/snoop_slice_signoff.png
   :width: 45%

The pictures are written by ``scripts/picture.tcl`` from the final DEFs of
commit ``8215602``.

Cause and fix
-------------

The first whole runs, on the layouts of commit ``a61cce6``, left these items:

============================  ===========================  =====================================================
Item                          Figure                       Fix
============================  ===========================  =====================================================
slice ``ir``                  2.37% at bank NE (2% top)    M7 straps at 5.4 um and M8 at 10.8 um, twice as dense
slice ``electrical``          slew 0.323 ns (0.32) at two  BUFx4 port buffers at the top
                              north outputs
slice ``equiv``, ``rtl``      64 bank scan inputs differ   the banks' scan inputs held at 0, as scan is
                                                           inserted in the layout
slice ``structure``           11 constant outputs,         listed with the reserved bits of the formats
                              9 unread inputs
bank utilization (own check)  56.4% routed (54%)           floorplan at 51.5%, so routing ends at 53.9%
============================  ===========================  =====================================================

The second slice layout then lost the buffer of ``ms_qrsp_data[3]`` to timing
repair at placement, which ``electrical`` reported as a port without a buffer,
so the top's repair keeps its buffers. The bank bypass legs, which the flow
timed at the functional clock, took the top's global routes to -108 ps, so the
flow holds the bypass at its functional value, as every functional sign-off
mode does. The shift mode of the sign-off still times both legs at 10 ns.

Results
-------

===========================  =============  =======================
Figure                       Bank           Slice
===========================  =============  =======================
verdict                      SIGNOFF PASS   SIGNOFF PASS
setup slack (all modes, SS)  +68.9 ps       +29.5 ps
hold slack (all modes, FF)   +9.0 ps        +5.1 ps
static drop, VDD and VSS     0.39%, 0.36%   0.97%, 0.98%
utilization                  53.9%          70.7% (banks included)
power, workload              27.5 mW        127.0 mW
router violations, DRC       0, 0           0, 0
cells                        18,654 placed  63,188 over both levels
===========================  =============  =======================

A few lines of the slice's report::

    slack   output_setup/func/SS 0.029523 ns, u_query_engine.message[39]$_DFFE_PP_/QN to ms_qry_data[41]
    slack   hold/func/SS 0.031288 ns, hn_req_data[16] to u_ingress.held_data[16]$_DFFE_PP_/D
    ir      drop/VDD 0.97457 % (at most 2), 6.82 mV at u_bank_nw
    drc     deck ran 258 rules
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing
-----------

Flat timing (``make flat-timing``) passes hold and setup inside and across
every bank copy, and the boundary paths of all four copies keep at least
+65 ps of setup and +45 ps of hold. It misses on the top's own ports: setup
-18.5 ps at ``ms_qry_data[41]`` (and -8.0 and -2.6 ps on two more bits) in
func and bist at SS, and hold -1.1 ps at ``hn_req_data[16]`` at FF. The slice's
sign-off reads +29.5 ps and +31.3 ps on the same paths. The difference is the
reference of the port budgets: in the flat design the mean clock arrival counts
every register, the banks' included, whose arrival lies about 50 ps before the
top's. Bank SE's ``scan_out[6]`` also reads 906 ps against its 880 ps output
budget in the flat design. These stand in the pending list.

RTL freeze
----------

The RTL is frozen from commit ``8215602``. The bank's measured area is 2,742 um2
of cells (18,654 placed cells, with taps, clock tree and hold buffers) and
5,969 um2 of macros, in a 184.896 x 89.640 um die at 53.9% utilization. By the
outline rule the slice is 382.320 x 254.880 um, its TSV field 196.464 x 49.600 um
(10.0% of the slice) and every channel 12.000 um.

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran in a fresh clone of commit ``e976af7``, which differs from
``8215602`` in documents and in the flat timing script alone. It rebuilt both
levels from the RTL to GDS and gave the same verdicts, ``SIGNOFF PASS`` for
``snoop_bank`` (27 passed) and for ``snoop_slice`` (29 passed). Its own checks
then passed the four-state simulation and ended on flat timing, with the same
misses as above.

Not run
-------

The scan shift simulation and the target checks ran on the routed netlists of
this commit and passed. The testbench does not exercise ``test_mode``, so the
macros' test bypass is covered only by the scan shift simulation and by the
shift mode's timing. The bank's port budget against the egress capture clock
was read only by the flat timing.
