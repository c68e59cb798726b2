r18 make signoff from a clean checkout (release candidate)
==========================================================

``make signoff`` and then ``make handoff`` in a fresh clone of commit
``c5e70ca``, with an empty HOME, the lock folder beside the clone and a build
folder of its own that started empty, from the RTL to the GDS, the hand-off
package, the worst-path excerpts, the clock estimate comparison, the full
``signoff`` run (recorded with ``--record``) and every own check with its
bad-input test. ``NUM_CORES`` = 6, 12 threads for routing and 8 for
``signoff``. It started at 16:34 UTC and ended at 20:40 UTC (246 minutes),
timed from the files' dates: synthesis and placement 11, scan stitch and tree
23, global route 11, detailed route 65 (61 in the router), extraction and ECO
47, clock guard, fill and final stage 9, GDS 4, hand-off, views, own checks
and sign-off 76. The excerpt is ``runs/excerpts/make_signoff_r18.txt``::

    PASSED check-floorplan
    PASSED check-placed
    PASSED check-vt
    PASSED check-reset-x
    PASSED check-scan-shift
    PASSED check-clock-tree
    PASSED check-liberty
    PASSED check-abutment
    PASSED check-lef-gds
    PASSED check-negative
    PASSED check-vt-negative
    PASSED check-reset-x-negative
    PASSED check-scan-shift-negative
    PASSED check-clock-tree-negative
    PASSED check-liberty-negative
    PASSED check-abutment-negative
    PASSED check-lef-gds-negative
    PASSED check-handoff-negative
    PASSED clock-estimate-negative
    FAILED signoff run
    SIGNOFF FAIL tadley_pfs (not signed off): 24 passed; failed: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check and every bad-input test passed, the clock tree check
included. ``signoff`` failed four checks, and ``make handoff`` did not run
after it (``make signoff`` had already written and checked the package).

What failed, and why
--------------------

``runs/excerpts/signoff_r18.txt``::

    FAIL  lvs          6 of 7 items passed, 458 s
            fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 20.637 um, ...
    FAIL  electrical   13 of 14 items passed, 702 s
            fail pending/slew/*/SS: nothing fails under the pending row tadley_pfs:electrical:slew/*/SS: remove the row
    FAIL  routing      5 of 19 items passed, 1285 s
            fail rules/Min_Area/M2: 13217 in .../routing/violations.txt ...
            (and Corner_Spacing on M2 to M7, 4,609 in all; Min_Area on M3 and M4, 1,067; 14 end-of-line and spacing markers on M3)
    FAIL  drc          2 of 8 items passed, 1456 s
            fail rule/V1.M2.EN.2: 12056 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
            (and M2.S.6 215, M3.S.6 920, V1.S.3 18, M2.S.2 1, and the same 16 missing wires)

The detailed route ended with 0 violations and the ECO route with 0
(``logs/drt.log``, ``logs/eco.log``). The markers appeared after it. Commit
``15b655a`` had moved the ECO stage's extraction ahead of its ``write_db``,
so that the scan input buffers' swap could be judged on the wires after the
ECO route. Extraction drops the router's patches from the database in
memory (the reason each extraction in the flow runs in a session of its own,
``flow/extract.tcl``), so the ECO stage wrote a database without them, and
every later stage and the GDS carried that loss: the minimum-area and
enclosure markers are the patches that the router adds at pin and via ends.
Run r17, whose ECO stage wrote its database before extracting, passed
``routing``, ``drc`` and ``lvs`` on the same flow otherwise. The 16 missing
wires sit on flip-flop pins at the block's west side (``SDFHx1`` of the
correlator shadow registers and accumulators, and one elastic buffer
register); they were read as part of the same loss and not traced further.
This is finding F7 in ``doc/design_review.rst``.

Commit ``2eac7cb`` writes the ECO database before any extraction again and
moves the swap and its take-back into the clock stage, which reads
``5_3_eco.spef`` from the extraction session of its own and writes a
database that keeps the patches.

``electrical`` failed only on the pending row for the r17 slew miss: with the
take-back of ``15b655a`` no pin is over the limit, and ``signoff`` requires a
row under which nothing fails to be removed. The ECO log says the same (all
16 scan input buffers went to RVT and none needed the LVT drive on this
layout)::

    ECO before ss setup wns 60.7 ps tns 0.0 ps, hold wns 10.0 ps tns 0.0 ps
    ECO before ff setup wns 248.9 ps tns 0.0 ps, hold wns -3.9 ps tns -41.3 ps
    ECO nets rerouted 1281
    ECO scan input buffers swapped to RVT 16, kept at LVT for slew 0
    ECO after ss setup wns 60.1 ps tns 0.0 ps, hold wns 11.9 ps tns 0.0 ps
    ECO after ff setup wns 248.6 ps tns 0.0 ps, hold wns 1.1 ps tns 0.0 ps

Clock tree
----------

The tree stage (``logs/cts.log``) was identical to r17's up to the window
step, at 274.4 to 329.4 ps on the estimate, and then ran the port stage of
``a550560``::

    CTS port buffer BUFx12_ASAP7_75t_L: 274.4 to 329.4 ps, margin 3.5 ps
    CTS port buffer BUFx12_ASAP7_75t_R: 287.2 to 342.8 ps, margin -0.8 ps
    CTS port buffer BUFx12_ASAP7_75t_SL: 266.8 to 321.6 ps, margin -4.1 ps
    CTS port buffer BUFx10_ASAP7_75t_L: 273.7 to 328.8 ps, margin 2.8 ps
    CTS port buffer BUFx12f_ASAP7_75t_L: 267.8 to 323.6 ps, margin -3.1 ps
    CTS port buffer BUFx16f_ASAP7_75t_L: 268.5 to 324.7 ps, margin -2.4 ps
    CTS port buffer BUFx24_ASAP7_75t_L: 272.6 to 328.9 ps, margin 1.7 ps
    CTS port delay not tried: margins 3.5 ps low, 12.6 ps high
    CTS insertion 274.4 to 329.4 ps with 0 root delay buffers, port buffer BUFx12_ASAP7_75t_L, port delay none

The margins are those of the predicted extraction (the estimate plus +9.1 ps
at the earliest sink and +8.0 ps at the latest, measured in r17). The routed
tree landed where that step predicted (283.5 to 337.4 ps)
(``runs/excerpts/check_clock_tree_r18.txt``)::

    CLOCK TREE nominal ss clk insertion 284.2 to 335.7 ps, skew 51.6 ps
    CLOCK TREE nominal ss bank clock pins 287.2 to 317.6 ps
    CLOCK TREE nominal ff clk insertion 166.2 to 204.8 ps, skew 38.6 ps
    CHECK CLOCK TREE PASS

The window is met with 4.2 ps to spare at the low end and 14.3 ps at the
high end; the skew of 51.6 ps is within 80 ps. The same check on the
detailed route's own extraction (``5_2_route.spef``, run by hand during the
build) read 283.5 to 336.1 ps. The clock guard changed nothing; it prints a
warning because its own margin is 5 ps, and it acts only outside the
window::

    CLOCK ECO extracted insertion 284.2 to 335.7 ps
    CLOCK ECO estimated insertion 274.4 to 329.4 ps
    CLOCK ECO WARNING predicted insertion 284.2 to 335.7 ps is not within 280 to 350 ps with 5 ps margin

This is the fifth change to the tree stage and the first that lands the
routed tree inside the window, without a rescue buffer. The estimate against
the extraction by level (``make clock-estimate``,
``runs/excerpts/clock_estimate_r18.txt``), SS, nominal::

    level        pins  estimate ps (min mean max)    extracted ps (min mean max)   ext-est ps (mean, min, max)
    trunk         165     18.9   198.3   257.8       18.4   206.3   270.9      +8.0   -4.9  +13.2
    gate           23    165.9   206.7   232.9      175.8   216.5   246.1      +9.9   -4.6  +13.2
    leaf_buffer   684    237.9   264.9   290.2      244.1   272.9   302.1      +8.0   -6.6  +15.0
    leaf         8189    279.2   298.5   323.1      289.1   306.9   328.9      +8.4   -7.2  +18.1
    bank           16    285.3   294.0   305.2      291.5   301.0   313.8      +6.9   +3.1  +14.1

The bank clock pins read 287.2 to 317.6 ps as the check measures them (mean
301.0 ps against 306.9 ps for the leaf registers), 15 ps earlier than in r17
and ahead of their launching registers, but not at about 285 ps as R12
planned; that stays in ``signoff/pending``.

Other figures
-------------

Sign-off's timing, power and IR checks passed (``signoff`` report of this
run). These figures come from a database that had lost the router's patches,
so they are not release figures. The patches change no connection, and
sign-off's wire length, 374,300 um, is the ECO route's:

=========================  ========================================
figure                     value
=========================  ========================================
setup slack, func          +60.3 ps (SS), +182.9 ps (TT), +252.3 ps (FF)
hold slack, func           +11.9 ps (SS), +5.7 ps (TT), +0.5 ps (FF)
setup slack, shift SS      +453.8 ps
clock latency, skew        307.2 ps, 39.9 ps (sign-off's own measure)
port skew, clock slew      20.8 ps, 29.6 ps
power (workload)           73.0 mW, of which banks 44.3, clock 7.3
static IR drop             1.26% (8.8 mV) against 2%
global route               0 overflow on every layer
=========================  ========================================

The worst setup path is again ``smp_in_valid`` into the dwell counter
(+60.2 ps on the flow's extraction) and the worst hold path at FF is again a
cascade input, ``casc_dec_in_phase[5]`` (+0.9 ps on the flow's extraction,
+0.5 ps in sign-off).

r18b: the ECO fix from the ECO stage on
---------------------------------------

The same clone and build folder were moved to commit ``2eac7cb`` (and, before
its sign-off step, to ``8f81cb9``, which changes only ``signoff/pending`` and
the records) and ``make signoff NUM_CORES=6`` ran again from 20:41 UTC. The
content stamps rebuilt the ECO stage and everything after it; synthesis,
placement, the tree and the detailed route are r18's. It is therefore not a
clean-checkout run, and release 1.0 still waits for one. The ECO stage and
the clock stage (``logs/eco.log``, ``logs/clock_eco.log``)::

    ECO before ss setup wns 60.7 ps tns 0.0 ps, hold wns 10.0 ps tns 0.0 ps
    ECO before ff setup wns 248.9 ps tns 0.0 ps, hold wns -3.9 ps tns -41.3 ps
    ECO nets rerouted 1281
    ECO after ss setup wns 60.1 ps tns 0.0 ps, hold wns 10.8 ps tns 0.0 ps
    ECO after ff setup wns 248.6 ps tns 0.0 ps, hold wns 1.1 ps tns 0.0 ps
    CLOCK ECO extracted insertion 284.2 to 335.7 ps
    CLOCK ECO scan input buffers swapped to RVT 16, kept at LVT for slew 0
    CLOCK ECO slew violators after the swap: 0

The ECO route ended with 0 violations. ``signoff`` then passed every check
(``runs/excerpts/signoff_r18b.txt``)::

    PASS  lvs          7 of 7 items passed, 331 s
    PASS  electrical   13 of 13 items passed, 368 s
    PASS  routing      6 of 6 items passed, 960 s
    PASS  drc          3 of 3 items passed, 1331 s
    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures as r18 on timing, power and IR (setup +60.3 ps at SS,
hold +0.5 ps at FF, 73.0 mW, 1.26%), since the patches change no connection.
This confirms F7's cause and fix. Every own check and bad-input test passed
as well (the same 19 lines as r18's, all ``PASSED``), ``make signoff`` ended
with ``signoff: 0 failed`` at 22:42 UTC, and ``make handoff`` followed with
status 0. The layout picture in the README is drawn from r18b's GDS.

``runs/runs.csv`` carries, in its ``drc`` column, sign-off's ``routing``
markers: 18,907 for r18 and 0 for r18b.
