Full run of commit 89e3c5a
===========================

``make signoff`` and then ``make handoff`` ran from a clean clone of commit
``89e3c5a`` into an empty build folder, with the default settings (layout on 8
threads, sign-off on 8 cores). The run rebuilt both levels from the RTL to GDS,
ran the whole sign-off of the bank and then of the slice, then the own checks,
and then built the hand-off views of both levels. It started at 14:21. ``make signoff`` took 39 minutes
and ``make handoff`` 1 minute.

.. image:: img/snoop_bank_closure.png
   :width: 45%

.. image:: img/snoop_slice_closure.png
   :width: 45%

The pictures are written by ``make picture-final`` from the final DEFs. The
rebuilt DEFs of both levels are identical, byte for byte, to those of the
layouts that the closure run measured (the same MD5 sums), so the pictures and
the figures of that record stand for this run.

Results
-------

===================================  =======================  ========================================
Check                                Bank                     Slice
===================================  =======================  ========================================
sign-off verdict                     SIGNOFF PASS             SIGNOFF PASS
setup slack, all modes, SS           +71.3 ps                 +65.5 ps
hold slack, all modes, FF            +10.7 ps                 +9.4 ps
static drop, VDD and VSS             0.37%, 0.36% (limit 1%)  0.98%, 0.98% (limit 2%)
power, workload                      27.5 mW                  127.3 mW (banks included)
utilization                          54.1%                    70.9% (banks included)
mutants caught, all and control      29 of 30, 18 of 20       29 of 30, 20 of 20
cells after synthesis                14,011                   7,252 (63,212 logic cells at sign-off
                                                              over both levels)
===================================  =======================  ========================================

The own checks of both levels together:

===================================  ==============================================================
Check                                Result
===================================  ==============================================================
flat timing                          6 mode and corner sessions passed
four-state simulation                PASS, no control output unknown after reset
scan shift on the routed netlists    PASS, 17 chains in 5 bypass settings, longest 920 flops
target checks                        4 passed (SLVT 3.0% and 4.5%, macro slack +110.7 ps,
                                     floorplan targets, chain length)
BIST run of the testbench            all 22 macros in 20,758 cycles, status read over APB
hand-off views                       18 of 18 stand-alone constraint checks passed
===================================  ==============================================================

Lines of the reports
--------------------

The bank's sign-off::

    slack   setup/func/SS 0.071284 ns (at least 0), u_pending.g_entry[8].state[2]$_SDFFE_PP0P_/QN to credits[2]$_SDFF_PP1_/D
    ir      drop/VDD 0.374 % (at most 1), 2.62 mV at clkbuf_leaf_32_clk (19.062, 88.29)
    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice's sign-off::

    slack   output_setup/func/SS 0.065451 ns (at least 0), rst_n to ms_qry_valid
    ir      drop/VSS 0.98329 % (at most 2), 6.88 mV at u_bank_se (289.584, 45.387)
    levels  snoop_bank build/signoff/snoop_bank/report.json says PASS
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing across both levels (``make flat-timing``, in ``make signoff``)::

    flat-timing func SS: setup WNS +29.3 ps, TNS +0.0 ps
      setup +29.3 ps, u_query_engine.message[68]$_DFFE_PP_/QN to ms_qry_data[70]
    flat-timing func FF: hold WNS +6.2 ps, TNS +0.0 ps
      hold +6.2 ps, hn_req_data[8] to u_ingress.held_data[8]$_DFFE_PP_/D
    PASS clock_balance/u_bank_ne: mean register arrival -7.7 ps from the top's (276.1 ps), limit 10 ps
    PASS budget/u_bank_se: mean clock arrival 449.8 ps over 3042 registers, 662 port sides; ... output,max 805.3 ps at scan_out[5] (budget 880)
    flat-timing: 6 sessions passed, 0 failed

The closure record gives the whole table of flat timing for this run.

What was not run or not judged
------------------------------

The lock check is not applicable in a clone outside the project's own folder,
because the sign-off command compares the limits with a locked copy that only
the working folder has; the limits in ``signoff/`` were copied from it at the
start of this work and the lock check passed there. The macros have typical
timing only, derated by 10%, so every figure that rests on their timing is an
estimate, and the IR figures rest on the macros' stated powers with the top fed
over its M9 straps (no bump map is known).
