r27 second routing solution with the ECO in rounds
==================================================

The second routing solution (seed 1 with 0.1 swaps per net) failed sign-off
on hold at FF by 0.05 ps in r24b (``runs/r21_second_route.rst``), because the
ECO and final stages read the SDC before the SPEF. ``at_mean_arrival`` then
picked the ports' reference register from arrivals without wires, which put
every clk port path 2.46 to 2.62 ps optimistic for hold at FF (F11 in
``doc/design_review.rst``). We fixed the cause and carried the same routed
database to sign-off again.

Changes (commits ``162990f`` and ``d92e555``)
---------------------------------------------

- Every stage and script that reads the SDC on a routed database reads its
  SPEF first: ``flow/eco.tcl``, ``flow/clock_eco.tcl``, ``flow/final.tcl``
  (whose written SDC names the chosen register), ``scripts/check_clock_tree.tcl``
  and ``scripts/clock_arrivals.tcl`` where they are given a SPEF,
  ``scripts/write_liberty.tcl`` and ``scripts/handoff_check.tcl``.
  ``scripts/handoff_sdc.tcl`` and ``scripts/worst_paths.tcl`` already did.
  Earlier stages, which have no wires, still read the SDC first so that the
  clock nets are known before the placement estimate.
- The Liberty views read a copy of the views SDC without its two port load
  lines, with the outputs unloaded before the SPEF as before. A first try
  that set the loads after the SPEF put 4 fF more on every input pin of the
  view. On r26's final database the FF views of the new script equal those
  of the old one byte for byte.
- The ECO runs in rounds (``flow/eco_rounds.sh``, at most ``ECO_ROUNDS=3``
  repair rounds). Each round is an openroad session that times the latest
  routed database on its own extraction, made in a session of its own. A
  round that finds a setup or hold slack below 0 ps, or a slew or
  capacitance violator, repairs, routes and writes a database. A round that
  finds none ends the stage. After the last repair round one more round
  only times and logs.

Run
---

``make BUILD=build/flow_seed1 DRT_SEED=1 signoff NUM_CORES=6`` ran in the
clone of r24b, moved to ``162990f`` (``scripts/write_liberty.tcl`` moved to
``d92e555`` while the ECO ran, before the views were written), from its
routed database (identical to its copy taken after the second detailed
route), 09:22 to 11:37 UTC on the machine of r24 to r26, with no other
router running. No content stamp changed, so the first stage to run was the
ECO::

    ECO round 1 port reference registers {clk,threshold[5]$_SDFFE_PP0P_/CLK} ...
    ECO round 1 ss setup wns 58.0 ps tns 0.0 ps, hold wns 10.7 ps tns 0.0 ps
    ECO round 1 ff setup wns 248.5 ps tns 0.0 ps, hold wns -3.5 ps tns -32.4 ps
    ECO legalised 88 new or resized cells with 1 site of padding, every other cell locked
    ECO nets rerouted 175
    ECO ROUTE round 1: routed
    ECO round 2 port reference registers {clk,active_dwell_last[2]$_SDFFE_PP0P_/CLK} ...
    ECO round 2 ss setup wns 60.9 ps tns 0.0 ps, hold wns 12.1 ps tns 0.0 ps
    ECO round 2 ff setup wns 252.7 ps tns 0.0 ps, hold wns 1.3 ps tns 0.0 ps
    ECO ROUNDS result 5_3_eco_r1.odb after 1 repair rounds, met

The final stage read +1.5 ps of hold at FF, and sign-off read +1.47 ps. The
two now agree within 0.03 ps, where r24b's final stage read +1.2 ps against
sign-off's -0.05 ps.

Results
-------

=========================  ======================  ====================
figure                     r24b (SDC first)        r27 (SPEF first)
=========================  ======================  ====================
verdict                    SIGNOFF FAIL (slack)    SIGNOFF PASS
setup slack, SS            +55.3 ps                +60.7 ps
hold slack, FF             -0.05 ps                +1.47 ps
clock insertion, SS        283.5 to 335.6 ps       283.7 to 335.9 ps
bank clock pins, SS        287.2 to 317.2 ps       287.1 to 317.6 ps
ECO cells and nets         85 and 169              88 and 175
power on the workload      73.02 mW                73.02 mW
own checks                 21 of 21 passed         21 of 21 passed
=========================  ======================  ====================

``make signoff`` ended with status 0 (``signoff: 0 failed``). Excerpts:
``runs/excerpts/signoff_r27.txt`` and ``runs/excerpts/fingerprints_r27.txt``.
The clock tree check read 283.7 to 335.9 ps with 52.2 ps of skew at SS, and
the hand-off check read the same slacks from the hand-off files (func FF
hold 1.472 ps).

Not checked
-----------

- The ECO took one repair round, so the second and third repair rounds and
  the last timing-only round have not run on a real database yet.
- This is the flow of release 1.0.1 with the two changes above. The release
  run of the next release repeats it from a clean checkout.
