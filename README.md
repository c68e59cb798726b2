# Tadley-PFS

Tadley-PFS is a pilot-aided timing and frame synchronizer with a lane
realignment buffer, hardened as one arrayable ASAP7 block, `tadley_pfs`, at
1.0 GHz. Each copy takes 32 lanes of resampled samples, finds the pilot grid and
the 2,048-symbol block timing with 32 complex correlators, steers the resampler
with a 16-bit phase correction and whole-sample slips, and realigns its lanes
through eight 128 x 64 SRAM banks so that every output word starts on a pilot.
Four copies abut in a column and add their correlation energies over a cascade.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

<img src="doc/images/layout.png" width="250" alt="routed tadley_pfs">

The picture shows the routed block (102.1 x 200.3 um die), drawn by `make
layout-picture` from the final GDS of run r12, metal only: M2 blue, M3 green,
M4 orange, M5 red, M6 purple and M7 teal. The bank block in the middle is
crossed by the M6 read and write nets and the M5 and M6 supply straps.

## Status

The block is routed, filled and streamed to GDS at full size from the frozen
RTL, and the full `signoff` run in `func` and `shift` at SS, TT and FF on the
final database and GDS gives `SIGNOFF PASS` (run r13, `runs/signoff.csv`). One
target of the project's own is missed: on extracted parasitics the clock tree
comes out about 15 ps earlier than on placement estimates, so its earliest
sinks reach 266.7 ps against the 280 ps floor of the insertion window, while
the skew (55.7 ps) is within its 80 ps limit. It stands in `signoff/pending`
with its figure and its planned fix.

The RTL is frozen at commit `3e8c524` with the outline in
[doc/plan.rst](doc/plan.rst) (die 102.114 x 200.340 um). Later RTL changes
need a reason from a report, a review finding or a failing test.

The layout figures below come from the flow scripts of commit `51a5b86` on the
frozen RTL (runs r11 to r13 in `runs/`, with short report excerpts in
`runs/excerpts/`). The function figures come from `signoff` on the same RTL,
and `make test` passed in a clean clone on that commit in about 14 minutes. The
scan shift figure on the final netlist needed the next commit, whose netlist
writer leaves out fillers; later commits touch only this file, `runs/` and that
writer. Runs r01 to r10 hold the earlier figures (placement, Vt share and start
utilization) of the same RTL.

| target | required | measured | run |
|---|---|---|---|
| sign-off verdict, `func` and `shift`, SS, TT and FF, extracted | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed, 6 not applicable | r13 |
| setup slack, every mode and corner | at least 0 | +15.4 ps (`func` at SS) | r13 |
| hold slack, every mode and corner | at least 0 | +0.8 ps (FF) | r13 |
| throughput (`bench_words_per_cycle`) | 1.0 word per cycle | 1.000 | r13 |
| lock from reset, clean pilots (`bench_lock_cycles`) | at most 20,000 cycles | 4,155 | r13 |
| column of four locks, relocks after one reset | within 20,000 cycles | 4,473 and 4,453 | `tests/column` |
| data latency | at most 10 + D cycles | D + 6 (D + 7 behind an extra word) | bench assertion |
| cascade latency per copy | exactly 2 cycles each way | 2 | bench assertion |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r13 |
| RTL line and branch coverage | 90% | 98.4%, 97.1% | r13, and in CI |
| utilization at start | 48% | 47.85% | r10, `make check-vt` |
| SLVT share | at most 35% of cells | 12.3% (placed) | r10, `make check-vt` |
| cells | about 50,000 planned, corrected to 44,000 | 44,100 logic cells, 53,855 placed | r13 |
| scan chains, final netlist | 16 (15 on `clk`, 1 on `pclk`) | 16 chains, 8,428 flops, 241 to 546 long; shift simulation passes | r13, `make check-scan-shift` |
| core clock insertion and skew at SS, extracted | 280 to 350 ps, 80 ps | 266.7 to 322.4 ps, 55.7 ps (floor missed by 13.3 ps) | r13, `make check-clock-tree` |
| bank clock pins at SS | early in the window, about 285 ps | 284.3 to 306.7 ps | r13 |
| global route overflow | 0 | 0 on every layer | r12 |
| router violations, DRC deck | 0 | 0 and 0 (18,903 markers in 14 rules that stock blocks also break) | r13 |
| static IR drop | 2% per rail | 1.31% (9.2 mV) | r13 |
| power on the workload | reported | 73.2 mW (banks 44.3, clock 7.3) | r13 |
| Liberty views against extracted timing | within 5 ps on every port arc | worst 0.48 ps over 3,948 arcs at each of SS, TT and FF | `make check-liberty` |
| abutment of two copies | every cascade pin joined, no new DRC marker | 80 of 80 joined in drawn metal, nothing else at the edge; no new DRC marker in a 6 um band each side of the edge (4,990 markers in one copy and in the pair, all in stock rules) | `make check-abutment` |

The count at `HYPOTHESES` = 32, the largest legal value, is about 12% short of
the 50,000-cell estimate, so the planned size in the plan was corrected to about
44,000 cells rather than padded.

## Closed and open

Closed:

- the specification, interface, integration notes and review table (R1 to R14
  and S1 to S6, each with its test or run), and RTL freeze with its outline;
- the reference model, the RTL, its testbench (11 runs), the column test,
  coverage and mutants;
- the physical flow to a routed, filled GDS in scripted stages, with an ECO on
  the routed database: 16 scan chains stitched by location, a clock tree on
  two trunks with the bank clock pins on the register tree, global route with
  no overflow, detailed route with no marker, and the hand-off views
  (`make handoff`);
- the full sign-off run (`SIGNOFF PASS`, r13), power and static IR drop at the
  assumed M8 feed points, the Liberty views check and the scan shift check on
  the final netlist.

Open:

- the clock insertion window. On extracted parasitics the earliest sinks
  arrive at 266.7 ps against the 280 ps floor (r13), although the same tree
  met it on placement estimates (280.5 to 340.6 ps, r11). Three changes to the
  tree were tried before (r10, r11), and the remaining miss is a common offset,
  so a delay ahead of both trunk taps is the planned fix. It is the one row in
  `signoff/pending`;
- the abutment check runs the DRC deck on a 6 um band each side of the shared
  edge rather than on the whole pair, since the full deck takes hours on one
  copy;
- a full `make signoff` from a clean checkout has not been run in one piece.
  Every stage and check that it calls ran on the same scripts, stage by stage,
  for the figures above.

Seen and left alone:

- The Liberty views carry the late clock-to-output only. The block's early
  clock-to-output is up to 26 ps (SS), 19 ps (TT) and 14 ps (FF) lower, so hold
  at the top read from the views is optimistic by that much (stated in the
  integration notes).
- The DRC deck in `signoff` ran on 47 of the die's 231 windows, and the banks
  have no layout, so DRC and LVS see them as their LEF pins. Bank power is what
  their Liberty states.
- The tie cells were split per load only in the ECO stage, so one `TIEHIx1`
  drives every set pin from floorplan to detailed route. The tree stage names
  some nets after their buffers, which the final stage renames. Both belong in
  their own stages at the next full rebuild.
- Placement is the same at two and four threads, but the flow's content stamps
  still include the thread count, so a stage run with another `NUM_CORES`
  rebuilds everything below it.
- `smp_in_valid` reaches the word counter before any register; the model keeps
  words already issued at a sweep start or unlock, where the RTL drops them;
  `scan_en` is buffered by repair as a chain up to 19 deep.

Own checks, each seen to fail once on a deliberately bad input: floorplan and
scan targets, placed design, Vt share and start utilization, four-state reset
states (Icarus), scan shift through all 16 chains, clock insertion and skew,
Liberty views against extracted timing, and the abutment check.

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
| `make signoff` | every stage from a clean checkout to the GDS and the hand-off views, then the full `signoff` run and every project check with its bad-input test; runs outside CI |
| `make synth`, `make floorplan`, `make place`, `make timing` | the flow stages through placement, each saving a database in `build/flow/` |
| `make scan-stitch`, `make cts`, `make grt`, `make drt`, `make eco`, `make fill`, `make final`, `make gds` | the stages after placement, each saving a database in `build/flow/` |
| `make handoff` | GDS, LEF, the SS, TT and FF Liberty views, netlist, SPEF and SDCs in `build/flow/handoff/` |
| `make check-floorplan`, `make check-placed`, `make check-vt` | floorplan and scan targets, macros, placement and supplies, Vt share and start utilization |
| `make check-reset-x`, `make check-scan-shift`, `make check-clock-tree` | four-state reset states, scan shift through every chain, clock insertion and skew |
| `make views`, `make check-liberty` | the Liberty views and their comparison with extracted timing |
| `make check-abutment` | two copies stacked north to south: cascade pins joined in drawn metal, nothing else at the edge, DRC deck on the shared edge |
| `make picture`, `make layout-picture` | the placement and routed layout pictures |
| `python3 model/gen_vectors.py --out tests/cases` | rebuilds the committed test vectors |
| `bash tests/column/run_column.sh` | the column test alone |

`build/` holds every result and is rebuilt from the committed files.
