r29 first release run of 1.1 (clean checkout of commit 3679bf7), stopped in the ECO
===================================================================================

``make signoff NUM_CORES=6`` in a clean clone of commit ``3679bf7``, with an
empty HOME, an empty build folder and the lock folder beside the clone,
started 16:43 UTC on the machine of r26 (15 cpus, 47 GB). ``3679bf7`` holds
the flow of ``5ce209b``; the commits after it change only the records and
the README.

Stages
------

Every stage through the global route gave the fingerprint lines of the
clean clone of ``5ce209b`` that r28 records (same instances, cell area,
HPWL and slack at each stage): tree insertion 282.6 to 339.8 ps on the
estimate, global route with no overflow, setup +20.4 ps and hold +4.6 ps
at the global route. The second routing solution (seed 1) ran from that
clone's global route at the same time; a guard script outside the
repository let one router run at a time, and held this run's detailed route
(``SIGSTOP``) from 17:32 to 17:43 while the other finished its own. The
detailed route ended at 18:49 with 0 violations::

    FINGERPRINT drt instances 54675, cell area 9647.4 um2, HPWL 331267.1 um, wire 377185.8 um, vias 545593, router violations 0, setup -, hold -

The seed-1 solution's routed database reads wire 377,176.6 um and 545,624
vias, also with 0 violations.

The ECO stopped
---------------

Round 1 of the ECO read the routed database on its own extraction (setup
+31.9 ps at SS, hold -2.8 ps at FF on 14 endpoints), repaired one slew
violation and inserted 14 hold buffers. The repeated electrical repair
after the hold repair then stopped the stage with ``RSZ-0074`` on the
three-pin net ``_29141_`` (driver ``_62740_/Y``, two loads within 0.4 um),
which no repair had touched; ``make signoff`` ended with status 2
(``runs/excerpts/eco_r29.txt``). The seed-1 solution's ECO stopped on the
same net with the same message. A probe on this database (outside the
repository) found that the error came back after the incremental global
route had been ended and started anew, so it is not a stale route of a
changed net.

The repeat only restores the 5% margin after the hold buffers. Commit
``a02ddc0`` has the stage read the worst slew and capacitance slack
against the limit when the repeat stops with ``RSZ-0074``, log it, and go
on only if no pin is over its limit (any other error still stops the
stage). Run alone on this database, the changed steps went on with
``worst slew slack 4.8% and capacitance slack 40.3% of the limit`` and
found no hold violation after the third step. ``make
check-eco-repeat-repair`` tests the step with a stand-in ``repair_design``
(F19 in ``doc/design_review.rst``).

The release run of 1.1 was started again from a clean clone of
``a02ddc0`` (r30).

Record row: ``r29_release_attempt`` in ``runs/runs.csv``.
