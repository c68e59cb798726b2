r19 make signoff from a clean checkout (release 1.0)
====================================================

``make signoff`` and then ``make handoff`` in a fresh clone of commit
``f2dc7d4``, with an empty HOME, the lock folder beside the clone and a build
folder of its own that started empty, from the RTL to the GDS, the hand-off
package, the worst-path excerpts, the clock estimate comparison, the full
``signoff`` run (recorded with ``--record``) and every own check with its
bad-input test. ``NUM_CORES`` = 6, 12 threads for routing and 8 for
``signoff``. It started at 23:16
UTC and ended at 02:20 UTC (184 minutes, status 0), timed from the files'
dates: synthesis and placement 8, scan stitch and tree 13, global route 8,
detailed route 60, extraction and ECO 31, clock stage, fill and final stage
5, GDS 4, hand-off, views, own checks, ``signoff`` (1,012 s) and ``make
handoff`` 55 (r18 took 246 minutes on the same flow; the difference was not
traced). This is the release run of 1.0. The excerpt is
``runs/excerpts/make_signoff_r19.txt``::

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
    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 0 failed

Every own check and every bad-input test passed, and ``signoff`` gave
``SIGNOFF PASS`` with 28 checks passed, the goals included
(``runs/excerpts/signoff_r19.txt``, with each check's notes)::

    PASS  lvs          7 of 7 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 164 s
    PASS  routing      6 of 6 items passed, 797 s
    PASS  drc          3 of 3 items passed, 951 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_lock_cycles=4155 bench_words_per_cycle=1 synth_cells=48562 die_area_um2=20394 core_area_um2=19168 cell_area_um2=7461.6 wire_length_um=3.743e+05 power_mw=73.028 period_ns=1 setup_slack_ns=0.060343 hold_slack_ns=0.000496 timed_endpoints=36380 exceptions=14 excepted_endpoints=848 max_delays_ns=1

``make handoff`` followed with status 0; its plain OpenSTA check of the
package read::

    HANDOFF func SS setup 60.189 ps, hold 11.896 ps
    HANDOFF func TT setup 183.075 ps, hold 5.668 ps
    HANDOFF func FF setup 252.260 ps, hold 0.855 ps
    HANDOFF CHECK PASS: func, standalone SDC, netlist and SPEF agree with the final database
    HANDOFF shift SS setup 780.939 ps, hold 18.410 ps
    HANDOFF shift TT setup 853.946 ps, hold 8.626 ps
    HANDOFF shift FF setup 893.509 ps, hold 0.262 ps
    HANDOFF CHECK PASS: shift, standalone SDC, netlist and SPEF agree with the final database

The run repeats r18 and r18b exactly. The tree stage's 184 ``CTS`` lines are
r18's, line for line, the ECO and clock stages print r18b's lines
(below), the clock estimate comparison is identical to r18's line for line,
``runs/signoff.csv`` written by ``--record`` is identical to the committed
one from r18b, and the layout picture drawn from this run's GDS by ``make
layout-picture`` is byte for byte the committed one. So the fix of F7 (commit
``2eac7cb``) holds from a clean checkout.

ECO, clock stage and clock tree
-------------------------------

``logs/eco.log`` and ``logs/clock_eco.log``::

    ECO before ss setup wns 60.7 ps tns 0.0 ps, hold wns 10.0 ps tns 0.0 ps
    ECO before ff setup wns 248.9 ps tns 0.0 ps, hold wns -3.9 ps tns -41.3 ps
    ECO nets rerouted 1281
    ECO after ss setup wns 60.1 ps tns 0.0 ps, hold wns 10.8 ps tns 0.0 ps
    ECO after ff setup wns 248.6 ps tns 0.0 ps, hold wns 1.1 ps tns 0.0 ps
    CLOCK ECO extracted insertion 284.2 to 335.7 ps
    CLOCK ECO scan input buffers swapped to RVT 16, kept at LVT for slew 0
    CLOCK ECO slew violators after the swap: 0
    CLOCK ECO estimated insertion 274.4 to 329.4 ps
    CLOCK ECO WARNING predicted insertion 284.2 to 335.7 ps is not within 280 to 350 ps with 5 ps margin

The detailed route and the ECO route each ended with 0 violations. The clock
guard changed nothing; its warning is about its own 5 ps margin, since the
window is met with 4.2 ps at the low end. The clock tree check on the final
database and extraction (``runs/excerpts/check_clock_tree_r19.txt``)::

    CLOCK TREE nominal ss clk insertion 284.2 to 335.7 ps, skew 51.6 ps
    CLOCK TREE nominal ss bank clock pins 287.2 to 317.6 ps
    CLOCK TREE nominal ff clk insertion 166.2 to 204.8 ps, skew 38.6 ps
    CHECK CLOCK TREE PASS

The estimate against the extraction by level is in
``runs/excerpts/clock_estimate_r19.txt`` (the same as r18's: the tree stage
estimate is 6.9 to 9.9 ps early on average at every level). The bank clock
pins stay at 287.2 to 317.6 ps (mean 301.0 ps against 306.9 ps for the leaf
registers), ahead of their launching registers but not at about 285 ps as R12
planned; that stays in ``signoff/pending``.

Figures
-------

=========================  ========================================
figure                     value
=========================  ========================================
setup slack, shift         +453.8 ps (SS), +616.8 ps (TT), +710.6 ps (FF)
setup slack, func          +60.3 ps (SS), +182.9 ps (TT), +252.3 ps (FF)
hold slack, func           +11.9 ps (SS), +5.7 ps (TT), +0.5 ps (FF)
clock insertion, skew      284.2 to 335.7 ps, 51.6 ps (own check, SS)
power (workload)           73.0 mW, of which banks 44.3, clock 7.3
clock latency, skew        307.2 ps, 39.9 ps (sign-off's own measure)
port skew, clock slew      20.8 ps, 29.6 ps
static IR drop             1.26% (8.8 mV) against 2%
wire length                374,300 um
die                        100.980 x 201.960 um, 2.0000:1, 20,393.9 um2
cells                      44,100 logic cells, 53,201 placed
global route               0 overflow on every layer
Liberty views              worst 0.57 ps over 5,276 arcs at SS, TT, FF
=========================  ========================================

The slacks, clock, power and IR figures are sign-off's (``report.json`` of
this run); they equal r18's. The Liberty line is ``make check-liberty``: each corner's
late and early views read together with ``-max`` and ``-min``, 0 arcs over 5
ps, 0 missing. ``signoff``'s size check notes 44,100 cells against the
lock's ``cells`` = 100000, which it takes as its ceiling.

Worst paths
-----------

``make worst-paths`` (``runs/excerpts/worst_paths_r19.txt``), func, final
database and the flow's extraction:

=========  ========  ==============================================================  ==========================================
path       slack     from, to                                                        what limits it
=========  ========  ==============================================================  ==========================================
setup SS   +60.2     ``smp_in_valid`` to ``dwell_index[5]``, 7 cells                 the 450 ps input budget; the port fans
                                                                                     out to the dwell and word counters
                                                                                     through three buffers before any register
setup SS   +65.1     ``smp_in_valid`` to ``word_number[4]``, 7 cells                 the same
setup SS   +68.7     ``sum_in_energy[0]`` to ``casc_sum_out_energy[34]``, 18 cells   the cascade's energy add in one cycle
setup SS   +70.5     correlator 18 ``clear`` to ``accumulator_q[379]``, 17 cells     the accumulator's clear and carry chain in
                                                                                     one cycle; its launch clock is 64.0 ps
                                                                                     later than its capture clock
setup SS   +71.9     correlator 18 ``clear`` to ``accumulator_q[371]``, 17 cells     the same
hold FF    +0.9      ``casc_dec_in_phase[5]`` to ``arrival_phase[5]``, 2 cells       no hold budget at the cascade input
                                                                                     (minimum input delay 0) against a capture
                                                                                     clock 31.5 ps after the port's reference
hold FF    +0.9      ``casc_dec_in_phase[1]`` to ``arrival_phase[1]``, 2 cells       the same
hold FF    +1.1      ``accumulator_q[238]`` to shadow ``group_q[78]``, 1 cell        the shadow capture through one gate, with
                                                                                     39.3 ps of skew to the gated shadow branch
hold FF    +1.5      ``casc_dec_in_pair[4]`` to ``arrival_pair[4]``, 2 cells         the same as the first
hold FF    +2.0      ``word_data[248]`` to ``previous_word[248]``, 1 cell            a one-inverter link into the elastic
                                                                                     buffer with 35.3 ps of skew
=========  ========  ==============================================================  ==========================================

The worst-path figures are OpenROAD's on the flow's extraction; sign-off's own
extraction gives +0.5 ps for the first hold path.
