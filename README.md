# Tadley-PFS

Tadley-PFS is a pilot-aided timing and frame synchronizer with a lane
realignment buffer, hardened as one arrayable ASAP7 block, `tadley_pfs`, at
1.0 GHz. Each copy takes 32 lanes of resampled samples, finds the pilot grid and
the 2,048-symbol block timing with 32 complex correlators, steers the resampler
with a 16-bit phase correction and whole-sample slips, and realigns its lanes
through eight 128 x 64 SRAM banks so that every output word starts on a pilot.
Four copies abut in a column and add their correlation energies over a cascade.

**Release 1.0 is not made yet.** Its latest candidate run, r18, was `make
signoff` in a clean clone of commit `c5e70ca`, with an empty HOME and an empty
build folder (246 minutes on 6 threads, 12 for routing and 8 for `signoff`).
It built every stage to the GDS and the hand-off package in one piece, and
every own check and bad-input test passed, the clock tree check included: the
routed tree landed at 284.2 to 335.7 ps against 280 to 350 ps, as the tree
stage predicted. `signoff` gave `SIGNOFF FAIL` on `routing`, `drc` and `lvs`
(13,217 M2 minimum-area markers among others, and 16 database wires missing
from the GDS) and on `electrical`, where it asks for the removal of the
pending row for r17's slew miss, under which nothing failed any more. The
cause of the routing failure is in the ECO stage: the slew fix of `15b655a`
extracted inside the ECO session before writing its database, and extraction
drops the router's patches. Commit `2eac7cb` writes the database first and
moves the scan input buffers' swap to the clock stage. Rerun from the ECO
stage on in r18's clone and build folder (r18b, not a clean checkout),
`signoff` gave `SIGNOFF PASS` (28 checks passed) with the same timing, power
and IR figures, every own check and bad-input test passed, and `make handoff`
ran; the clean-checkout run of that commit, which release 1.0 needs, is still
to come. Every figure below comes from r18 or r18b as the
table names; r18's figures on timing, power and IR are from a database that
had lost the patches, which change no connection.

<img src="doc/images/layout.png" width="250" alt="routed tadley_pfs">

The picture shows the routed block (100.980 x 201.960 um die, exactly 2:1),
drawn by `make layout-picture` from the final GDS of run r18b (commit
`8f81cb9`, rebuilt from the ECO stage on), metal only: M2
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
| sign-off verdict, `func` and `shift`, SS, TT and FF, extracted | `SIGNOFF PASS` | r18b (ECO stage on, not a clean checkout): `SIGNOFF PASS`, 28 checks passed. r18 (clean checkout): `SIGNOFF FAIL`, `routing`, `drc` and `lvs` on the router's patches lost in the ECO stage, `electrical` on a pending row with nothing under it | r18b, r18 |
| `make signoff` in one piece from a clean clone | every stage, `signoff` and every own check pass | ran in one piece in 246 minutes; every own check and bad-input test passed, `signoff` failed | r18 |
| die outline | exactly 2:1 | 100.980 x 201.960 um, 2.0000:1 | r18, `make check-floorplan` |
| die area (goal) | at most 20,500 um2 | 20,393.9 um2 | r18, sign-off `goals` |
| setup slack, every mode and corner | at least 0 | +60.3 ps (`func` at SS, `smp_in_valid` into the dwell counter) | r18 |
| hold slack, every mode and corner | at least 0 | +0.5 ps (FF, `casc_dec_in_phase[5]` into the cascade) | r18 |
| core clock insertion and skew at SS, extracted | 280 to 350 ps, 80 ps | 284.2 to 335.7 ps, 51.6 ps, as the tree stage predicted (283.5 to 337.4 ps); r17: 296.9 to 351.0 ps | r18, `make check-clock-tree` |
| bank clock pins at SS | early in the window, about 285 ps | 287.2 to 317.6 ps (mean 301.0 ps, leaf registers 306.9 ps), ahead of their launching registers (pending) | r18 |
| clock estimate against extraction | recorded by level | tree stage estimate 6.9 to 9.9 ps early on average at every level, taken into the window step | r18, `make clock-estimate` |
| clock ECO on the routed database | none, or a guard that changes nothing | guard only; it changed nothing | r18 |
| throughput (`bench_words_per_cycle`) | 1.0 word per cycle | 1.000 | r18 |
| lock from reset, clean pilots (`bench_lock_cycles`) | at most 20,000 cycles | 4,155 | r18 |
| column of four locks, relocks after one reset | within 20,000 cycles | 4,473 and 4,453 | `tests/column` |
| data latency | at most 10 + D cycles | D + 6 (D + 7 behind an extra word) | bench assertion |
| cascade latency per copy | exactly 2 cycles each way | 2 | bench assertion |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r17 (`mutants` passed again in r18) |
| RTL line and branch coverage | 90% | 98.4%, 97.1% | r17 (`coverage` passed again in r18), and in CI |
| utilization at start | 48% | 47.98% | r18, `make check-floorplan` |
| SLVT share | at most 35% of cells | 12.1% (placed) | r18, `make check-vt` |
| cells | about 50,000 planned, corrected to 44,000 | 44,100 logic cells, 53,201 placed | r18 |
| scan chains, final netlist | 16 (15 on `clk`, 1 on `pclk`) | 16 chains, 241 to 546 long; shift simulation passes | r18, `make check-scan-shift` |
| `scan_en` and `test_mode` trees | planned, depth and delay recorded | 6 levels, 322 buffers, 475 to 588 ps (estimate); 3 levels, 5 buffers | r18 |
| global route overflow | 0 | 0 on every layer | r18 |
| router violations, DRC deck | 0 | r18b: 0 and 0 (sign-off `routing` and `drc` pass); r18: 18,907 markers in sign-off's `routing` and 13,210 in the deck after the ECO stage lost the router's patches | r18b, r18 |
| static IR drop | 2% per rail | 1.26% (8.8 mV) | r18 |
| power on the workload | reported | 73.0 mW (banks 44.3, clock 7.3) | r18 |
| Liberty views against extracted timing | within 5 ps at both ends of every port arc | worst 0.57 ps over 5,276 arcs (late and early pair) at each of SS, TT and FF; 0 over 5 ps | r18, `make check-liberty` |
| hand-off package | GDS, LEF, views, netlist, SPEF, SDC, checked | written and checked in plain OpenSTA; one nominal SPEF for all corners (pending); r18's package carries the GDS without the router's patches | r17, r18 |
| LEF against GDS | SIZE and every pin on drawn metal | SIZE 100.98 x 201.96 um equals the GDS boundary; 1,344 pin shapes of 1,328 pins checked against drawn metal, all pass | r17 (passed again in r18), `make check-lef-gds` |
| abutment of two copies | every cascade pin joined, no new DRC marker | 80 of 80 joined in drawn metal, nothing else at the edge; no new DRC marker in a 6 um band each side of the edge (5,130 markers in the band of one copy and the same 5,130 in the pair) | r17 (passed again in r18 with 6,827 markers in the band of each, the patches missing), `make check-abutment` |

The count at `HYPOTHESES` = 32, the largest legal value, is about 12% short of
the 50,000-cell estimate, so the planned size in the plan was corrected to about
44,000 cells rather than padded.

## Closed and open

Closed:

- the specification, interface, integration notes and review table (R1 to
  R14, S1 to S6 and F1 to F7, each with its test or run), and the RTL freeze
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
- the clock insertion window: the routed, extracted tree of r18 at 284.2 to
  335.7 ps with 51.6 ps of skew, without a rescue buffer, where the tree
  stage predicted it (283.5 to 337.4 ps), after five changes to the tree stage
  (`runs/r16_tree_calibration.rst` to `runs/r18_make_signoff.rst`); the margin
  is 4.2 ps at the low end and 14.3 ps at the high end;
- the slew miss of r17: with the take-back of the scan input buffers' swap,
  r18 has no pin over the slew limit;
- the hand-off package (`make handoff`): GDS with bank abstracts, LEF, early
  and late Liberty views at SS, TT and FF, netlist, SPEF and standalone SDCs,
  with the LEF-against-GDS check, the abutment check on the hand-off GDS and
  the plain OpenSTA check of the package;
- worst-path excerpts (`runs/excerpts/worst_paths_r17.txt`): setup is limited
  by the `smp_in_valid` input budget (450 ps) into the input stage's dwell and
  word counters, which the port reaches before any register, and by the
  cascade energy sum; hold at FF by the cascade inputs, which have no hold
  budget against a capture clock 30 ps after the mean, and by scan links and
  a bank write-data link (`runs/r17_make_signoff.rst`).

Open (each in `signoff/pending` with its figure):

- `SIGNOFF PASS` on a clean-checkout `make signoff`, and with it release 1.0:
  r18 failed `routing`, `drc` and `lvs` because the ECO stage of `15b655a`
  extracted before writing its database and so lost the router's patches
  (F7), and `electrical` on the pending row of the slew miss it had fixed.
  Commit `2eac7cb` writes the ECO database before any extraction and judges
  the scan input buffers' swap in the clock stage; rerun from the ECO stage on
  r18's build (r18b) it gives `SIGNOFF PASS` with every own check passing,
  but its clean-checkout run is still to come;
- the bank clock pins at 287.2 to 317.6 ps rather than about 285 ps;
- one nominal SPEF for SS, TT and FF: the kit's extraction has one RC model
  and no corner factors.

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

Own checks, each seen to fail once on a deliberately bad input: floorplan
(orientation and die aspect), placed design, Vt share and start utilization,
four-state reset states (Icarus), scan shift through all 16 chains, clock
insertion and skew, Liberty views against extracted timing at both ends, the
hand-off package in plain OpenSTA, LEF against GDS, the abutment check and
the clock estimate comparison.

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
| `make picture`, `make layout-picture` | the placement and routed layout pictures |
| `python3 model/gen_vectors.py --out tests/cases` | rebuilds the committed test vectors |
| `bash tests/column/run_column.sh` | the column test alone |

`build/` holds every result and is rebuilt from the committed files.
