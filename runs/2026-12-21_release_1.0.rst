Release 1.0 run
===============

``make signoff`` and then ``make handoff`` ran once more from a clean clone of
commit ``70285c7``, which adds the records of the full run of ``89e3c5a`` and
changes no file that the build reads, into an empty build folder with the
default settings. It started at 15:07.

``make signoff`` took 38 minutes and ``make handoff`` 1 minute. Both levels
rebuilt the same DEF and GDS as the full run of ``89e3c5a``, byte for byte (the
same MD5 sums), so the pictures of that record stand for this run too.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
bank sign-off                          SIGNOFF PASS, setup +71.3 ps, hold +10.7 ps
slice sign-off                         SIGNOFF PASS, setup +65.5 ps, hold +9.4 ps
flat timing                            6 sessions passed, setup +29.3 ps, hold +6.2 ps
four-state simulation                  PASS
scan shift on the routed netlists      PASS, 17 chains in 5 bypass settings
target checks                          4 passed
hand-off self-check                    18 of 18 passed
=====================================  ==============================================

Every figure of both sign-off reports equals that of the full run of
``89e3c5a`` (the reports' figures were compared key by key, run times aside),
the flat timing table of the closure record is the same, and the hand-off
manifests list the same checksums for every file.

The last lines of the run::

    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    flat-timing: 6 sessions passed, 0 failed
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 920 flops
    check-targets: 4 passed, 0 failed

The hand-off folders ``build/handoff/snoop_bank`` and
``build/handoff/snoop_slice`` each hold the GDS, the LEF abstract, Liberty at
SS, TT and FF, the netlist, one SPEF (ASAP7 has one set of RC rules) and the
stand-alone constraints of each mode and corner, with a manifest of checksums
that names the commit and the final database it was built from.
