Closure of flat timing across both levels
=========================================

Flat timing of the routed layouts of commit ``8215602`` missed on three
``ms_qry_data`` outputs, on hold at ``hn_req_data[16]`` and on bank SE's
``scan_out[6]`` budget, while both levels passed their own sign-off. This run
found four causes, fixed each in the flow, and closed flat timing in every mode
at both corners. The figures after the fixes are from the layouts that the
flow builds from commit ``89e3c5a``, which the closing full run rebuilt from a
clean checkout (`full run <2026-12-21_full_run.rst>`__).

.. image:: img/snoop_slice_closure.png
   :width: 60%

The picture (``make picture-final``, layout of commit ``89e3c5a``) shows the
slice's port wires running straight across NW to the north pins and across SW
to the south pins on M7.

Clock arrival between the levels
--------------------------------

``make flat-timing`` now reports the mean, least and greatest clock arrival of
the top's registers, of each bank copy's registers and of the macros, and
fails when a copy's mean lies more than 10 ps from the top's. On the layouts of
``8215602`` the banks were early:

==========  ===================  ===================
Copy        SS, before           FF, before
==========  ===================  ===================
top         360.4 ps             217.0 ps
NW          344.5 ps (-15.9)     210.0 ps (-7.1)
NE          349.7 ps (-10.7)     211.7 ps (-5.3)
SW          347.5 ps (-12.9)     211.6 ps (-5.5)
SE          346.0 ps (-14.4)     212.7 ps (-4.3)
==========  ===================  ===================

The tree builder takes a hardened block's latency from the
``max_clock_tree_path`` of its timing model at zero input slew, which is the
path to the bank's latest register (195.1 ps at SS on the bank of this run),
and balances the bank's clock pin against the top's registers with it. The
bank's registers have a mean latency of only 176.2 ps, so the tree clocked them
about 19 ps early on average. The difference was 11 to 16 ps at SS, not the
50 ps first assumed; most of the port misses came from the wires described
below.

The bank's views session now writes each corner's mean register latency
(``build/snoop_bank/snoop_bank_CORNER_clock.tcl``). The slice's clock tree
stage reads the model's ``max_clock_tree_path``, sets the difference (18.9 ps)
as clock latency on the four bank clock pins, and builds it as skew with
``-latency_as_skew``, which removes the latency afterwards. After the fix:

==========  ===================  ===================
Copy        SS, after            FF, after
==========  ===================  ===================
top         455.0 ps             276.1 ps
NW          456.2 ps (+1.2)      277.8 ps (+1.7)
NE          448.8 ps (-6.2)      268.4 ps (-7.7)
SW          458.2 ps (+3.2)      278.1 ps (+2.0)
SE          449.8 ps (-5.2)      269.7 ps (-6.4)
==========  ===================  ===================

The east copies stay 5 to 8 ps early, within the limit of 10 ps (cause in the
next section). All figures in these tables are from flat timing in the
func mode; the "before" figures are from the flow's own extraction of the
layouts of ``8215602``, the "after" ones from the sign-off command's extraction
in the full run.

East copies early
-----------------

The four bank clock pins hang on a sub-tree of their own below
``clkbuf_2_0_0_clk``, with one branch to the west copies and one to the east
copies. ``make clock-branches`` (``scripts/clock_branches.tcl``) times each
branch at SS twice: at the clock tree stage with the tree builder's wire
estimates, and on the routed layout with the sign-off command's parasitics.
The layouts are those of the release run of ``70285c7``:

==========  ==============  ==============  =====================================
Clock pin   Estimated       Routed          Capacitance of the branch's nets
==========  ==============  ==============  =====================================
NW          312.7 ps        294.0 ps        -10 to -18% of the estimate
NE          315.3 ps        287.2 ps        -19 to -24% of the estimate
SW          314.3 ps        296.0 ps        -3 to -11% of the estimate
SE          314.5 ps        287.3 ps        -14 to -24% of the estimate
==========  ==============  ==============  =====================================

The tree builder balanced the four pins within 2.6 ps on its estimates. Once
routed, the east branch's nets carry about a fifth less capacitance than
estimated, against about a tenth on the west branch, so the east
branch's buffers switch about 3 ps faster than estimated at three of its four
stages, and the west branch's about 1 ps faster. The east pins end 7 to 9 ps before the west pins.
Only the routed wires show this, so the clock tree stage cannot see it. It was
not corrected, because every copy stays within the 10 ps limit and each
copy's port budgets count from its own registers' mean arrival.

Port wires across the banks
---------------------------

The mesh-stop pins lie on the north edge over NW, and the APB and test pins
on the south edge over SW. Over a bank the top has M7 alone, which runs north
to south. Repair put buffers on these port nets over the bank, and the
legalizer moved them into the nearest channel, so the last wire to each pin ran
along the die edge, where the bank leaves no layer in that direction. That wire
took 97.6 ps with a slew of 292 ps at ``ms_qry_data[41]``, behind six buffers
(global routing read 245 ps on it). 52 north and south port nets ended in a
channel.

The slice's repair stage now moves each such port buffer to the band edge
straight across the bank from its pin, closes its port net to repair, and the
detailed placement stage holds the buffer where legalization put it. The
slice's placed setup went from -8.7 ps to +55.7 ps and its setup after global
routing from -51.0 ps to +9.6 ps on the same constraints.

Bank SE's scan outputs
----------------------

Each chain's last bypass mux, which follows bank SE, was placed by the pull of
its nets at x = 125 um, west of the channel between SW and SE, so the route
from SE's scan outputs ran 147 um west along the band and back east to the
channel. The global placement stage now places these 16 muxes at the mouth of
that channel before the placer times the rest. Together with the port wires
above, the worst SE output share fell from 906.1 ps (``scan_out[6]``) to
805.3 ps (``scan_out[5]``; ``scan_out[6]`` 762.8 ps) against the 880 ps budget.

Hold and the bank output budgets
--------------------------------

Hold repair now keeps 15 ps in the bank and 20 ps at the slice. Once the
clocks were balanced, 15 outputs of NW and 2 of SW (``rsp_data``) read -1 to
-8 ps against their minimum output budget of 0 at SS, because the top's
capture registers behind clock gates are clocked up to 30 ps after the mean
and the wire from NW's pins is 2 um long. The bank's timing model gives its
outputs their real clock-to-output, which hides this from the slice's repair.
The slice's clock tree and route stages now set, on each bank output, a
minimum delay equal to the model's earliest arrival at that output less the
bank's mean register arrival and the 8 ps hold uncertainty, at FF. Hold repair
then gives the top's side of each such path the delay that the budget asks
for. The flow reports 888 outputs held so.

Reset pins in scan test
-----------------------

In the shift mode ``test_mode`` selects the reset bypass, so ``rst_n`` and
``apb_presetn`` drive their domains directly. They are now timed in that mode
as the other test inputs, with 40% of the shift period and a hold check, in
place of the one-period bound without hold. The flow repairs their hold, which
flat timing first read at -45.7 ps into the reset synchronizer's removal check
at SS. The slice's sign-off counted 1,500 excepted endpoints before and
638 after. The exceptions that cover them in each mode, at each
corner:

=======  ==================================================  =========  ====================================
Mode     Exception                                           Endpoints  Reason
=======  ==================================================  =========  ====================================
func     one-period bound, no hold, from ``rst_n``           8          asynchronous assertion, released
                                                                        through the reset synchronizer
func     10 ns bound, no hold, from ``apb_presetn``          4          as above, APB domain
func     one-period bound, no hold, ``clk`` to ``apb_pclk``  38         each crossing enters a synchronizer
                                                                        or is held by a synchronized
                                                                        handshake
func     the same, ``apb_pclk`` to ``clk``                   36         as above
bist     as func                                             86         as func
shift    ``clk`` to ``apb_pclk``                             111        as func; more endpoints because the
                                                                        test controls are free
shift    ``apb_pclk`` to ``clk``                             36         as func
=======  ==================================================  =========  ====================================

The endpoint counts were taken on the slice's final layout by a session that
lists the endpoints of the paths from each exception's start (func, bist and
shift at SS); they add up to the sign-off figure.

Flat timing after the fixes
---------------------------

``make flat-timing`` in the full run, on the sign-off command's parasitics of
both levels. "Largest bank gap" is the bank copy's mean register clock arrival
less the top's, for the copy farthest from it; "Budgets" counts the copies
whose every port met its budget in that mode and corner, and "Boundaries" the
copies' paths into and out of the bank.

=====  ======  =========  ========  ========  ================  =======  ==========  ===================
Mode   Corner  Setup WNS  Hold WNS  Top mean  Largest bank gap  Budgets  Boundaries  Checks
=====  ======  =========  ========  ========  ================  =======  ==========  ===================
func   SS      +29.3      +38.6     455.0     -6.2              4 of 4   8 of 8      34 passed, 0 failed
func   FF      +206.9     +6.2      276.1     -7.7              4 of 4   8 of 8      34 passed, 0 failed
bist   SS      +29.3      +38.6     455.0     -6.3              4 of 4   8 of 8      34 passed, 0 failed
bist   FF      +206.9     +6.2      276.1     -7.8              4 of 4   8 of 8      34 passed, 0 failed
shift  SS      +1133.1    +38.6     455.0     -6.2              4 of 4   8 of 8      25 passed, 0 failed
shift  FF      +1497.0    +6.2      276.1     -7.7              4 of 4   8 of 8      25 passed, 0 failed
=====  ======  =========  ========  ========  ================  =======  ==========  ===================

The worst setup path is ``u_query_engine.message[68]`` to ``ms_qry_data[70]``
(+29.3 ps), and the worst hold path ``hn_req_data[8]`` to
``u_ingress.held_data[8]`` (+6.2 ps at FF). The worst bank port shares are NE's
``rsp_valid`` output at 799.6 ps and SE's ``scan_out[5]`` at 805.3 ps against
880 ps, and NE's ``req_data[40]`` input at 709.7 ps against 800 ps, in func at
SS. No path needed an ECO after routing, so no ECO stage ran.

What was not run
----------------

Flat timing runs on the sign-off command's own extraction of each level, with
the macros' typical timing derated by 10%, so its macro figures are estimates.
The bank alone signs off with +10.7 ps of hold at FF, and flat timing's worst
hold over the whole design is +6.2 ps, on a top-level input; hold inside the
copies was not reported apart. The probes that found the causes (paths,
placements and clock arrivals of trial layouts) ran on uncommitted states of
the flow, so only the layouts of ``8215602`` and ``89e3c5a`` are in the table
of runs.
