r21 a second routing solution
=============================

The detailed route again from one global-route database, with a change that
leaves the design, the constraints and the flow's targets alone, carried
through the ECO, clock, fill and final stages to ``signoff`` and every own
check, so that closure is shown on more than one routed database.

Two neutral changes that gave the same route
--------------------------------------------

Both started from release 1.0's global-route database (r19's
``5_1_grt.odb``; the fingerprints of r22's global route matched it,
``runs/r22_release_interfered.rst``) in a build folder of their own, with the
detailed route of ``flow/drt.tcl`` on this machine ("Intel(R) Xeon(R)
Processor @ 2.00GHz"):

- 8 threads in place of 12 (``DRT_CORES=8``, 04:39 to 06:03 UTC, stopped in
  its fourth pass). Its marker counts after the first three passes were
  17,805, 2,614 and 1,917, the same as r19's 12-thread route
  (``build/flow/logs/drt.log`` of r19). The router repeats itself across
  thread counts here, so this gave no second solution.
- 12 threads with ``-or_seed 1`` (``DRT_SEED=1`` at commit ``2cf8e59``,
  06:03 to 06:27 UTC, stopped in its second pass). Its first pass ended with
  17,805 markers again: ``detailed_route`` takes ``-or_k`` swaps per net with
  the seed, and its default of 0 swaps leaves the seed without effect.

Neither was carried further. The second solution uses the seed with 0.1
swaps per net (``DRT_SEED_K``, commit ``b79d47e``, ``make second-route``).

The seeded route (r24b)
-----------------------

``make BUILD=build/flow_seed1 DRT_SEED=1 signoff`` ran in a clone of
``80de825`` of its own, from the stage databases of the release run r24
through its global route (copied with their dates and content stamps; the
first stage that ran was the detailed route), 20:59 to 22:18 UTC on r24's
machine, 12 threads, beside r24's sign-off. Its passes ended with 11,888,
2,253 and 1,756 markers (r24: 11,932, 2,638 and 1,914 by the router's second
count; r19: 11,770), and it finished with 0 violations::

    FINGERPRINT drt instances 56450, cell area 9799.5 um2, HPWL 328514.1 um, wire 373414.6 um, vias 551489, router violations 0, setup -, hold -

So the seed with 0.1 swaps per net gives a third routed database from one
global route, beside r19's (373,480.5 um, 551,457 vias) and r20's and r24's
(373,456.4 um, 551,862 vias). The run was then stopped, so that its ECO
route (22.8 GB) would not run beside the detailed route of the release run
r25 (21.3 GB) on 47 GB, and make deleted ``5_2_route.odb`` as it stopped.
Nothing after the detailed route ran on this solution: the second solution
carried to ``signoff`` is still open.

What the stages do when another solution crosses r19's margins
--------------------------------------------------------------

r19 met the clock window (280 to 350 ps of insertion delay) with 4.2 ps at
its low end, and hold at the FF corner with +0.5 ps. This is what the
scripts as committed do; r24's routed database (r20's) shows it for both
margins, below.

- Clock guard (``flow/clock_eco.tcl``): it reads the extracted insertion
  delays. If the lowest is below 280 ps and the highest plus one step stays
  below 350 ps, it adds up to three BUFx12 (about 21 ps each) at the root
  and routes them with the ECO route of ``flow/eco_route.tcl``, while the
  highest plus a step stays below 350 ps. It adds nothing to a tree whose
  low end is inside the window, however close to 280 ps. After that, if
  either end is within 5 ps of the window's edge or outside it, it prints a
  ``CLOCK ECO WARNING`` line and goes on; the window itself is judged by
  the clock tree check of ``signoff``, where a miss stands as a miss.
- ECO (``flow/eco.tcl``): it runs when the extracted setup or hold slack is
  below zero at either corner or a slew or capacitance limit is broken. It
  repairs hold with ``repair_timing -hold -hold_margin 2`` (2 ps) and prints
  its "after" figures, which are not fatal; a hold miss left after it is
  failed by ``signoff``, not by the stage. A positive hold slack under 2 ps
  (as r19's +0.5 ps at FF) does not start it. From ``016aeba`` its
  electrical repair keeps a 5% margin below the slew and capacitance limits
  and runs again after the hold repair, which then runs once more; it still
  does not repair a second time on its "after" figures.

Shown on r24's routed database
------------------------------

r24 (``runs/r24_release_slew.rst``) crossed both of r19's margins:

- Clock window: the extracted low end was 283.0 ps, 3.0 ps inside the
  window against r19's 4.2 ps. The guard added no buffer, printed its
  ``CLOCK ECO WARNING`` line and went on; ``signoff``'s ``clocks`` check
  passed (16 of 16 items).
- Hold at FF: the ECO read -3.9 ps before its repair, inserted 70 hold
  buffers to +2.0 ps on its estimates, and read +0.1 ps after its route
  (against r19's +0.5 ps). It printed the figure and did not repair again;
  ``signoff``'s hold slack was +0.1 ps (``hold_slack_ns=0.000144``), a pass.

Its sign-off failed on slew, which the ECO's repair had pushed over the
limit on two nets; the ECO's margin for that (commit ``016aeba``) is tested
by r25.
