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

State when this record was written
----------------------------------

00:15 UTC: the ECO's detailed route was running. The later stages,
``signoff``, the own checks and ``make handoff`` had not run.

Record row: ``r25_eco_margin`` in ``runs/runs.csv`` once the run ends.
