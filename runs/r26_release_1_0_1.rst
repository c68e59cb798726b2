r26 release run of 1.0.1 (clean checkout of commit 28210e5)
============================================================

``make signoff NUM_CORES=6`` and then ``make handoff`` in a clean clone of
commit ``28210e5``, with an empty HOME, an empty build folder and the lock
folder beside the clone, started 02:27 UTC on the machine of r24 and r25
("Intel(R) Xeon(R) Processor @ 2.00GHz", family 6, model 85, stepping 4; 15
cpus, 47 GB), 12 threads for routing and 8 for ``signoff``. ``28210e5``
holds the flow of ``cb3d891`` (the mended ``check-pin-access-negative``) and
of ``016aeba`` (the ECO's electrical margin); the commits after ``cb3d891``
change only the records and the README. This is the release run of 1.0.1.

Stages
------

Every stage's fingerprint equals r25's, line for line
(``runs/excerpts/fingerprints_r26.txt`` against
``runs/excerpts/fingerprints_r25.txt``): the tree stage as r19's and r20's,
and the detailed route as r20's and r24's (wire 373,456.4 um, 551,862 vias,
0 violations; 11,932 markers after the first pass; 53 min 41 s elapsed, peak
21.0 GB). Stage databases were written at (UTC) 03:01 global route, 03:59
detailed route, 05:04 ECO, 05:07 clock, 05:08 fill and 05:10 final.

The ECO read the timing of r25 and routed in its first round::

    ECO before ss setup wns 57.5 ps tns 0.0 ps, hold wns 10.4 ps tns 0.0 ps
    ECO before ff setup wns 244.3 ps tns 0.0 ps, hold wns -3.9 ps tns -28.7 ps
    ECO legalised 74 new or resized cells with 1 site of padding, every other cell locked
    ECO PIN ACCESS round 1: 74 changed cells, 768 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    ECO nets rerouted 147
    ECO ROUTE round 1: routed
    ECO after ss setup wns 61.1 ps tns 0.0 ps, hold wns 12.0 ps tns 0.0 ps
    ECO after ff setup wns 249.5 ps tns 0.0 ps, hold wns 0.4 ps tns 0.0 ps

The clock guard read 283.0 to 336.0 ps, added nothing, kept all 16 scan
input buffers at RVT with no slew violator, and printed its warning (low
end 3.0 ps inside the window, under its own 5 ps margin)::

    CLOCK ECO extracted insertion 283.0 to 336.0 ps
    CLOCK ECO scan input buffers swapped to RVT 16, kept at LVT for slew 0
    CLOCK ECO slew violators after the swap: 0
    CLOCK ECO WARNING predicted insertion 283.0 to 336.0 ps is not within 280 to 350 ps with 5 ps margin
    FINGERPRINT final instances 347671, cell area 18028.8 um2, HPWL 328660.7 um, wire 373508.0 um, vias 551752, router violations -, setup ss wns 61.1 ps tns 0.0 ps, hold ff wns 0.4 ps tns 0.0 ps

Sign-off
--------

``signoff`` passed (``runs/excerpts/signoff_r26.txt``; its verdicts, notes
and figures are r25's, in another finishing order)::

    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``setup_slack_ns=0.060862 hold_slack_ns=0.000316``, ``electrical`` 13
of 13, IR drop 1.26% on VDD (8.82 mV) and 1.20% on VSS, 73.01 mW on the
workload (banks 44.29, clock 7.30), mutants 30 of 30 and 20 of 20, coverage
98.43% of lines and 97.06% of branches, lock in 4,155 cycles, 1 word per
cycle, die 20,393.9 um2.

Own checks
----------

All 21 own checks passed, each bad-input test included: check-floorplan,
-placed, -vt, -reset-x, -scan-shift, -clock-tree, -liberty, -abutment,
-lef-gds, check-negative, -vt-negative, -reset-x-negative,
-scan-shift-negative, -clock-tree-negative, -liberty-negative,
-abutment-negative, -lef-gds-negative, -handoff-negative,
clock-estimate-negative, check-eco-recovery and check-pin-access-negative.
``make signoff`` ended at 06:24:56 UTC with ``signoff: 0 failed`` and
status 0 (237 minutes). Figures from its log:

- ``make check-clock-tree``, routed and extracted, SS nominal: insertion
  283.0 to 336.0 ps, skew 53.0 ps; bank clock pins 287.4 to 317.5 ps. FF
  nominal: 166.1 to 205.1 ps, skew 39.0 ps.
- ``make check-vt``: SLVT 5,835 of 48,132 cells (12.1%), start utilization
  47.97%. ``make check-scan-shift``: 16 chains, 8,428 flops, 241 to 546 long.
- ``make check-liberty``: 5,276 arcs compared at each of SS, TT and FF (late
  and early pair), 0 over 5 ps, worst 0.54 ps.
- ``make check-lef-gds``: 1,344 LEF pin shapes on drawn metal of their own
  net. ``make check-abutment``: no new DRC marker in the pair (5,147 markers
  in the band of one copy and the same 5,147 in the pair).
- ``make clock-estimate``: the tree stage's estimate is 6.9 to 9.4 ps early
  on average at every level.
- ``make worst-paths``: setup at SS is limited by ``smp_in_valid`` into
  ``u_input_stage.dwell_index[5]`` (+60.4 ps by the project's script) and
  a correlator accumulator's clear chain (+72.6 ps); hold at FF by a
  one-cell link from ``u_correlator_bank.word_data[247]`` into
  ``u_elastic_buffer.previous_word[247]`` (+0.4 ps) and the cascade input
  ``casc_dec_in_phase[1]`` (+0.4 ps).

Beside release 1.0 (r19, another routed database)
-------------------------------------------------

Setup +60.9 against +60.3 ps; hold +0.3 against +0.5 ps; SS insertion
283.0 to 336.0 against 284.2 to 335.7 ps, skew 53.0 against 51.6 ps; bank
clock pins 287.4 to 317.5 against 287.2 to 317.6 ps; final wire 373,508
against 374,300 um; placed cells 53,189 against 53,201; power 73.01
against 73.0 mW; IR drop 1.26% in both. Every stage up to the tree equals
r19's; the detailed router on this machine gives r20's routed database in
place of r19's, and the ECO on it adds 74 cells (71 in r24 before the
margin; r19's ECO worked on its own database). Each move is that of another
routed database and its ECO, and each stays within 2 ps.

Hand-off
--------

``make handoff`` then ran in the same build and ended at 06:29:52 UTC with
status 0; its plain OpenSTA check printed ``HANDOFF CHECK PASS`` for
``func`` and ``shift``. ``make layout-picture`` in the same build then drew
``doc/images/layout.png`` from this run's final GDS.

So the clean-checkout ``make signoff`` and ``make handoff`` of ``28210e5``
both ended with status 0 and ``SIGNOFF PASS``: this is release 1.0.1.

Record row: ``r26_release_1_0_1`` in ``runs/runs.csv``.
