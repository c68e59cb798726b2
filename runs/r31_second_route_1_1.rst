r31 second routing solution of 1.1 (seed 1)
===========================================

``make second-route NUM_CORES=6`` (``ALT_DRT_SEED`` 1, 0.1 swaps per net, 12
routing threads) in the clean clone of ``5ce209b`` whose stages through the
global route equal r29's and r30's line for line (the same fingerprints).
Its detailed route ran first, from 16:43 UTC. Its ECO, at ``5ce209b``,
stopped on ``RSZ-0074`` like r29's; the clone was then moved to
``a02ddc0`` (the flow of r30; ``5ce209b`` differs from it only in
``flow/eco.tcl``), and ``make second-route`` ran again from 19:16 UTC: it
kept the routed database and ran the ECO, clock, fill and final stages and
then ``signoff`` with every own check. A guard script outside the
repository held its ECO (``SIGSTOP``) from 19:16 to 21:28, until the
release run r30 had written its clock stage, so that one router ran at a
time.

Stages
------

::

    FINGERPRINT drt instances 54675, cell area 9647.4 um2, HPWL 331267.1 um, wire 377176.6 um, vias 545624, router violations 0, setup -, hold -
    ECO round 1 ss setup wns 33.6 ps tns 0.0 ps, hold wns 15.6 ps tns 0.0 ps
    ECO round 1 ff setup wns 230.5 ps tns 0.0 ps, hold wns -2.0 ps tns -4.2 ps
    ECO repeated electrical repair stopped (RSZ-0074), no pin over its limit: worst slew slack 8.1% and capacitance slack 40.1% of the limit, margin 5% and 5%
    ECO legalised 8 new or resized cells with 1 site of padding, every other cell locked
    ECO PIN ACCESS round 1: 8 changed cells, 75 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    ECO nets rerouted 16
    ECO round 2 ss setup wns 35.5 ps tns 0.0 ps, hold wns 14.4 ps tns 0.0 ps
    ECO round 2 ff setup wns 232.6 ps tns 0.0 ps, hold wns 1.5 ps tns 0.0 ps
    ECO ROUNDS result 5_3_eco_r1.odb after 1 repair rounds, met
    CLOCK ECO extracted insertion 287.5 to 346.6 ps
    FINGERPRINT final instances 350942, cell area 18028.8 um2, HPWL 331278.9 um, wire 377139.4 um, vias 544859, router violations -, setup ss wns 35.5 ps tns 0.0 ps, hold ff wns 1.5 ps tns 0.0 ps

The detailed route differs from r30's (wire 377,176.6 against 377,185.8 um,
545,624 against 545,593 vias), the ECO added 8 cells against r30's 14, and
the extracted tree reads 287.5 to 346.6 ps against 287.2 to 346.5 ps.

Sign-off
--------

``signoff`` passed on this final database::

    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``setup_slack_ns=0.036167``, ``hold_slack_ns=0.000705`` (+0.7 ps at
FF), power 52.40 mW on the workload and IR drop 0.69%. All 21 own checks
passed (``make check-clock-tree``: 287.5 to 346.6 ps at SS, skew 59.1 ps),
and ``make second-route`` ended at 00:01 UTC with ``signoff: 0 failed`` and
status 0. So a second routing solution of the 1.1 flow also reaches
``SIGNOFF PASS``.

Record row: ``r31_second_route_1_1`` in ``runs/runs.csv``.
