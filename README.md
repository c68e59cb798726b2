# Tadley-PFS

Tadley-PFS is a pilot-aided timing and frame synchronizer with a lane
realignment buffer, hardened as one arrayable ASAP7 block, `tadley_pfs`, at
1.0 GHz. Each copy takes 32 lanes of resampled samples, finds the pilot grid and
the 2,048-symbol block timing with 32 complex correlators, steers the resampler
with a 16-bit phase correction and whole-sample slips, and realigns its lanes
through eight 128 x 64 SRAM banks so that every output word starts on a pilot.
Four copies abut in a column and add their correlation energies over a cascade.

**Release 1.1 is built from commit `a02ddc0`** (run r30, a clean-checkout
`make signoff` and `make handoff`: `SIGNOFF PASS` with the goals of 1.1,
all 21 own checks passed, both targets status 0,
`runs/r30_release_1_1.rst`). Every figure in the table comes from r30
unless the table names another run.

**Release 1.1 has three defects, which revision 2 mends.** A head resync
sweep start one cycle before a loop or sweep-end decision does not drop that
decision; a copy just out of its core reset tracks on a head decision that
comes before its resync sweep start and sends stale words; a short APB reset
alone can load the default configuration into the core and fire RESTART and
CLEAR (doc/design_review.rst, M1 to M3). Use revision 2.

**Revision 2 is signed off on a rebuilt 1.1, and is not released yet.** It
adds the sticky flag LOCK_LOST (`STATUS` bit 10), reads ID `0x50465302` and
mends the three defects, as an ECO on 1.1's final database (doc/plan.rst,
Revision 2). Run r35 rebuilt 1.1 (every stage fingerprint equal to r30's),
ran revision 2's ECO at commit `e4a562a` and its sign-off at `c74c4f7`:
`SIGNOFF PASS tadley_pfs_rev2` with every own check passing
(`runs/r35_rev2_mends.rst`). A release run of 1.2 from a clean checkout of the
final commit has not been made, so 1.1 is the released design.

<img src="doc/images/layout.png" width="250" alt="routed tadley_pfs">

The picture shows the routed block (100.980 x 201.960 um die, exactly 2:1),
drawn by `make layout-picture` from the final GDS of the release run r30
(commit `a02ddc0`), metal only: M2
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
| sign-off verdict, `func` and `shift`, SS, TT and FF, extracted | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed, goals 5 of 5 | r30 |
| `make signoff` in one piece from a clean clone | every stage, `signoff` and every own check pass | ran in one piece; `signoff: 0 failed`, all 21 own checks passed, each bad-input test included; `make signoff` and `make handoff` status 0 | r30 |
| power on the workload (goal of 1.1) | at most 70.0 mW | 52.40 mW (banks 23.92, clock tree 6.88); release 1.0.1: 73.01 mW (banks 44.29) | r30; r26 |
| die outline | exactly 2:1 | 100.980 x 201.960 um, 2.0000:1 | r30, `make check-floorplan` |
| die area (goal) | at most 20,500 um2 | 20,394 um2 | r30, sign-off `goals` |
| setup slack, every mode and corner | at least 0; at least +20 ps from 1.1 (goal) | +33.9 ps (`func` at SS, `smp_in_valid` into the word counter; r26: +60.9 ps) | r30 |
| hold slack, every mode and corner | at least 0 | +2.2 ps at FF (a scan link into a correlator accumulator; r26: +0.3 ps) | r30 |
| core clock insertion and skew at SS, extracted | 280 to 350 ps, 80 ps | 287.2 to 346.5 ps, 59.3 ps (r26: 283.0 to 336.0 ps, 53.0 ps) | r30, `make check-clock-tree` |
| bank clock pins at SS | early in the window, about 285 ps | 291.6 to 332.5 ps behind their bank clock gates (mean 312.2 ps, leaf registers 313.1 ps) (pending) | r30 |
| clock estimate against extraction | recorded by level | tree stage estimate 3.5 to 5.2 ps early on average at every level | r30, `make clock-estimate` |
| clock ECO on the routed database | none, or a guard that changes nothing | guard only; it changed nothing (it warned: high end 3.5 ps inside the window, under its own 5 ps margin) | r30 |
| throughput (`bench_words_per_cycle`) | 1.0 word per cycle | 1.000 | r30 |
| lock from reset, clean pilots (`bench_lock_cycles`) | at most 20,000 cycles | 4,155 | r30 |
| column of four locks, relocks after one reset | within 20,000 cycles | 4,473 and 4,453 | `tests/column` |
| data latency | at most 10 + D cycles | D + 6 (D + 7 behind an extra word) | bench assertion |
| cascade latency per copy | exactly 2 cycles each way | 2 | bench assertion |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r30 |
| RTL line and branch coverage | 90% | 98.4%, 97.1% | r30, and in CI |
| utilization at start | 48% | 47.63% in the frozen outline | r30, `make check-floorplan` and `make check-vt` |
| SLVT share | at most 35% of cells | 12.6% (placed) | r30, `make check-vt` |
| cells | about 50,000 planned, corrected to 44,000 | 43,642 cells in sign-off's count (r26: 44,100), 54,689 instances in the routed database before fill | r30 |
| scan chains, final netlist | 16 (15 on `clk`, 1 on `pclk`), ordered by clock branch from 1.1 | 16 chains, 241 to 546 long; shift simulation passes | r30, `make check-scan-shift` |
| `scan_en` and `test_mode` trees | planned, depth and delay recorded | 5 levels, 323 buffers, 422 to 524 ps (estimate); 3 levels, 5 buffers | r30 |
| hold buffers | recorded | 1,793 at the tree stage and 351 at the global route (r26: 2,906 and 625); 14 in the ECO | r30 |
| global route overflow | 0 | 0 on every layer | r30 |
| router violations, DRC deck | 0 | 0 after detailed route and after the ECO route; sign-off `routing` and `drc` pass | r30 |
| static IR drop, whole workload | 2% per rail | 0.69% (4.8 mV; r26: 1.26%) | r30 |
| static IR drop at the SRAM power of the limit (locked traffic, 5.54 to 5.60 mW a bank) | 2% per rail | 1.26% (8.85 mV), 75.32 mW in the window | r32, `make signoff-locked` |
| Liberty views against extracted timing | within 5 ps at both ends of every port arc | worst 0.40 ps over 5,276 arcs (late and early pair) at each of SS, TT and FF; 0 over 5 ps | r30, `make check-liberty` |
| hand-off package | GDS, LEF, views, netlist, SPEF, SDC, checked | written and checked in plain OpenSTA (`func` and `shift`); one nominal SPEF for all corners (pending) | r30, `make handoff` |
| LEF against GDS | SIZE and every pin on drawn metal | SIZE 100.98 x 201.96 um equals the GDS boundary; 1,344 pin shapes of 1,328 pins lie on drawn metal of their own net | r30, `make check-lef-gds` |
| abutment of two copies | every cascade pin joined, no new DRC marker | 80 of 80 joined in drawn metal, nothing else at the edge; no new DRC marker in a 6 um band each side of the edge (5,092 markers in the band of one copy and the same 5,092 in the pair) | r30, `make check-abutment` |

The count at `HYPOTHESES` = 32, the largest legal value, is about 12% short of
the 50,000-cell estimate, so the planned size in the plan was corrected to about
44,000 cells rather than padded.

## Revision 2

Revision 2 adds LOCK_LOST (`STATUS` bit 10, sticky until `CLEAR`), reads
ID `0x50465302` and mends 1.1's three defects:

- the head takes no loop or sweep-end decision in a cycle in which it issues
  one (run `head` of the revision-2 bench fails 8 checks without the mend);
- a copy takes no lock, phase update or slip until it has applied a sweep
  start or unlock after its core reset (run `resets` fails 22 checks without
  it);
- an APB reset clears the configuration toggles one `pclk` cycle after
  `apb_alive` falls (`make test-rev2-crossing`: 1.1 fails 36 of 160 cases with
  the `apb_alive` synchronizer a `clk` cycle late, revision 2 passes all).

The committed sources stay those of 1.1, and `make` applies the patches in
`eco/rev2` (RTL, model, bench and design.json, reset bench) to a copy in
`build/rev2/src`. The ECO stage `flow/rev2_eco.tcl` adds 93 cells on 1.1's
final database, found and wired by register and port names, and holds every
other net's wiring through the route. Its own sign-off configuration is
`signoff/tadley_pfs_rev2.toml`, with the locked limits, 1.1's goals, the
ECO's goals (restated for the mends: at most 100 cells added and 400 nets
rerouted) and a `[frozen]` table against 1.1's final database. The figures
come from run r35 in a clone whose 1.1 build was rebuilt by `make` (stage
fingerprints equal to r30's), not from a release run.

| target | required | measured | run |
|---|---|---|---|
| sign-off verdict of revision 2 | `SIGNOFF PASS` | `SIGNOFF PASS tadley_pfs_rev2: 28 passed` (lock not applicable in the clone) | r35 |
| own checks on revision 2 | scan shift, four-state reset, clock tree, Liberty, LEF against GDS, abutment | all passed (scan shift: 16 chains, 8,431 flip-flops, 242 to 548 long; four-state reset with the revision-2 reset bench; clock tree; Liberty; LEF against GDS; abutment) | r35 |
| `[frozen]` against 1.1's final database | ports, pins, pin order, outline, placement and clock tree kept, the 3 new flip-flops excepted | passed, 7 of 7 items | r35 |
| cells added (goal) | at most 100 | 93 (24 for LOCK_LOST and the reads, 6 for the head's takes, 6 for the toggles, 57 for the first-start rule) | r35 |
| cells moved (goal) | 0 | 0; none removed or resized | r35 |
| nets rerouted (goal) | at most 400 (199 touched) | 357; 1.1's LOCK_LOST change alone missed its goal of 100 three times (r32 25,735; r33 202; r34 101 with 14 shorts) | r35; r32 to r34 |
| setup slack at SS (goal) | at least +20 ps | +29.1 ps (`smp_in_valid` into `lock_armed`, through the first-start gate) | r35 |
| hold slack at FF | at least 0 | +1.2 ps | r35 |
| power on the workload (goal) | at most 70.0 mW | 52.41 mW | r35 |
| power in locked traffic (4,500 to 9,200 ns) | recorded | 75.33 mW | r35 |
| static IR drop, whole workload | 2% per rail | 0.69% (4.8 mV) | r35 |
| static IR drop at the SRAM power of the limit (locked traffic, every bank over 4 mW) | 2% per rail | 1.26% (8.85 mV); each bank 5.54 to 5.60 mW in r32 | r35 |
| clock insertion and skew at SS, extracted | 280 to 350 ps, 80 ps | 287.2 to 347.1 ps, 59.9 ps; bank pins 291.1 to 331.9 ps | r35 |
| hand-off LEF | equal to 1.1's | equal (`cmp`) | r35 |
| bench on the patched copy | at most 12 runs, LOCK_LOST and the mends tested | 12 runs pass; coverage and mutants pass (mutants 30 of 30 and 20 of 20) | r35, CI |
| crossing bench | 1.1 fails, revision 2 passes | 36 of 160 cases fail on 1.1; 160 of 160 pass on revision 2 | CI |
| equivalence | the ECO netlist against the resynthesised revision-2 RTL, and against the patched RTL | `equiv` and `rtl` pass | r35 |

For 1.1 itself, the IR drop at the SRAM power of the limit is 1.26% (8.85 mV)
over the same locked traffic, in which 1.1 draws 75.32 mW and each bank 5.54
to 5.60 mW (r32, `runs/r32_rev2_eco.rst`). The 0.69% of the table above rests
on the whole workload, in which the gated banks average about 3.0 mW.

## Releases

- **1.0** (`f2dc7d4`, run r19): the first signed-off build.
- **1.0.1** (`28210e5`, run r26): the ECO legalises only its own cells with
  padding, checks pin access before routing, recovers DRT-1231 in at most
  three rounds and keeps a 5% electrical margin, so that the flow also closes
  on the routed database of a second host (r20, r24 to r26).
- **1.2** (revision 2): not released. It is signed off on a rebuilt 1.1 in
  r35 (`c74c4f7`); the release run from a clean checkout has not been made.
- **1.1** (`a02ddc0`, run r30): 52.40 mW on the workload against 73.01 mW.
  Each bank's read and write clocks are gated by their enables, since the
  bank clock pins drew 43.0 of 1.0.1's 73.0 mW
  (`runs/excerpts/power_groups_r26.txt`, `power_groups_r30.txt`); the scan
  chains follow the clock tree's branches (hold buffers 3,531 to 2,158); the
  floorplan keeps the frozen outline. Every stage that reads the SDC on a
  routed database reads its SPEF first, and the ECO repairs in rounds on its
  own extraction (F11, r27). The first release run (r29) stopped in the ECO
  on `RSZ-0074`, which the ECO now handles (F19). The sign-off configuration
  holds the goals of 1.1: at most 70.0 mW and at least +20 ps of setup slack.

## Closed and open

Closed:

- `SIGNOFF PASS` on clean-checkout release runs of 1.0 (r19), 1.0.1 (r26)
  and 1.1 (r30), with every own check passing; 1.1 meets its power and setup
  goals.
- The second routing solution (seed 1) of 1.0.1's flow with the ECO in
  rounds: `SIGNOFF PASS`, hold +1.47 ps at FF (r27).
- The second routing solution (seed 1) of 1.1: `SIGNOFF PASS`, setup
  +36.2 ps, hold +0.7 ps at FF, 52.40 mW, all 21 own checks (r31,
  `runs/r31_second_route_1_1.rst`).
- The clock insertion window (r28's trial tree started 1.0 ps under it; r30
  reads 287.2 to 346.5 ps), the hand-off package, the abutment check and the
  worst-path excerpts (`runs/excerpts/worst_paths_r30.txt`).
- A clean-checkout rebuild of 1.1 (r32): every stage's fingerprint equals
  r30's, `SIGNOFF PASS` with r30's figures, all own checks passed.
- 1.1's IR drop at the SRAM power of the limit: 1.26% over locked traffic
  (r32).
- Revision 2's sources, patches, bench (12 runs), model, review, ECO stage,
  sign-off configuration and make targets, with the mends of 1.1's three
  defects: `SIGNOFF PASS tadley_pfs_rev2` and every own check on a rebuilt
  1.1 (r35).
- Revision 2's goals of the ECO as restated for the mends: 93 cells added,
  0 moved, 357 nets rerouted (r35).
- The review table, R1 to R14, S1 to S6, F1 to F20, R2-1 to R2-4 and the
  mended defects M1 to M3, each with its test or run
  (`doc/design_review.rst`).

Open (each sign-off item in `signoff/pending` with its figure):

- Release 1.2: the clean-checkout `make signoff` and `make handoff` of the
  final commit, which builds 1.1 and revision 2 and signs off both, has not
  run.
- Release 1.1 keeps its three defects (M1 to M3); only revision 2 mends them.
- The ECO route still changes nets that it holds: 357 rerouted for 199
  touched (r35). The goal of 100 for the LOCK_LOST change alone was missed
  three times (r32 to r34); the restated goal of 400 is met.
- The bank clock pins sit at 291.6 to 332.5 ps (r30) rather than about 285 ps.
- One nominal SPEF serves SS, TT and FF, since the kit has one RC model.

Seen and left alone:

- The abutment check runs the DRC deck on a 6 um band each side of the edge.
- The Liberty views carry input pin capacitance at its maximum only.
- Hold buffers: 2,158 in r30 (0.71 mW); in r26, 1,101 of 2,906 served input
  ports with a minimum input delay of 0 ps (`runs/excerpts/hold_paths_r26.txt`);
  changing that delay is an interface change, not made.
- The tree stage's late launch into the banks finds none of its registers by
  name (F15), and made to work it puts the tree outside the window.
- `smp_in_valid` reaches the word counter before any register; it limits
  setup at SS.
- The `scan_en` tree reaches 137.3 ps of slew on its estimate (aim 128 ps);
  sign-off's worst slew is 291.2 ps against 320 ps.
- The clock guard warns at a 3.5 ps high-end margin under its own 5 ps, and
  changes nothing.
- The ECO's repeated electrical repair stops with `RSZ-0074` on an untouched
  net on both routing solutions of 1.1; the stage goes on with no pin over
  its limit (F19). The cause inside OpenROAD was not found.
- `signoff`'s size check reads the lock's 100,000 cells as the planned size.
- The detailed router's result depends on the host, not its processor name.
- The ECO's route of a few dozen nets runs the router over the whole block
  (about 50 minutes): `global_route -end_incremental` deletes the wiring of
  every net (F20). Revision 2 holds the untouched nets' wiring; 1.1's frozen
  ECO stage is left as it is.
- While the core is in reset, `STATUS` can keep its last snapshot for longer
  than 200 ns, in both revisions; the first snapshot after an APB reset alone
  can predate a loss of lock, which then shows in the next one.
- The mutant draw with `--seed 2` leaves 11 of 20 control mutants caught in
  1.1 logic, under the bar; the default draw, which sign-off uses, catches 20
  of 20.
- The APB reset race (M3) is tested in a bench of its own, `tests/crossing`,
  not in the sign-off bench, since it needs a synchronizer a cycle late and
  that bench may not reach into the design. Revision 2's margin there is one
  `pclk` period (it fails with `apb_alive` 11 `clk` cycles late).
- M1 is tested through RESTART on a column of one at 32 hypotheses only; a
  resync from a tag mismatch or another copy's reset is not tested. The
  `head` run does not check `smp_out_valid` after the sweep start.
- Before its first start after a core reset, a copy still advances its epoch
  and loads a refused slip's count, pair and direction, which nothing reads
  until the start clears them. The reference model does not mirror them.
- Both SDC files say that `presetn` reaches only its reset synchronizer; it
  also reaches `u_sync_presetn`, under the port's max-delay. The SDC of 1.1 is
  frozen.
- Two makes started at once in one checkout race on the content stamps and
  can run a stage again (r35, the taps stage; its output was byte-equal).

Own checks, each seen to fail once on a deliberately bad input: floorplan,
placed design, Vt share, four-state reset, scan shift, clock insertion and
skew, Liberty views, the hand-off package, LEF against GDS, abutment, the
clock estimate, the ECO's DRT-1231 recovery and pin access check, the
revision-2 ECO's stop on a missing register, the crossing bench (on 1.1's
RTL), and (run
on r29's routed database, outside `make signoff`) the ECO's handling of
`RSZ-0074`. The block has one level, so flat timing across a hierarchy does
not apply.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD and OpenSTA with
OpenROAD-flow-scripts and the ASAP7 platform, KLayout with its Python module,
and Python 3 with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: model self-tests, `signoff run --only lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches included), revision 2's model tests, the crossing bench and `signoff run --only lock,design,bench` on its patched copy, the four-state reset check, the column test, the flow through detailed placement, the floorplan, placed and Vt checks, `signoff run --early` on the placed database, and each check on a deliberately bad input |
| `make signoff` | release 1.1 and revision 2 from a clean checkout: 1.1's stages to the GDS and hand-off package with the full `signoff` run beside every project check (`make signoff-base`), 1.1's IR drop in locked traffic (`make signoff-locked`), then revision 2's ECO, fill and final stages, hand-off, `signoff` run and own checks (`make signoff-rev2`); runs outside CI |
| `make handoff` | GDS with bank abstracts, LEF, the early and late Liberty views at SS, TT and FF, netlist, SPEF and the standalone SDCs in `build/flow/handoff/` (1.1) and `build/rev2/flow/handoff/` (revision 2), checked in plain OpenSTA, and revision 2's LEF compared with 1.1's |
| `make rev2-sources`, `make rev2-synth`, `make rev2-final`, `make test-rev2` | revision 2's patched copy of the sources, its resynthesis (for equivalence only), its ECO, ECO rounds, fill and final stages in `build/rev2/flow/`, and its model, lock, design and bench checks with the crossing bench |
| `make test-rev2-crossing` | the APB-reset crossing bench (`tests/crossing`) with `apb_alive` a `clk` cycle late: it must fail on 1.1's RTL and pass on revision 2's |
| `make check-rev2-eco-negative` | the revision-2 ECO on a database without one of its registers: it must stop before it writes anything |
| `make synth`, `make floorplan`, `make place`, `make timing` | the flow stages through placement, each saving a database in `build/flow/` |
| `make scan-stitch`, `make cts`, `make grt`, `make drt`, `make eco`, `make clock-eco`, `make fill`, `make final`, `make gds` | the stages after placement, each saving a database in `build/flow/` |
| `make check-floorplan`, `make check-placed`, `make check-vt` | die aspect, grid and area, floorplan and scan targets, macros, placement and supplies, Vt share and start utilization |
| `make check-reset-x`, `make check-scan-shift`, `make check-clock-tree` | four-state reset states, scan shift through every chain, clock insertion and skew |
| `make views`, `make check-liberty` | the early and late Liberty views and their comparison with extracted timing at both ends of every port arc |
| `make check-lef-gds`, `make check-abutment` | LEF size and pins against the hand-off GDS; two copies stacked north to south: cascade pins joined in drawn metal, nothing else at the edge, DRC deck on the shared edge |
| `make worst-paths`, `make clock-estimate` | the five worst setup paths at SS and hold paths at FF; the tree stage's clock estimate against the final extraction, level by level |
| `make check-eco-repeat-repair` | the ECO's handling of `RSZ-0074` in its repeated electrical repair, with a stand-in `repair_design`: it must go on under the SDC's limits, stop with `ECO FAIL` under a 1 ps slew limit, and pass any other error on (`ECO_TEST_DB`, a routed database) |
| `make check-eco-recovery`, `make check-pin-access-negative` | the ECO's DRT-1231 recovery with a stand-in router that fails once (it must route again) and three times (it must stop); the ECO's pin access check on a changed flip-flop whose D pin has no access point (it must fail on that pin) and on the same after one move (it must pass) |
| `make fingerprints` | every stage's fingerprint line (instances, cell area, HPWL, wire, vias, router markers, WNS and TNS where the stage times) with the host's processor, into `build/flow/reports/fingerprints.txt`; `make signoff` runs it |
| `make second-route` | a second routing solution: the detailed route again from this build's global route with a seed that shuffles the router's net order (`ALT_DRT_SEED`, 1, with 0.1 swaps per net), in `build/flow_seed1/`, carried through the ECO, clock, fill and final stages to `signoff` and every own check |
| `make picture`, `make layout-picture` | the placement and routed layout pictures |
| `python3 model/gen_vectors.py --out tests/cases` | rebuilds the committed test vectors |
| `bash tests/column/run_column.sh` | the column test alone |

`build/` holds every result and is rebuilt from the committed files.
