r24 release run of commit 80de825: r20's routed database, SIGNOFF FAIL on slew
===============================================================================

``make signoff NUM_CORES=6`` and then ``make handoff`` in a clean clone of
commit ``80de825`` (the flow of ``f45a195``, records only after it), with an
empty HOME, an empty build folder and the lock folder beside the clone,
started 18:17 UTC on a new machine of the project's kind: 15 cores, 47 GB,
"Intel(R) Xeon(R) Processor @ 2.00GHz" in every stage log's ``HOST`` line
(``/proc/cpuinfo``: family 6, model 85, stepping 4, AVX-512), 12 threads for
routing and 8 for ``signoff``.

Stage fingerprints
------------------

``runs/excerpts/fingerprints_r24.txt`` holds every stage's line. Through
the global route they equal r19's (``runs/excerpts/fingerprints_r19_db.txt``)
and r23's. The detailed route did not:

============ ========== =========== ============ ========== ======== =====================
stage        instances  area um2    HPWL um      wire um    vias     as
============ ========== =========== ============ ========== ======== =====================
grt          56,450     9,799.5     328,514.1    --         --       r19, r23
drt          56,450     9,799.5     328,514.1    373,456.4  551,862  r20 (373,456, 551,862)
eco          56,521     9,804.9     328,623.2    373,608.2  552,176  (new)
final        347,692    18,028.8    328,623.2    373,608.2  552,176  (new)
============ ========== =========== ============ ========== ======== =====================

Its first pass ended with 11,932 markers (r19 and r23: 11,770), and the
route ended with 0 violations after 57 minutes (peak 21.3 GB). Its wire
length and via count are those that r20 reported from the second host
(2.60GHz), so this machine routes as r20's did and not as r19's and r23's,
though its processor name is that of r19's and r23's machine. The routed
database depends on the host, not on the name it gives.

The ECO on r20's routed database
--------------------------------

The ECO read r20's figures and, with release 1.0.1's legalisation and pin
access check, routed in its first round, where release 1.0's ECO had
stopped with DRT-1231 on this routed database (r20)::

    ECO before ss setup wns 57.5 ps tns 0.0 ps, hold wns 10.4 ps tns 0.0 ps
    ECO before ff setup wns 244.3 ps tns 0.0 ps, hold wns -3.9 ps tns -28.7 ps
    ECO legalised 71 new or resized cells with 1 site of padding, every other cell locked
    ECO PIN ACCESS round 1: 71 changed cells, 737 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    ECO nets rerouted 141
    ECO ROUTE round 1: routed
    ECO after ss setup wns 56.0 ps tns 0.0 ps, hold wns 10.9 ps tns 0.0 ps
    ECO after ff setup wns 243.7 ps tns 0.0 ps, hold wns 0.1 ps tns 0.0 ps

(r20: ``ECO nets rerouted 1126``, then DRT-1231 in the second pass.) The
ECO route took 55 minutes (peak 22.8 GB).

The clock guard read 283.0 to 335.9 ps, inside the window within its 5 ps
margin, added no buffer and printed its warning, as in r23::

    CLOCK ECO extracted insertion 283.0 to 335.9 ps
    CLOCK ECO WARNING predicted insertion 283.0 to 335.9 ps is not within 280 to 350 ps with 5 ps margin

Sign-off
--------

``signoff`` failed on one check (``runs/excerpts/signoff_r24.txt``)::

    FAIL  electrical   11 of 13 items passed, 296 s
            fail slew/func/SS: 12 pins over; worst u_correlator_bank.g_correlator[6].u_correlator.sample[10]$_DFF_P_/SI 0.3313 ns (at most 0.32), _84873_/A 0.3245 ns (at most 0.32)
    SIGNOFF FAIL tadley_pfs (not signed off): 27 passed; failed: electrical; ...

Every other check passed, with setup +54.2 ps and hold +0.1 ps
(``setup_slack_ns=0.054155 hold_slack_ns=0.000144``). The 12 pins are the
ones that the ECO's own "after" report and the final stage's report listed
(the stages print them and go on): the scan input link
``scan_in_buffered_13`` (a BUFx2 179 um from its flip-flop's SI pin) and 11
of the 68 loads of ``net4583`` (a BUFx5). Read on the routed database
before the ECO (5_2_route.spef, in a session of its own), they stood at
318.6 and 317.0 ps, under the limit, and 80 pins lay within 5% of it. The
ECO's repair left them alone (its ``repair_design`` had no margin and
buffered only the one net that was over, 31 pins at up to 340 ps), and its
new wires beside them raised them to 331.3 and 324.5 ps
(``scan_in_buffered_13`` gained 0.8 fF). No stage acted on the "after"
report.

The fix is in commit ``016aeba``: the ECO's ``repair_design`` keeps a 5%
margin below the slew and capacitance limits, and runs again after the
hold repair, which then runs once more. On this routed database, read in a
session that stops before legalisation, it buffers 4 nets in place of 1,
inserts the same 70 hold buffers, and leaves no pin over the limit on its
estimates. The release run r25 of that commit is its test on the routed
database.

Own checks and hand-off
-----------------------

The own checks ran beside ``signoff``. Twenty passed: check-floorplan,
-placed, -vt, -reset-x, -scan-shift, -clock-tree, -liberty, -abutment and
-lef-gds, and every bad-input test but one (check-negative, -vt-negative,
-reset-x-negative, -scan-shift-negative, -clock-tree-negative,
-liberty-negative, -abutment-negative, -lef-gds-negative,
-handoff-negative, clock-estimate-negative, check-eco-recovery).
``check-pin-access-negative`` failed: the pin access check failed on the
blocked pin alone, as it must, but the target counted the lines with
``PIN ACCESS FAIL`` and wanted 1, and the error that stops the check
repeats those words, so it read 2. The count was wrong on every input; the
target is mended in ``cb3d891`` (doc/design_review.rst, F10). ``make
signoff`` ended at 22:29 UTC with ``signoff: 2 failed`` (that test and the
``signoff`` run) and status 2; ``make handoff`` then ended with status 0.
The stage fingerprints were all present.

Record row: ``r24_release_slew`` in ``runs/runs.csv``.
