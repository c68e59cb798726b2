r17 make signoff from a clean checkout (release 1.0)
====================================================

``make signoff`` and then ``make handoff`` in a fresh clone of commit
``4800f14``, with an empty HOME, the lock folder beside the clone and a build
folder of its own that started empty, from the RTL to the GDS, the hand-off
package, the worst-path excerpts, the clock estimate comparison, the full
``signoff`` run (recorded with ``--record``) and every own check with its
bad-input test. ``NUM_CORES`` = 6, 12 threads for routing and 8 for
``signoff``. It started at 11:09 UTC and ended at 15:45 UTC (276
minutes), timed from the files' dates: synthesis and placement 10, scan
stitch and tree 21, global route 11, detailed route 81, extraction and ECO
55, clock guard, fill and final stage 10, GDS, hand-off and views 25,
sign-off beside the own checks 63. The excerpt is
``runs/excerpts/make_signoff_r17.txt``::

    PASSED check-floorplan
    PASSED check-placed
    PASSED check-vt
    PASSED check-reset-x
    PASSED check-scan-shift
    FAILED check-clock-tree
    PASSED check-liberty
    PASSED check-abutment
    PASSED check-lef-gds
    PASSED check-negative
    PASSED check-vt-negative
    PASSED check-reset-x-negative
    FAILED check-scan-shift-negative
    PASSED check-clock-tree-negative
    FAILED check-liberty-negative
    PASSED check-abutment-negative
    PASSED check-lef-gds-negative
    PASSED check-handoff-negative
    PASSED clock-estimate-negative
    FAILED signoff run
    SIGNOFF FAIL tadley_pfs (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 4 failed

``make signoff`` exited with status 2, so the ``make handoff`` that was to
follow it did not run; ``make signoff`` had already written and checked the
hand-off package. The lock check passed, since the lock folder lay beside the
clone.

Two bad-input tests failed in their own scripts, not in the checks they test.
The broken-chain test walked chain 5 from its port through the first cell
with an ``A`` pin on each link, and on this layout a link also feeds logic, so
the walk stopped at a gate (``invalid command name "NULL"``). The
late-as-early Liberty test did fail the check, as it should (1,328 arcs over
5 ps), but then looked for ``casc_sum_out_valid`` as the worst arc, which it
was on r15; here it is ``casc_sum_out_lane[1]``. Commit ``ee94b24`` follows
only buffers along a link and accepts any early clock-to-output arc. With
those two files, both tests pass on this run's final database
(``runs/excerpts/negatives_rerun_r17.txt``: ``SCAN SHIFT FAIL: 5 errors`` on
the broken chain, and every Liberty bad input fails the check).

Outline
-------

The die is 100.980 x 201.960 um, exactly 2:1, 20,393.9 um2 against the goal of
20,500 um2, with the core at 47.98% start utilization (``check-floorplan``:
die aspect, die grid and die area pass). Sign-off's ``goals`` check reads the
same die area.

Fanout trees
------------

``flow/fanout_tree.tcl`` at global placement (``logs/global_place.log``)::

    FANOUT TREE scan_en loads 8428, levels 6, buffers 322, max depth 6, arrival min/max 475.2/587.9 ps at SS (estimate), max slew 127.8 ps
    FANOUT TREE test_mode loads 24, levels 3, buffers 5, max depth 3, arrival min/max 233.3/282.0 ps at SS (estimate), max slew 133.0 ps

Clock tree
----------

The tree stage (``logs/cts.log``) ran attempt 3 of r16 in full and then the
port delay of commit ``4800f14``. Registers before the root delay step
spanned 279.5 to 316.9 ps (pin means), which left no room for a 21 ps root
delay buffer. Five delay buffers went on the bank feeds, 577 bank launch
registers on 55 leaf nets got a skew buffer each, and hold repair added 2,906
buffers. Measured as the clock tree check measures it, the tree then read
274.4 to 329.4 ps, and the port delay step chose a ``BUFx6f`` between the clk
port and the port buffer, for 287.6 to 342.9 ps on the estimate.

The routed extraction read later than the calibration of r16 predicted
(``make clock-estimate``, tree stage estimate on ``4_cts.odb`` against the
extraction of ``6_final.odb``, SS, nominal,
``runs/excerpts/clock_estimate_r17.txt``)::

    level        pins  estimate ps (min mean max)    extracted ps (min mean max)   ext-est ps (mean, min, max)
    trunk         166     19.1   210.6   271.2       18.7   219.3   284.5      +8.8   -4.9  +14.1
    gate           23    179.2   220.0   246.3      189.3   230.6   259.6     +10.6   -4.5  +14.2
    leaf_buffer   684    251.2   278.2   303.6      259.1   287.1   315.8      +8.9   -6.9  +14.7
    leaf         8189    292.6   311.8   336.4      302.0   321.1   344.0      +9.2   -7.4  +18.0
    bank           16    298.6   307.4   318.5      306.4   315.8   328.4      +8.5   +4.5  +15.2

Read pin by pin on the detailed route's extraction (``5_2_route.spef``, the
same wires for the tree), the port buffer's input reads the same on both
(42.4 against 41.9 ps); the root net from the port buffer to the two taps and
the gate feeds adds 5 to 9.5 ps, and the tap nets to the first tree buffers
another 4 ps. The long
upper nets of this taller die therefore carry most of the difference, which
the single clock wire figure of r16 (fitted on the wider die of r15, where
the estimate was 1 to 5 ps early) does not capture. The gate level is 1.4 ps
later again, and the leaves follow the level above them.

The clock guard on the routed database (``flow/clock_eco.tcl``,
``logs/clock_eco.log``) changed nothing, as it acts only below 280 ps::

    CLOCK ECO extracted insertion 296.9 to 351.0 ps
    CLOCK ECO estimated insertion 287.6 to 342.9 ps
    CLOCK ECO WARNING predicted insertion 296.9 to 351.0 ps is not within 280 to 350 ps with 5 ps margin

The clock tree check on the final database and its extraction
(``make check-clock-tree``, in ``runs/excerpts/make_signoff_r17.txt``)::

    CLOCK TREE nominal ss clk insertion 296.9 to 351.0 ps, skew 54.1 ps
    CLOCK TREE nominal ss earliest u_elastic_buffer.read_data[498]$_DFF_P_/CLK, latest u_correlator_bank.accumulator_q[27]$_DFF_P_/CLK
    CLOCK TREE nominal ss bank clock pins 302.1 to 332.3 ps
    FAIL insertion 296.9 to 351.0 ps, outside 280 to 350 ps
    CLOCK TREE nominal ff clk insertion 174.9 to 210.8 ps, skew 35.9 ps

This is the fourth change to the tree stage that did not land the routed tree
inside the window with margin (r16 lists the first three). With 55 ps of
spread as the check measures it, the window leaves 15 ps, and the port delay
step is at least 13.7 ps, so the extraction offset decides the result. Commit
``a550560`` judges the window with the offsets measured here (+9.1 ps at the
earliest sink, +8.0 ps at the latest) and chooses the port buffer's size and
Vt before any port delay. Its window step, run alone on the tree stage
database of an earlier, interrupted build of the same commit (identical up to
that step: the same 274.4 to 329.4 ps), keeps the ``BUFx12`` port buffer and
adds no port delay, which predicts 283.5 to 337.4 ps on extraction. That
commit has not been run through routing in this record.

Routing and ECO
---------------

Global route: no overflow on any layer, setup +7.1 ps and hold +4.1 ps on
estimates. Detailed route: 0 violations after 81 minutes at a 20.9 GB peak.
The ECO stage on the extraction (``logs/eco.log``)::

    ECO before ss setup wns 54.4 ps tns 0.0 ps, hold wns 10.8 ps tns 0.0 ps
    ECO before ff setup wns 242.0 ps tns 0.0 ps, hold wns -2.7 ps tns -13.9 ps
    ECO nets rerouted 462
    ECO scan input buffers swapped to RVT 16
    ECO after ss setup wns 54.7 ps tns 0.0 ps, hold wns 11.7 ps tns 0.0 ps
    ECO after ff setup wns 242.2 ps tns 0.0 ps, hold wns 1.9 ps tns 0.0 ps

Sign-off
--------

``signoff run signoff/tadley_pfs.toml -D build=build/flow --record -j 8``
inside ``make signoff``, beside the own checks
(``runs/excerpts/signoff_r17.txt``)::

    FAIL  electrical   11 of 13 items passed, 259 s
            fail slew/func/SS: 1 pins over; worst u_correlator_bank.g_correlator[6].u_correlator.sample[10]$_DFF_P_/SI 0.3453 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_correlator_bank.g_correlator[6].u_correlator.sample[10]$_DFF_P_/SI 0.3453 ns (at most 0.32)
    SIGNOFF FAIL tadley_pfs (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pin is the SI of chain 13's first flip-flop, 179 um (Manhattan) from its
scan input buffer. The ECO stage swapped all 16 scan input buffers to RVT
after its repair, for the hold of the shortest links (r15), and the RVT
``BUFx2`` cannot drive this link within the limit; the flow's own report
after the ECO printed the same pin (345.26 ps, VIOLATED) and went on. Commit
``15b655a`` takes a swap back where any pin of its net breaks the slew limit,
judged on the extraction after the ECO route. Run on r17's ECO database and
its extraction, that step keeps ``scan_in_buffer_13`` at LVT, leaves no slew
violator, and FF hold stays at +1.9 ps. Every other check passed:

=========================  ========================================
figure                     value
=========================  ========================================
setup slack, func          +54.7 ps (SS), +175.7 ps (TT), +245.1 ps (FF)
hold slack, func           +11.7 ps (SS), +5.9 ps (TT), +0.3 ps (FF)
setup slack, shift SS      +452.3 ps
clock latency, skew        321.4 ps, 42.2 ps (sign-off's own measure)
port skew, clock slew      21.9 ps, 30.6 ps
power (workload)           73.0 mW, of which banks 44.3, clock 7.3
static IR drop             1.26% (8.8 mV) against 2%
router violations, DRC     0, 0 (19,427 markers in stock rules)
wire length, vias          374,057 um, 551,888
placed cells               53,179 (44,100 logic cells, 8,432 registers)
die, utilization           20,393.9 um2 (goal 20,500), 51.2%
coverage, mutants          98.4% lines, 97.1% branches, 30 of 30 and 20 of 20
=========================  ========================================

Setup is 40 ps better than in r15 (+14.4 ps); the worst path is now the
``smp_in_valid`` port into the dwell counter, and no path of the index fanout
that limited r15 is among the five worst. What moved it was not traced. Hold at FF is +0.3 ps on ``casc_dec_in_phase[1]`` into the cascade.

Worst paths
-----------

``make worst-paths`` (``runs/excerpts/worst_paths_r17.txt``), func, final
database and extraction:

=========  ========  ==============================================================  ==========================================
path       slack     from, to                                                        what limits it
=========  ========  ==============================================================  ==========================================
setup SS   +54.0     ``smp_in_valid`` to ``dwell_index[5]``, 7 cells                 the 450 ps input budget; the port fans
                                                                                     out to the dwell and word counters
                                                                                     through three buffers before any register
setup SS   +60.4     ``smp_in_valid`` to ``word_number[4]``, 7 cells                 the same
setup SS   +67.1     ``smp_in_valid`` to ``dwell_index[2]``, 7 cells                 the same
setup SS   +69.0     ``sum_in_energy[0]`` to ``casc_sum_out_energy[34]``, 18 cells   the cascade's energy add in one cycle
setup SS   +70.4     ``smp_in_valid`` to ``dwell_index[3]``, 6 cells                 the same as the first
hold FF    +0.6      ``casc_dec_in_phase[1]`` to ``arrival_phase[1]``, 2 cells       no hold budget at the cascade input
                                                                                     (minimum input delay 0) against a capture
                                                                                     clock 30.4 ps after the mean arrival
hold FF    +1.1      ``casc_dec_in_phase[5]`` to ``arrival_phase[5]``, 2 cells       the same
hold FF    +1.9      correlator ``sample[15]`` to shadow ``group_i[76]`` SI          a scan link with no cell between, with
                                                                                     21.8 ps of clock skew
hold FF    +2.2      shadow ``group_i[34]`` to ``accumulator_i[79]`` SI              a scan link across clock gate branches,
                                                                                     42.0 ps of skew
hold FF    +2.2      bank 5 ``write_data[61]`` to the bank's ``wdata_in[61]``        the bank's 50 ps hold
=========  ========  ==============================================================  ==========================================

The worst-path figures are OpenROAD's on the flow's extraction; sign-off's own
extraction gives +0.3 ps for the first hold path.
