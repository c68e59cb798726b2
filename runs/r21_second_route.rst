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
It was carried to ``signoff`` later, from a second run of its detailed
route (next section).

Carried to sign-off (r24b, at the release commit)
-------------------------------------------------

The seeded route was run again in the same clone (at ``d003596``, whose
flow is that of the release commit ``28210e5``; ``nice -n 19 make
BUILD=build/flow_seed1 DRT_SEED=1 build/flow_seed1/5_2_route.odb``, 00:30 to
01:45 UTC, 12 threads, on the machine of r24 to r26, no other router
running). It gave the same database as its first run, fingerprint line for
fingerprint line (wire 373,414.6 um, 551,489 vias, 0 violations), with the
same markers at the end of each pass as the first run (11,888, 2,304, 1,753
and 128 in the ``Completing 100%`` lines of both logs). The clone was then moved to ``28210e5`` (records only) and ``make
BUILD=build/flow_seed1 DRT_SEED=1 signoff NUM_CORES=6`` ran from 05:08 UTC,
once the release run r26 had left its routing stages; no content stamp
changed, so the first stage that ran was the ECO.

ECO and clock stages::

    ECO before ss setup wns 58.2 ps tns 0.0 ps, hold wns 10.7 ps tns 0.0 ps
    ECO before ff setup wns 245.1 ps tns 0.0 ps, hold wns -3.5 ps tns -32.4 ps
    ECO legalised 85 new or resized cells with 1 site of padding, every other cell locked
    ECO PIN ACCESS round 1: 85 changed cells, 911 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    ECO nets rerouted 169
    ECO ROUTE round 1: routed
    ECO after ss setup wns 55.5 ps tns 0.0 ps, hold wns 11.0 ps tns 0.0 ps
    ECO after ff setup wns 243.1 ps tns 0.0 ps, hold wns 0.8 ps tns 0.0 ps
    FINGERPRINT eco instances 56535, cell area 9806.2 um2, HPWL 328675.2 um, wire 373619.8 um, vias 552659, router violations 0, setup ss wns 55.5 ps tns 0.0 ps, hold ff wns 0.8 ps tns 0.0 ps
    CLOCK ECO extracted insertion 283.5 to 335.6 ps
    CLOCK ECO scan input buffers swapped to RVT 16, kept at LVT for slew 0
    CLOCK ECO slew violators after the swap: 0
    CLOCK ECO WARNING predicted insertion 283.5 to 335.6 ps is not within 280 to 350 ps with 5 ps margin
    FINGERPRINT final instances 347669, cell area 18028.8 um2, HPWL 328675.2 um, wire 373619.8 um, vias 552659, router violations -, setup ss wns 55.5 ps tns 0.0 ps, hold ff wns 1.2 ps tns 0.0 ps

The ECO's route of 169 nets again ran the router's passes over the whole
block (11,986 markers at the end of its first pass) and took 62 minutes
(peak 22.0 GB), the ECO stage 73; the clock guard added nothing (low end
3.5 ps inside the window).

Its ``signoff`` failed on hold alone (``runs/excerpts/signoff_r24b.txt``,
``runs/excerpts/fingerprints_r24b.txt``)::

    FAIL  slack        40 of 42 items passed, 195 s
            fail hold/func/FF: -4.9e-05 ns (at least 0), casc_dec_in_phase[1] to u_cascade.arrival_phase[1]$_SDFF_PP0_/D; 1 of 17515 endpoints miss, by 4.9e-05 ns in all
            fail hold/shift/FF: -4.9e-05 ns (at least 0), casc_dec_in_phase[1] to u_cascade.arrival_phase[1]$_SDFF_PP0_/D; 1 of 17515 endpoints miss, by 4.9e-05 ns in all
    SIGNOFF FAIL tadley_pfs (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``electrical``, ``routing`` and ``drc`` included:
setup +55.3 ps, wire 373,620 um, 73.02 mW, IR drop 1.26%. The project's
clock tree check read 283.5 to 335.6 ps with 52.1 ps of skew at SS (bank
clock pins 287.2 to 317.2 ps), and its worst-path script read the failing
path at 0.0 ps: the cascade input through its input buffer and one
OA211x2 into the flip-flop, with no hold buffer, against a capture clock
31.1 ps after the port's reference register. The flow's own hold WNS at
FF was +0.8 ps after the ECO's route and +1.2 ps at the final stage. ``flow/eco.tcl`` and
``flow/final.tcl`` read the SDC before the SPEF, so ``at_mean_arrival``
chooses the ports' reference register from arrivals without wires, where
``scripts/worst_paths.tcl`` and ``signoff`` read the parasitics first.
``scripts/probe_reference_order.tcl`` (a probe run by hand at 07:35 UTC,
not a make target) shows it on the final databases, timing this endpoint
at FF with each order:

===============  ===============================================  =========  ==========
database         order and reference register                     reference  hold slack
===============  ===============================================  =========  ==========
second solution  SDC first, ``casc_sum_out_energy[11]``           172.15 ps  +2.47 ps
second solution  SPEF first, ``u_peak_timing.greater_energy[5]``  169.69 ps  +0.01 ps
r26 (release)    SDC first, ``casc_sum_out_energy[11]``           172.03 ps  +3.04 ps
r26 (release)    SPEF first, ``config_depth[6]``                  169.41 ps  +0.42 ps
===============  ===============================================  =========  ==========

The port delays count from the reference register's clock arrival, so
the ECO and final stages read every path from or to a clk port 2.46 ps
(second solution) and 2.62 ps (r26) optimistic for hold at FF, more than
the ECO's 2 ps hold margin;
``signoff`` reads -0.05 ps on the second solution and +0.32 ps (its worst
endpoint) on r26's. The ECO repairs hold with a 2 ps margin on its own
timing and does not repair again on its figures after the route, so nothing caught the miss
before ``signoff``. The miss stands in ``signoff/pending``
(``own:second_route_hold``). The fix to make next is to read the SPEF ahead
of the SDC in the ECO and final stages, and then to run the ECO's hold
repair on this database again; it was not made in this release, whose
flow stays as run in r26.

All 21 own checks passed on this database, each bad-input test included
(the same list as r26's, ``runs/r26_release_1_0_1.rst``); ``make signoff``
ended at 07:30 UTC with ``FAILED signoff run``, ``signoff: 1 failed`` and
status 2. Record row: ``r24b_second_route`` in ``runs/runs.csv``.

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
