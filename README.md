# Tadley-PFS

Tadley-PFS is a pilot-aided timing and frame synchronizer with a lane
realignment buffer, hardened as one arrayable ASAP7 block, `tadley_pfs`, at
1.0 GHz. Each copy takes 32 lanes of resampled samples, finds the pilot grid and
the 2,048-symbol block timing with 32 complex correlators, steers the resampler
with a 16-bit phase correction and whole-sample slips, and realigns its lanes
through eight 128 x 64 SRAM banks so that every output word starts on a pilot.
Four copies abut in a column and add their correlation energies over a cascade.

**Release 1.0.1 is built from commit `28210e5`.** Its release run, r26, was
`make signoff` and then `make handoff` in a clean clone of that commit, with
an empty HOME and an empty build folder (237 minutes on 6 threads, 12 for
routing and 8 for `signoff`). It built every stage to the GDS and the
hand-off package in one piece, `signoff` gave `SIGNOFF PASS` (28 checks
passed, the goals included), all 21 own checks passed, each bad-input test
included, and `make signoff` and `make handoff` both ended with status 0
(`runs/r26_release_1_0_1.rst`). Every figure in the table below comes from
r26 unless the table names another run or test. Later commits change only
the records, this README, the review, the layout picture and
`signoff/pending`, and add a timing probe that no make target runs
(`scripts/probe_reference_order.tcl`).

**What 1.0.1 changes.** Release 1.0 (commit `f2dc7d4`, run r19) did not
rebuild on a second machine of the same kind (run r20,
`runs/r20_second_host.rst`): it matched r19 through the tree stage, got
another routed database from the detailed router, and its ECO stage stopped
in its detailed route with DRT-1231 on two scan flip-flops' D pins. Release
1.0.1 changes the flow's robustness only; the design, RTL, constraints and
limits stay as released. The ECO and clock stages legalise their new and
resized cells alone with one site of padding, check pin access of the
changed cells and their neighbours before routing, and recover DRT-1231 in
at most three logged rounds (`make check-eco-recovery`, `make
check-pin-access-negative`); the ECO's electrical repair keeps a 5% slew
and capacitance margin and runs again after the hold repair (commit
`016aeba`, after r24 failed `signoff` on slew, `runs/r24_release_slew.rst`);
and every stage prints a fingerprint line with the host's processor (`make
fingerprints`). This machine routes as r20's host did, so r26's routed
database is the one on which release 1.0 stopped: the ECO routed it in its
first round (74 new or resized cells, 147 nets, no pin without an access
point). Beside r19: setup +60.9 against +60.3 ps, hold +0.3 against +0.5 ps,
insertion 283.0 to 336.0 against 284.2 to 335.7 ps; each move is that of
another routed database and its ECO, and stays within 2 ps. r25, the same
flow at `016aeba`, gave these figures first (`runs/r25_release_1_0_1.rst`).

**A second routing solution** (`make second-route`: the detailed route
again from the release run's global route, with a seed that shuffles the
router's net order) gave a third routed database (373,414.6 um and 551,489
vias, against r26's 373,456.4 um and 551,862 vias and r19's 373,480.5 um and
551,457 vias). Carried through the ECO, clock, fill and final stages of the
release commit, it failed `signoff` on hold alone: 0.05 ps short at FF on
one cascade input (`casc_dec_in_phase[1]`, 1 of 17,515 endpoints, `func` and
`shift`); the 27 other checks and all 21 own checks passed (setup +55.3
ps, clock 283.5 to 335.6 ps). The ECO and final stages read the SDC before the SPEF, so
the ports' reference register is chosen without wires: timed that way the
failing path reads +2.47 ps, and +0.01 ps with the SPEF first (on r26's
database +3.04 and +0.42 ps; `scripts/probe_reference_order.tcl`), so the
ECO's 2 ps hold margin is spent on port paths, and the ECO does not repair
again after its route. The miss stands in
`signoff/pending` (`own:second_route_hold`, `runs/r21_second_route.rst`).
So the flow of 1.0.1 closes on r20's routed database (r25, r26) and release
1.0's on r19's, but not yet on this third one. The fix (the SPEF ahead of
the SDC in those stages, F11 in `doc/design_review.rst`) is not made in
1.0.1, whose flow stays as r26 ran it.

<img src="doc/images/layout.png" width="250" alt="routed tadley_pfs">

The picture shows the routed block (100.980 x 201.960 um die, exactly 2:1),
drawn by `make layout-picture` from the final GDS of the release run r26
(commit `28210e5`), metal only: M2
blue, M3 green, M4 orange, M5 red, M6 purple and M7 teal. The bank block in the
middle is crossed by the M6 read and write nets and the M5 and M6 supply
straps.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), chip integration and the hand-off
package are in [doc/integration.rst](doc/integration.rst), and the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst).
Runs are recorded in [runs/](runs/) (`runs/runs.csv`, one record a run, and
short report excerpts in `runs/excerpts/`).

| target | required | measured | run |
|---|---|---|---|
| sign-off verdict, `func` and `shift`, SS, TT and FF, extracted | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed, goals included | r26 |
| `make signoff` in one piece from a clean clone | every stage, `signoff` and every own check pass | ran in one piece in 237 minutes; `signoff: 0 failed`, all 21 own checks passed, each bad-input test included; `make signoff` and `make handoff` status 0 | r26 |
| die outline | exactly 2:1 | 100.980 x 201.960 um, 2.0000:1 | r26, `make check-floorplan` |
| die area (goal) | at most 20,500 um2 | 20,393.9 um2 | r26, sign-off `goals` |
| setup slack, every mode and corner | at least 0 | +60.9 ps (`func` at SS, `smp_in_valid` into the dwell counter; r19: +60.3 ps) | r26 |
| hold slack, every mode and corner | at least 0 | +0.3 ps at FF (r19: +0.5 ps); `make worst-paths` reads +0.4 ps in `func` on a one-cell link into the elastic buffer and on `casc_dec_in_phase[1]` into the cascade | r26 |
| core clock insertion and skew at SS, extracted | 280 to 350 ps, 80 ps | 283.0 to 336.0 ps, 53.0 ps, within 1.4 ps of the tree stage's prediction (283.5 to 337.4 ps; r19: 284.2 to 335.7 ps, 51.6 ps) | r26, `make check-clock-tree` |
| bank clock pins at SS | early in the window, about 285 ps | 287.4 to 317.5 ps (mean 301.0 ps, leaf registers 306.6 ps), ahead of their launching registers (pending) | r26 |
| clock estimate against extraction | recorded by level | tree stage estimate 6.9 to 9.4 ps early on average at every level, taken into the window step | r26, `make clock-estimate` |
| clock ECO on the routed database | none, or a guard that changes nothing | guard only; it changed nothing (it warned: low end 3.0 ps inside the window, under its own 5 ps margin) | r26 |
| throughput (`bench_words_per_cycle`) | 1.0 word per cycle | 1.000 | r26 |
| lock from reset, clean pilots (`bench_lock_cycles`) | at most 20,000 cycles | 4,155 | r26 |
| column of four locks, relocks after one reset | within 20,000 cycles | 4,473 and 4,453 | `tests/column` |
| data latency | at most 10 + D cycles | D + 6 (D + 7 behind an extra word) | bench assertion |
| cascade latency per copy | exactly 2 cycles each way | 2 | bench assertion |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r26 |
| RTL line and branch coverage | 90% | 98.4%, 97.1% | r26, and in CI |
| utilization at start | 48% | 47.97% | r26, `make check-floorplan` and `make check-vt` |
| SLVT share | at most 35% of cells | 12.1% (placed) | r26, `make check-vt` |
| cells | about 50,000 planned, corrected to 44,000 | 44,100 logic cells, 53,189 placed | r26 |
| scan chains, final netlist | 16 (15 on `clk`, 1 on `pclk`) | 16 chains, 241 to 546 long; shift simulation passes | r26, `make check-scan-shift` |
| `scan_en` and `test_mode` trees | planned, depth and delay recorded | 6 levels, 322 buffers, 475 to 588 ps (estimate); 3 levels, 5 buffers | r26 |
| global route overflow | 0 | 0 on every layer | r26 |
| router violations, DRC deck | 0 | 0 after detailed route and after the ECO route; sign-off `routing` and `drc` pass | r26 |
| static IR drop | 2% per rail | 1.26% (8.8 mV) | r26 |
| power on the workload | reported | 73.0 mW (banks 44.3, clock 7.3) | r26 |
| Liberty views against extracted timing | within 5 ps at both ends of every port arc | worst 0.54 ps over 5,276 arcs (late and early pair) at each of SS, TT and FF; 0 over 5 ps | r26, `make check-liberty` |
| hand-off package | GDS, LEF, views, netlist, SPEF, SDC, checked | written and checked in plain OpenSTA (`func` and `shift`); one nominal SPEF for all corners (pending) | r26, `make handoff` |
| LEF against GDS | SIZE and every pin on drawn metal | SIZE 100.98 x 201.96 um equals the GDS boundary; 1,344 pin shapes of 1,328 pins lie on drawn metal of their own net | r26, `make check-lef-gds` |
| abutment of two copies | every cascade pin joined, no new DRC marker | 80 of 80 joined in drawn metal, nothing else at the edge; no new DRC marker in a 6 um band each side of the edge (5,147 markers in the band of one copy and the same 5,147 in the pair) | r26, `make check-abutment` |

The count at `HYPOTHESES` = 32, the largest legal value, is about 12% short of
the 50,000-cell estimate, so the planned size in the plan was corrected to about
44,000 cells rather than padded.

## Closed and open

Closed:

- `SIGNOFF PASS` on a clean-checkout `make signoff` of commit `28210e5`
  (run r26), with all 21 own checks passing and `make signoff` and `make
  handoff` both ending with status 0: release 1.0.1. Release 1.0 (commit
  `f2dc7d4`, run r19, `runs/r19_make_signoff.rst`) passed the same way on
  its own routed database;
- the rebuild on a second machine (r20): the ECO's legalisation of its own
  cells, its pin access check and its DRT-1231 recovery, and its electrical
  margin (F8 to F10 in `doc/design_review.rst`), shown on the routed database
  on which release 1.0 stopped (r24 to r26); stage fingerprints with the
  host's processor in every stage log and record;
- the specification, interface, integration notes and review table (R1 to
  R14, S1 to S6 and F1 to F11, each with its test or run, F11 open), and the RTL freeze
  with its outline;
- the reference model, the RTL, its testbench (11 runs), the column test,
  coverage and mutants;
- the outline at exactly 2:1 within the die-area goal, with the floorplan check
  holding the die's aspect, grid and area and failing on a 1.96:1 die;
- the physical flow to a routed, filled GDS in scripted stages, in one piece
  from a clean clone: per-load ties, planned `scan_en` and `test_mode` trees,
  16 scan chains stitched by location, a clock tree on two trunks with the bank
  clock pins on the register tree, global route with no overflow, detailed
  route with no marker, a hold ECO on the routed database, and the clock guard,
  which changed nothing;
- the clock insertion window: the routed, extracted tree at 283.0 to 336.0
  ps with 53.0 ps of skew in r26 (284.2 to 335.7 ps, 51.6 ps in r18 and
  r19), without a rescue buffer, where the tree stage predicted it (283.5 to
  337.4 ps), after five changes to the tree stage
  (`runs/r16_tree_calibration.rst` to `runs/r18_make_signoff.rst`); the margin
  is 3.0 ps at the low end and 14.0 ps at the high end in r26 (4.2 and 14.3
  ps in r19);
- the slew misses of r17 and r24: with the take-back of the scan input
  buffers' swap and the ECO's 5% electrical margin, r26 has no pin over the
  slew limit;
- the hand-off package (`make handoff`): GDS with bank abstracts, LEF, early
  and late Liberty views at SS, TT and FF, netlist, SPEF and standalone SDCs,
  with the LEF-against-GDS check, the abutment check on the hand-off GDS and
  the plain OpenSTA check of the package;
- worst-path excerpts (`runs/excerpts/worst_paths_r26.txt`, and
  `worst_paths_r19.txt` for release 1.0): setup is limited by the
  `smp_in_valid` input budget (450 ps) into the input stage's dwell and word
  counters, which the port reaches before any register, and by a correlator
  accumulator's clear and carry chain and a read of the correlator bank's
  index; hold at FF by one-cell links from the correlator bank's word into
  the elastic buffer's previous word and by the cascade inputs, which have no
  hold budget against a capture clock about 30 ps after the port's reference
  (`runs/r26_release_1_0_1.rst`).

Open (each in `signoff/pending` with its figure):

- the bank clock pins at 287.4 to 317.5 ps (r26) rather than about 285 ps;
- one nominal SPEF for SS, TT and FF: the kit's extraction has one RC model
  and no corner factors;
- the second routing solution misses hold by 0.05 ps at FF on one cascade
  input (above and `runs/r21_second_route.rst`); the fix to try is to read
  the SPEF ahead of the SDC in the ECO and final stages.

Seen and left alone:

- The abutment check runs the DRC deck on a 6 um band each side of the shared
  edge rather than the whole pair (the deck's largest interaction distance is
  in `doc/integration.rst`). The DRC deck in `signoff` reads the banks as
  their LEF pins, and bank power is what their Liberty states.
- The Liberty views carry input pin capacitance at its maximum only; the
  hand-off SDCs take one reference register per clock, within 0.2 ps of the
  mean arrival at every corner.
- The tree stage measures its targets as pin means and the window as the check
  does; the two differ by about 5 ps at each end at nominal delays.
- Hold repair at the tree stage adds 2,906 buffers.
- `smp_in_valid` reaches the word counter before any register; the model keeps
  words already issued at a sweep start or unlock, where the RTL drops them.
- The `test_mode` tree reaches 133.0 ps of slew on its estimate against the
  128 ps that the tree builder aims at.
- The clock guard prints a warning in r26 because its own margin is 5 ps and
  the window is met with 3.0 ps at the low end (4.2 ps in r19); it changes
  nothing.
- `signoff`'s size check notes 44,100 cells against the lock's `cells` of
  100,000, which it reads as its planned size (ceiling 150,000); the plan's
  corrected estimate is 44,000.
- r26 took 237 minutes, r19 184 and r18 246 on the same thread count; the
  differences were not traced beyond the ECO's route (below).
- The detailed router's result depends on the host, not on the processor
  name it gives: r24, r25 and r26 ran on a machine named as r19's and routed
  as r20's did (runs/r24_release_slew.rst).
- The ECO's detailed route of about 150 nets runs the router's passes over
  the whole block and takes about as long as the full route (55 minutes in
  r24; the whole ECO stage 65 minutes in r26); not traced.
- The ECO prints its figures after its route and does not repair again on
  them; a miss left there is failed by `signoff`, as on the second routing
  solution. Its 5% electrical margin is what covers the change that its new
  wires make; its hold margin of 2 ps is taken on its own timing, which
  reads clk port paths about 2.5 ps optimistic (above).

Own checks, each seen to fail once on a deliberately bad input: floorplan
(orientation and die aspect), placed design, Vt share and start utilization,
four-state reset states (Icarus), scan shift through all 16 chains, clock
insertion and skew, Liberty views against extracted timing at both ends, the
hand-off package in plain OpenSTA, LEF against GDS, the abutment check, the
clock estimate comparison, the ECO's DRT-1231 recovery (a stand-in router
that fails once and three times) and its pin access check (a changed
flip-flop whose D pin has no access point).

The block has one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD and OpenSTA with
OpenROAD-flow-scripts and the ASAP7 platform, KLayout with its Python module,
and Python 3 with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: model self-tests, `signoff run --only lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches included), the four-state reset check, the column test, the flow through detailed placement, the floorplan, placed and Vt checks, `signoff run --early` on the placed database, and each check on a deliberately bad input |
| `make signoff` | every stage from a clean checkout to the GDS and the hand-off package, the worst-path excerpts and the clock estimate comparison, then the full `signoff` run beside every project check with its bad-input test; runs outside CI |
| `make handoff` | GDS with bank abstracts, LEF, the early and late Liberty views at SS, TT and FF, netlist, SPEF and the standalone SDCs in `build/flow/handoff/`, checked in plain OpenSTA |
| `make synth`, `make floorplan`, `make place`, `make timing` | the flow stages through placement, each saving a database in `build/flow/` |
| `make scan-stitch`, `make cts`, `make grt`, `make drt`, `make eco`, `make clock-eco`, `make fill`, `make final`, `make gds` | the stages after placement, each saving a database in `build/flow/` |
| `make check-floorplan`, `make check-placed`, `make check-vt` | die aspect, grid and area, floorplan and scan targets, macros, placement and supplies, Vt share and start utilization |
| `make check-reset-x`, `make check-scan-shift`, `make check-clock-tree` | four-state reset states, scan shift through every chain, clock insertion and skew |
| `make views`, `make check-liberty` | the early and late Liberty views and their comparison with extracted timing at both ends of every port arc |
| `make check-lef-gds`, `make check-abutment` | LEF size and pins against the hand-off GDS; two copies stacked north to south: cascade pins joined in drawn metal, nothing else at the edge, DRC deck on the shared edge |
| `make worst-paths`, `make clock-estimate` | the five worst setup paths at SS and hold paths at FF; the tree stage's clock estimate against the final extraction, level by level |
| `make check-eco-recovery`, `make check-pin-access-negative` | the ECO's DRT-1231 recovery with a stand-in router that fails once (it must route again) and three times (it must stop); the ECO's pin access check on a changed flip-flop whose D pin has no access point (it must fail on that pin) and on the same after one move (it must pass) |
| `make fingerprints` | every stage's fingerprint line (instances, cell area, HPWL, wire, vias, router markers, WNS and TNS where the stage times) with the host's processor, into `build/flow/reports/fingerprints.txt`; `make signoff` runs it |
| `make second-route` | a second routing solution: the detailed route again from this build's global route with a seed that shuffles the router's net order (`ALT_DRT_SEED`, 1, with 0.1 swaps per net), in `build/flow_seed1/`, carried through the ECO, clock, fill and final stages to `signoff` and every own check |
| `make picture`, `make layout-picture` | the placement and routed layout pictures |
| `python3 model/gen_vectors.py --out tests/cases` | rebuilds the committed test vectors |
| `bash tests/column/run_column.sh` | the column test alone |

`build/` holds every result and is rebuilt from the committed files.
