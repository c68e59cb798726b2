r30 release run of 1.1 (clean checkout of commit a02ddc0)
=========================================================

``make signoff NUM_CORES=6`` and then ``make handoff`` in a clean clone of
commit ``a02ddc0``, with an empty HOME, an empty build folder and the lock
folder beside the clone, started 19:13 UTC on the machine of r26 ("Intel(R)
Xeon(R) Processor @ 2.00GHz", 15 cpus, 47 GB), 12 threads for routing and 8
for ``signoff``. ``a02ddc0`` is the flow of ``5ce209b`` (bank clock gates,
scan chains by clock branch, frozen outline) with the ECO's handling of
``RSZ-0074`` (F19), which stopped r29. This is the release run of 1.1.

Stages
------

Every stage through the detailed route gave r29's fingerprint lines (r29
held its detailed route for 11 minutes; the result is the same). Stage
databases were written at (UTC) 19:33 tree, 19:40 global route, 20:31
detailed route, 21:27 ECO, 21:28 clock, 21:29 fill and 21:31 final.

- Tree stage: insertion 282.6 to 339.8 ps on the estimate, 1,793 hold
  buffers at the tree stage (r26: 2,906) and 351 at the global route.
- Global route: no overflow on any layer (M2 35.4%, M3 41.0% used), setup
  +20.4 ps and hold +4.6 ps on its estimate.
- Detailed route: 0 violations, wire 377,185.8 um, 545,593 vias (48 min
  15 s, peak 21.1 GB).

The ECO repaired in its first round and met in its second::

    ECO round 1 ss setup wns 31.9 ps tns 0.0 ps, hold wns 15.2 ps tns 0.0 ps
    ECO round 1 ff setup wns 228.7 ps tns 0.0 ps, hold wns -2.8 ps tns -6.5 ps
    ECO repeated electrical repair stopped (RSZ-0074), no pin over its limit: worst slew slack 4.8% and capacitance slack 40.3% of the limit, margin 5% and 5%
    ECO legalised 14 new or resized cells with 1 site of padding, every other cell locked
    ECO PIN ACCESS round 1: 14 changed cells, 104 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    ECO nets rerouted 28
    ECO ROUTE round 1: routed
    ECO round 2 ss setup wns 33.5 ps tns 0.0 ps, hold wns 14.9 ps tns 0.0 ps
    ECO round 2 ff setup wns 233.4 ps tns 0.0 ps, hold wns 2.2 ps tns 0.0 ps
    ECO ROUNDS result 5_3_eco_r1.odb after 1 repair rounds, met

The clock guard read 287.2 to 346.5 ps, added nothing, kept all 16 scan
input buffers at RVT, and warned that the high end lies 3.5 ps inside the
window, under its own 5 ps margin::

    CLOCK ECO extracted insertion 287.2 to 346.5 ps
    CLOCK ECO WARNING predicted insertion 287.2 to 346.5 ps is not within 280 to 350 ps with 5 ps margin
    FINGERPRINT final instances 350934, cell area 18028.8 um2, HPWL 331286.8 um, wire 377138.6 um, vias 545210, router violations -, setup ss wns 33.5 ps tns 0.0 ps, hold ff wns 2.2 ps tns 0.0 ps

Sign-off
--------

``signoff`` passed (``runs/excerpts/signoff_r30.txt``)::

    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``setup_slack_ns=0.033876`` (``smp_in_valid`` into
``u_input_stage.word_count[2]`` at SS) and ``hold_slack_ns=0.002236`` (a scan
link into ``u_correlator_bank.accumulator_i[407]`` at FF); goals 5 of 5:
power 52.401 mW (at most 70), setup +33.9 ps (at least +20), die
20,394 um2, lock in 4,155 cycles, 1 word per cycle. ``electrical`` 13 of 13
(worst slew 291.2 ps against 320 ps), IR drop 0.69% on VDD (4.83 mV) and
0.66% on VSS, mutants 30 of 30 and 20 of 20, coverage 98.43% of lines and
97.06% of branches, wire 377,139 um.

Power before and after
----------------------

``scripts/power_groups.py`` on ``signoff``'s ``power/instances.tsv`` and the
final database of each release run (``runs/excerpts/power_groups_r26.txt``
and ``runs/excerpts/power_groups_r30.txt``); the columns below are copied
from those two tables (total mW and cells):

===========================  ==========  =========  ==========  =========
Group                        r26 cells   r26 mW     r30 cells   r30 mW
===========================  ==========  =========  ==========  =========
SRAM banks                            8     44.293           8     23.918
clock tree buffers                 1450      6.976        1435      6.882
bank clock buffers                   21      0.306          19      0.163
clock gates                          24      0.013          40      0.033
u_correlator_bank registers        3571      4.349        3571      4.353
u_correlator_bank logic           21787      4.989       21237      4.855
u_elastic_buffer registers         2649      4.801        2649      4.817
u_elastic_buffer logic             2846      0.243        2833      0.230
u_input_stage registers             621      1.211         621      1.209
u_input_stage logic                 930      0.319         997      0.351
u_peak_timing registers             789      0.803         789      0.803
u_peak_timing logic                2874      0.044        2854      0.043
write rotator                      2018      0.681        2018      0.641
read rotator                       3072      0.355        3072      0.385
hold buffers                       3531      0.647        2158      0.713
repair buffers                     1925      1.846        1936      1.863
port buffers                       1285      0.384        1286      0.390
test control buffers                359      0.006         360      0.005
other units (registers, logic)     3437      0.747        3479      0.746
total                            347671     73.013      350934     52.401
===========================  ==========  =========  ==========  =========

("other units" sums the top level, both reset synchronizers, the APB
registers, the configuration synchronizer, the cascade and the core
control, listed one by one in the two tables; physical cells draw
nothing.) The banks fall from 44.29 to 23.92 mW with their clock gates, and
everything else stays within 0.2 mW a group. The hold buffers fall from
3,531 to 2,158 with the chains ordered by clock branch, but draw 0.07 mW
more. By Vt class: LVT 21.43 to 21.19 mW, RVT 5.21 to 5.17 and SLVT 2.08
to 2.13 mW.

Own checks
----------

All 21 own checks passed, each bad-input test included: check-floorplan,
-placed, -vt, -reset-x, -scan-shift, -clock-tree, -liberty, -abutment,
-lef-gds, check-negative, -vt-negative, -reset-x-negative,
-scan-shift-negative, -clock-tree-negative, -liberty-negative,
-abutment-negative, -lef-gds-negative, -handoff-negative,
clock-estimate-negative, check-eco-recovery and check-pin-access-negative.
``make signoff`` ended at 22:39:27 UTC with ``signoff: 0 failed`` and
status 0 (206 minutes). Figures from its log:

- ``make check-clock-tree``, routed and extracted, SS nominal: insertion
  287.2 to 346.5 ps, skew 59.3 ps; bank clock pins 291.6 to 332.5 ps. FF
  nominal: 159.8 to 205.6 ps, skew 45.8 ps. The latest sink is
  ``u_elastic_buffer.bank_read_enable``.
- ``make check-vt``: SLVT 5,984 of 47,681 cells (12.6%, 9.8% of the area),
  start utilization 47.63%. ``make check-scan-shift``: 16 chains, 8,428
  flops, 241 to 546 long.
- ``make check-liberty``: 5,276 arcs compared at each of SS, TT and FF (late
  and early pair), 0 over 5 ps, worst 0.40 ps.
- ``make check-lef-gds``: LEF SIZE 100.98 x 201.96 um equals the GDS die
  area; 1,344 LEF pin shapes of 1,328 pins on drawn metal of their own net.
  ``make check-abutment``: 80 of 80 cascade pins joined, no other shape at
  the edge, no new DRC marker in the pair (5,092 markers in the band of one
  copy and the same 5,092 in the pair).
- ``make clock-estimate``: the tree stage's estimate is 3.5 to 5.2 ps early
  on average at every level (r26: 6.9 to 9.4 ps).
- ``make worst-paths`` (``runs/excerpts/worst_paths_r30.txt``): setup at SS
  is limited by ``smp_in_valid`` into ``u_input_stage.word_count`` (+33.5 ps
  by the project's script); hold at FF by scan links of 0 cells (+2.2 to
  +2.6 ps) and the cascade inputs ``casc_sum_in_energy[21]`` and ``[30]``
  (+2.6 ps).
- ``make fingerprints``: ``runs/excerpts/fingerprints_r30.txt``.

The setup slack at SS fell from r26's +60.9 ps to +33.9 ps, again from
``smp_in_valid``, now into the word counter, whose registers are clocked
40.6 ps before the port's reference register (the skew column of the
excerpt); r28's trial of the gates read +27.1 ps. The cause of the shift
was not traced further. The slack stays over the +20 ps goal, and hold at
FF rose from +0.3 to +2.2 ps.

Hand-off
--------

``make handoff`` then ran in the same build and ended at 22:43:43 UTC with
status 0; its plain OpenSTA check printed ``HANDOFF CHECK PASS`` for
``func`` and ``shift``. ``make layout-picture`` in the same build then drew
``build/flow/reports/layout.png`` from this run's final GDS, which is
``doc/images/layout.png``.

So the clean-checkout ``make signoff`` and ``make handoff`` of ``a02ddc0``
both ended with status 0 and ``SIGNOFF PASS``, with the power goal met
(52.40 mW against at most 70.0): this is release 1.1.

Record row: ``r30_release_1_1`` in ``runs/runs.csv``.
