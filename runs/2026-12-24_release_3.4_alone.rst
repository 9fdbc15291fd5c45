Release 3.4 alone run
=====================

Release 3.4 is now the one release delivered. Release 3.2's slice, which is
release 3.0's layout, and revision 3.3 keep the register handshake fault that
release 3.4 mends, so the tree no longer signs either off or hands it off
(integration notes, Releases and grades). Commit ``cff1117`` removed release
3.2's slice configurations, ``make signoff-release-slice``, the own checks on
release 3.0's slice and CI's bench run of the frozen RTL's slice. It points
the slice targets and defaults at release 3.4's layout and names release 3.4
in the bank folder's manifest. Release 3.0's slice is now built only to its
routed DEF, which holds the pins that release 3.4 keeps.

The run was ``make signoff``, then ``make handoff`` and ``make
handoff-selftest``, from a clean clone of ``cff1117`` with an empty build
folder, on 8 layout threads and 7 sign-off cores a grade. ``make signoff``
took 65 minutes, the first 8 beside a CI run, and ``make handoff``
61 minutes. The commits after ``cff1117`` change documents only.

Result
------

The run ended::

    SIGNOFF PASS snoop_bank_850: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_r34_850: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS snoop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_slice_r34: 30 passed; not applicable: lock, antenna, rebuilt, faults
    four-state: PASS, no control output unknown after reset
    rel-four-state-selftest: PASS, the check failed on grants_owed left unknown by the reset
    scan-shift: PASS, 17 chains in 5 bypass settings, longest 927 flops
    flat-timing: 6 sessions passed, 0 failed
    own-checks-rel: 3 groups passed, 0 failed
    signoff exit 0 after 65 min
    handoff-check: snoop_bank, 15 passed, 0 failed
    handoff-check: snoop_slice_3.4, 15 passed, 0 failed
    handoff exit 0 after 61 min
    handoff-selftest: PASS, every bad input failed

The layouts came out as in the release 3.4 run, and release 3.0's slice was
routed but not merged to GDS:

============  ============  ============  =========================================
Layout        DEF (md5)     GDS (md5)     Against the release 3.4 run
============  ============  ============  =========================================
bank          ``358ed0a1``  ``75239dea``  the same
slice 3.0     ``248ddfeb``  not built     the same DEF
slice 3.4     ``2a2309e6``  ``343585db``  the same
============  ============  ============  =========================================

.. image:: img/snoop_slice_release_3.4.png
   :width: 480

The picture of this run's routed slice (``scripts/picture.tcl`` at 600 pixels)
is byte for byte the release 3.4 run's, so the record shows that file.

Every figure of the four sign-off reports equals the release 3.4 run's but the
simulators' run times (``rtl_simulation_s``), so the README's targets table
stands. The flat timing and macro slack reports of both grades are the same
byte for byte. Sign-off's frozen table on release 3.4's slice passed in both
grades with 0 changes of ports, pins, pin order and outline against release
3.0's DEF.

Hand-off
--------

``make handoff`` wrote ``build/handoff/snoop_bank`` and
``build/handoff/snoop_slice_3.4``. Both manifests now name release 3.4::

    # Hand-off views of snoop_bank, release 3.4, for both speed grades (1.0 GHz at a main clock of 1.000 ns and 850 MHz at 1.176 ns), written by make handoff
    # Hand-off views of snoop_slice, release 3.4, for both speed grades (1.0 GHz at a main clock of 1.000 ns and 850 MHz at 1.176 ns), written by make handoff

Against the release 3.4 run's folders, every file's SHA-256 is the same but
the SPEF's, whose ``*DATE`` line alone differs. The manifests differ in their
release line (the bank's read release 3.2 there), their commit and build time.

CI
--

A clean clone of ``cff1117`` with an empty ``HOME`` ran ``.ci/run`` beside
the first minutes of this run::

    ci: 4 passed, 0 failed

It took 7.5 minutes. The scan shift simulation now traces release 3.4's placed
slice (``build/snoop_slice_r34/place.def``), and no stage of release 3.0's
slice ran.

Bank port windows
-----------------

``make port-windows`` had not been run on release 3.4's layout. It was run in
the clone of the release 3.4 run (commit ``33237f2``), whose layouts and
sign-off runs this run repeats, on 4 threads::

    make port-windows SLICE_DIR=build/snoop_slice_r34 SLICE_SIGNOFF_NAME=snoop_slice_r34 TARGETS_DIR=build/targets_r34
    make port-windows GRADE=850 SLICE_DIR=build/snoop_slice_r34 SLICE_SIGNOFF_NAME=snoop_slice_r34 TARGETS_DIR=build/targets_r34_850

At 1.0 GHz::

    kind      top share  bank share     low    high   width  middle  budget   move
    inputs        613.4       262.7   613.4   702.3   +88.9   657.8     665   -7.2
    rst_n         334.7       516.1   334.7   448.9  +114.2   391.8     382   +9.8
    outputs       687.2       197.1   687.2   767.9   +80.7   727.6     751  -23.4
    PASS agreement/inputs: bank-side end 702.3 ps in func, budget 665 ps plus +37.3 ps at bist_addr[1] (sign-off's reading), largest gap -0.000 ps over 2 modes, limit 1 ps
    PASS agreement/rst_n: bank-side end 448.9 ps in func, budget 382 ps plus +66.9 ps at rst_n (sign-off's reading), largest gap -0.000 ps over 2 modes, limit 1 ps
    PASS agreement/outputs: bank-side end 767.9 ps in func, budget 751 ps plus +16.9 ps at scan_out[15] (without the credit), largest gap -0.000 ps over 2 modes, limit 1 ps

At 850 MHz the top's ends are the same and the bank's ends are 878.3, 624.9
and 943.9 ps, with the same moves. Every budget lies inside its window, but
off its middle: the budgets are the middles of release 3.0's windows, and the
top's side of release 3.4's layout moved (worst sides bank SE's
``req_data[13]``, bank SE's ``rst_n`` and bank NE's ``rsp_valid``). At
1.0 GHz the bank keeps 16.9 ps at its outputs against the top's 63.8 ps. The
README lists it as an open item. The integration notes' figures of release
3.4's layout (IR, power, clock insertion, windows, each copy's boundary slack,
BIST flag paths, scan chains, model arcs) were taken from the release 3.4 run's
reports and these sessions.

Found in the reports
--------------------

* The hand-off check's hold reading of a whole level without the
  reconvergence credit is negative in both levels at every corner: bank -1.6,
  -7.6 and -12.6 ps at SS, TT and FF, release 3.4's slice -5.9, -12.0 and
  -18.2 ps, against +23.0, +21.2, +12.5 and +28.9, +21.3, +14.4 ps with it
  (``build/handoff/logs/*_reference.log`` of the release 3.4 run). The README
  gave the bank's SS figure only; it now gives all six.
* The floorplan target check runs the placement stage's floorplan check on the
  final databases and judges only utilization, the channels and the field
  from its log. The same log shows three items failing that are judged only at
  placement, where CI's check passed them: ``spares/flops``, because after
  the clock tree a spare flop's clock pin hangs on a leaf of the tree and not
  on the ``clk`` port's net, which the item asks for; the bank's
  ``scan_enable_tree``, whose widest net drives 63 pins against the
  placement's limit of 24; and the slice's ``bank_segments``, which reads the
  bank's placement report, not written by ``make signoff``. The release 3.4
  run's logs show the same. The scan shift simulation traced every spare flop
  in its chain on the routed netlists, and sign-off's electrical check passed
  the fanout; the 63-pin net was not traced further.

Not run
-------

* ``make power-breakdown`` and ``make clock-report`` on this run.
* The slice's second mutant draw (``--seed 2``) on release 3.4's copy.
