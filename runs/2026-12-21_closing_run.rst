Closing run of 7a5b5a4
======================

``make signoff`` and then ``make handoff`` ran from a clean clone of commit
``7a5b5a4`` into an empty build folder with the default settings and an empty
home folder, starting at 16:54. Against release 1.0 (``70285c7``), that commit
adds the proofs of ``tb/proofs`` to CI, the clock branch report (``make
clock-branches``) and documents, and changes no RTL, constraint or layout
script. Both commands together took 45 minutes.

Both levels rebuilt the same DEF and GDS as the release run, byte for byte:

=========================  ================================
File                       MD5
=========================  ================================
``snoop_bank/final.def``   ``efa08f9e19ad22d4d7fb18afa2061fb9``
``snoop_bank/final.gds``   ``d7c35dabe4f3cb1857699193f80c5207``
``snoop_slice/final.def``  ``9cdc833dfb1fae30b4e61213110edf5c``
``snoop_slice/final.gds``  ``4d8674aac8cefb2718899a62f3abbeaa``
=========================  ================================

The pictures of the full run of ``89e3c5a`` therefore stand for this run.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
bank sign-off                          SIGNOFF PASS, setup +71.3 ps, hold +10.7 ps
slice sign-off                         SIGNOFF PASS, setup +65.5 ps, hold +9.4 ps
flat timing                            6 sessions passed, setup +29.3 ps, hold +6.2 ps
four-state simulation                  PASS
scan shift on the routed netlists      PASS, 17 chains in 5 bypass settings
target checks                          4 passed
bench BIST run                         20,758 cycles, status read over APB
hand-off self-check                    18 of 18 passed
=====================================  ==============================================

Every figure of both sign-off reports equals that of the release run, except
the bench's simulation times (bank 3.7 s against 2.8 s, slice 3.4 s against
3.5 s). ``scripts/record_signoff.py`` writes the same ``runs/signoff.csv``
from this run's reports. The flat timing figures and the clock arrivals of
the closure record are the same, and the hand-off manifests list the same
checksums for every file. The mutant check still reports slice #18 as a
survivor, which the proofs ``bank_first_response`` and ``slice_first_grant``
cover in functional mode (testbench guide, Proofs).

The last lines of the run::

    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    flat-timing: 6 sessions passed, 0 failed
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 920 flops
    check-targets: 4 passed, 0 failed
    handoff-check: snoop_bank, 9 passed, 0 failed
    handoff-check: snoop_slice, 9 passed, 0 failed

The lock check is not applicable in a clone outside the working folder that
holds the locked limits. ``make proofs`` did not run here; CI ran it from a
clean clone of ``9cf1cf2``, where all five proofs passed.
