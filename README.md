# Tadley-PFS

Tadley-PFS is a pilot-aided timing and frame synchronizer with a lane
realignment buffer, hardened as one arrayable ASAP7 block, `tadley_pfs`, at
1.0 GHz. Each copy takes 32 lanes of resampled samples, finds the pilot grid and
the 2,048-symbol block timing with 32 complex correlators, steers the resampler
with a 16-bit phase correction and whole-sample slips, and realigns its lanes
through eight 128 x 64 SRAM banks so that every output word starts on a pilot.
Four copies abut in a column and add their correlation energies over a cascade.

**Release 1.0.1 is built from commit `28210e5`** (run r26, a clean-checkout
`make signoff` and `make handoff`: `SIGNOFF PASS`, all 21 own checks passed,
both targets status 0, `runs/r26_release_1_0_1.rst`). Every figure in the
table comes from r26 unless the table names another run. Commits after
`28210e5` change the flow and the RTL for release 1.1 (below), which has not
had its release run yet.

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
| power on the workload | reported; at most 70.0 mW from release 1.1 | 73.0 mW (banks 44.3, clock 7.3); the trial of 1.1's bank clock gates, 52.5 mW (banks 23.9) | r26; r28 |
| Liberty views against extracted timing | within 5 ps at both ends of every port arc | worst 0.54 ps over 5,276 arcs (late and early pair) at each of SS, TT and FF; 0 over 5 ps | r26, `make check-liberty` |
| hand-off package | GDS, LEF, views, netlist, SPEF, SDC, checked | written and checked in plain OpenSTA (`func` and `shift`); one nominal SPEF for all corners (pending) | r26, `make handoff` |
| LEF against GDS | SIZE and every pin on drawn metal | SIZE 100.98 x 201.96 um equals the GDS boundary; 1,344 pin shapes of 1,328 pins lie on drawn metal of their own net | r26, `make check-lef-gds` |
| abutment of two copies | every cascade pin joined, no new DRC marker | 80 of 80 joined in drawn metal, nothing else at the edge; no new DRC marker in a 6 um band each side of the edge (5,147 markers in the band of one copy and the same 5,147 in the pair) | r26, `make check-abutment` |

The count at `HYPOTHESES` = 32, the largest legal value, is about 12% short of
the 50,000-cell estimate, so the planned size in the plan was corrected to about
44,000 cells rather than padded.

## Releases

- **1.0** (`f2dc7d4`, run r19): the first signed-off build.
- **1.0.1** (`28210e5`, run r26): the ECO legalises only its own cells with
  padding, checks pin access before routing, recovers DRT-1231 in at most
  three rounds and keeps a 5% electrical margin, so that the flow also closes
  on the routed database of a second host (r20, r24 to r26).
- **After 1.0.1, towards 1.1** (not released): every stage and script that
  reads the SDC on a routed database reads its SPEF first, and the ECO
  repairs in rounds on its own extraction (F11; the second routing solution
  now passes, run r27). Each bank's read and write clocks are gated by their
  enables, since the bank clock pins drew 43.0 of the 73.0 mW on the
  workload (`runs/excerpts/power_groups_r26.txt`), and the scan chains
  follow the clock tree's branches, which halves the tree stage's hold
  buffers. The workload estimate at the tree stage falls from 72.69 to
  51.94 mW, and the routed trial of the gates signs off at 52.50 mW
  (`runs/r28_power_recovery.rst`, `runs/excerpts/power_groups_r28.txt`). The sign-off configuration holds
  the goals of 1.1: at most 70.0 mW and at least +20 ps of setup slack.

## Closed and open

Closed:

- `SIGNOFF PASS` on clean-checkout release runs of 1.0 (r19) and 1.0.1 (r26),
  with every own check passing.
- The second routing solution (seed 1): `SIGNOFF PASS` with the ECO in
  rounds on wired arrivals, hold +1.47 ps at FF (r27,
  `runs/r27_second_route_f11.rst`).
- The clock insertion window, the hand-off package, the abutment check and
  the worst-path excerpts (`runs/excerpts/worst_paths_r26.txt`).
- The review table, R1 to R14, S1 to S6 and F1 to F11, each with its test or run
  (`doc/design_review.rst`).

Open (each in `signoff/pending` with its figure):

- The bank clock pins sit at 287.4 to 317.5 ps (r26) rather than about 285 ps.
- One nominal SPEF serves SS, TT and FF, since the kit has one RC model.
- Release 1.1 has no release run yet. Its routed trial (r28, bank clock
  gates only, without the branch-ordered chains) gave `SIGNOFF PASS` at
  52.50 mW with setup +27.1 ps, but its extracted clock tree starts at
  279.0 ps, 1.0 ps under the window, and its die had shrunk with the
  netlist (100.710 x 201.420 um). The floorplan now keeps the frozen outline.

Seen and left alone:

- The abutment check runs the DRC deck on a 6 um band each side of the edge.
- The Liberty views carry input pin capacitance at its maximum only.
- Hold repair at the tree stage added 2,906 buffers in r26 (0.65 mW in all,
  with the later stages' 625), 1,101 of them on input ports with a minimum
  input delay of 0 ps (`runs/excerpts/hold_paths_r26.txt`).
- The tree stage's late launch into the banks finds none of its registers by
  name (F15), and made to work it puts the tree outside the window.
- `smp_in_valid` reaches the word counter before any register.
- The `test_mode` tree reaches 133.0 ps of slew on its estimate (aim 128 ps).
- The clock guard warns at a 3.0 ps low-end margin under its own 5 ps, and
  changes nothing.
- `signoff`'s size check reads the lock's 100,000 cells as the planned size.
- The detailed router's result depends on the host, not its processor name.
- The ECO's route of about 170 nets runs the router over the whole block
  (about 60 minutes).

Own checks, each seen to fail once on a deliberately bad input: floorplan,
placed design, Vt share, four-state reset, scan shift, clock insertion and
skew, Liberty views, the hand-off package, LEF against GDS, abutment, the
clock estimate, and the ECO's DRT-1231 recovery and pin access check. The
block has one level, so flat timing across a hierarchy does not apply.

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
