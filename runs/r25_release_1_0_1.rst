r25 clean-checkout run of commit 016aeba (the ECO's slew margin on r20's routed database)
=========================================================================================

``make signoff NUM_CORES=6`` and then ``make handoff`` in a clean clone of
commit ``016aeba``, with an empty HOME, an empty build folder and the lock
folder beside the clone, started 21:31 UTC on r24's machine ("Intel(R)
Xeon(R) Processor @ 2.00GHz", family 6, model 85, stepping 4), 12 threads
for routing and 8 for ``signoff``. It was started as the release run of
1.0.1; since ``016aeba`` still holds the wrong count of
``check-pin-access-negative`` (mended in ``cb3d891``, F10 in
doc/design_review.rst), its ``make signoff`` cannot end with status 0, and
it is the test of the ECO's margin (F9) rather than the release run.

Stages
------

Its stage fingerprints equal r24's through the detailed route (wire
373,456.4 um, 551,862 vias, 0 violations: r20's routed database again). The
ECO read the same timing as r24 and, with the margin, buffered 4 nets in
place of 1 before the hold repair; the second electrical repair after the
hold repair found nothing to do::

    ECO before ss setup wns 57.5 ps tns 0.0 ps, hold wns 10.4 ps tns 0.0 ps
    ECO before ff setup wns 244.3 ps tns 0.0 ps, hold wns -3.9 ps tns -28.7 ps
    ECO legalised 74 new or resized cells with 1 site of padding, every other cell locked
    ECO PIN ACCESS round 1: 74 changed cells, 768 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    ECO nets rerouted 147

Its detailed route, like r24's, ran the router's passes over the whole
block (12,135 markers at the end of the first pass against 12,250 in r24's
and 11,932 in the full route), so the ECO's route of 147 nets takes about as
long as the full detailed route (55 minutes in r24). This was seen and not
traced.

After the ECO
-------------

The ECO routed in its first round and left no pin over a slew or
capacitance limit; the clock stage could then keep all 16 scan input
buffers at RVT (r24: 15, one kept at LVT for slew, and 12 pins still over)::

    ECO ROUTE round 1: routed
    ECO after ss setup wns 61.1 ps tns 0.0 ps, hold wns 12.0 ps tns 0.0 ps
    ECO after ff setup wns 249.5 ps tns 0.0 ps, hold wns 0.4 ps tns 0.0 ps
    CLOCK ECO extracted insertion 283.0 to 336.0 ps
    CLOCK ECO scan input buffers swapped to RVT 16, kept at LVT for slew 0
    CLOCK ECO slew violators after the swap: 0
    CLOCK ECO WARNING predicted insertion 283.0 to 336.0 ps is not within 280 to 350 ps with 5 ps margin
    FINGERPRINT final instances 347671, cell area 18028.8 um2, HPWL 328660.7 um, wire 373508.0 um, vias 551752, router violations -, setup ss wns 61.1 ps tns 0.0 ps, hold ff wns 0.4 ps tns 0.0 ps

Every stage's line is in ``runs/excerpts/fingerprints_r25.txt``. The clock
guard warned and added nothing, as in r23 and r24 (low end 3.0 ps inside
the window).

Sign-off
--------

``signoff`` passed (``runs/excerpts/signoff_r25.txt``)::

    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``setup_slack_ns=0.060862 hold_slack_ns=0.000316`` (setup +60.9 ps,
hold +0.3 ps) and ``electrical`` 13 of 13. Beside r19 (release 1.0, another
routed database): setup +60.9 against +60.3 ps, hold +0.3 against +0.5 ps,
wire 373,508 against 374,300 um. ``make check-clock-tree`` read the routed,
extracted tree at SS (nominal) at 283.0 to 336.0 ps with 53.0 ps of skew
(r19: 284.2 to 335.7 ps, 51.6 ps), and the bank clock pins at 287.4 to
317.5 ps (r19: 287.2 to 317.6 ps). The moves are those of another routed
database and a different ECO; each stays within 2 ps of r19's.

So the flow of ``016aeba`` closes on the routed database on which release
1.0 stopped (r20) and on which the flow of ``80de825`` failed sign-off
(r24).

Own checks
----------

Twenty of the 21 own checks passed: check-floorplan, -placed, -vt,
-reset-x, -scan-shift, -clock-tree, -liberty, -abutment and -lef-gds, and
every bad-input test but one (check-negative, -vt-negative,
-reset-x-negative, -scan-shift-negative, -clock-tree-negative,
-liberty-negative, -abutment-negative, -lef-gds-negative,
-handoff-negative, clock-estimate-negative, check-eco-recovery).
``check-pin-access-negative`` failed on its old count at this commit (F10,
mended in ``cb3d891``), as foreseen. ``make signoff`` ended at 01:56 UTC
with ``signoff: 1 failed`` and status 2; ``make handoff`` then ended with
status 0 (01:59 UTC).

Record row: ``r25_eco_margin`` in ``runs/runs.csv``.
