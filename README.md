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
layout-picture` from the final GDS of run r15, metal only: M2 blue, M3 green,
M4 orange, M5 red, M6 purple and M7 teal. The bank block in the middle is
crossed by the M6 read and write nets and the M5 and M6 supply straps.

## Status

The block is routed, filled and streamed to GDS at full size from the frozen
RTL. The full `signoff` run in `func` and `shift` at SS, TT and FF on the
final database and GDS gives `SIGNOFF PASS` (run r15, `runs/signoff.csv`),
and every own check passes on the same database, the clock insertion window
included. `signoff/pending` has no rows.

The RTL is frozen at commit `3e8c524` with the outline in
[doc/plan.rst](doc/plan.rst) (die 102.114 x 200.340 um). Later RTL changes
need a reason from a report, a review finding or a failing test.

`make signoff` ran in one piece from a clean clone of commit `9bc6846` in 233
minutes (run r14): `SIGNOFF PASS`, with the clock tree check its one failure
(266.7 to 322.4 ps against the 280 ps floor). Later commits added the
clock insertion ECO on the routed database (`flow/clock_eco.tcl`), which put
one buffer ahead of the whole tree, and a hold fix in the final stage. Those
stages and everything after them were then run in `build/flow` on the same
ECO database, with the sign-off run and every own check (run r15, on the flow
scripts of commit `a22c268`); `make signoff` has not been rerun in one piece
on that commit. The function figures come from `signoff` on the frozen RTL,
and `make test` passed in a clean clone of `a22c268` with an empty HOME in
about 16 minutes; later commits touch only this file, `doc/`, `runs/` and
`signoff/pending`. Runs r01 to r13
hold the earlier figures (placement, Vt share, start utilization, tree,
routing) of the same RTL, with short report excerpts in `runs/excerpts/`.

| target | required | measured | run |
|---|---|---|---|
| sign-off verdict, `func` and `shift`, SS, TT and FF, extracted | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed, 6 not applicable | r15 |
| `make signoff` in one piece from a clean clone | runs, verdict recorded | 233 minutes, `SIGNOFF PASS`; clock tree check failed (before the clock ECO) | r14 |
| setup slack, every mode and corner | at least 0 | +14.4 ps (`func` at SS) | r15 |
| hold slack, every mode and corner | at least 0 | +1.0 ps (FF) | r15 |
| throughput (`bench_words_per_cycle`) | 1.0 word per cycle | 1.000 | r15 |
| lock from reset, clean pilots (`bench_lock_cycles`) | at most 20,000 cycles | 4,155 | r15 |
| column of four locks, relocks after one reset | within 20,000 cycles | 4,473 and 4,453 | `tests/column` |
| data latency | at most 10 + D cycles | D + 6 (D + 7 behind an extra word) | bench assertion |
| cascade latency per copy | exactly 2 cycles each way | 2 | bench assertion |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r15 |
| RTL line and branch coverage | 90% | 98.4%, 97.1% | r15, and in CI |
| utilization at start | 48% | 47.85% | r10, `make check-vt` |
| SLVT share | at most 35% of cells | 12.3% (placed) | r10, `make check-vt` |
| cells | about 50,000 planned, corrected to 44,000 | 44,100 logic cells, 53,856 placed | r15 |
| scan chains, final netlist | 16 (15 on `clk`, 1 on `pclk`) | 16 chains, 8,428 flops, 241 to 546 long; shift simulation passes | r15, `make check-scan-shift` |
| core clock insertion and skew at SS, extracted | 280 to 350 ps, 80 ps | 287.4 to 344.5 ps, 57.1 ps (266.7 to 322.4 ps before the clock ECO, r13) | r15, `make check-clock-tree` |
| bank clock pins at SS | early in the window, about 285 ps | 305.9 to 328.9 ps, still ahead of their launching registers (284.3 to 306.7 ps before the clock ECO) | r15 |
| global route overflow | 0 | 0 on every layer | r12 |
| router violations, DRC deck | 0 | 0 and 0 (18,913 markers in rules that stock blocks also break) | r15 |
| static IR drop | 2% per rail | 1.31% (9.2 mV) | r15 |
| power on the workload | reported | 73.2 mW (banks 44.3, clock 7.3) | r15 |
| Liberty views against extracted timing | within 5 ps on every port arc | worst 0.48 ps over 3,948 arcs at each of SS, TT and FF | r15, `make check-liberty` |
| abutment of two copies | every cascade pin joined, no new DRC marker | 80 of 80 joined in drawn metal, nothing else at the edge; no new DRC marker in a 6 um band each side of the edge (4,990 markers in one copy and in the pair, all in stock rules) | r15, `make check-abutment` |

The count at `HYPOTHESES` = 32, the largest legal value, is about 12% short of
the 50,000-cell estimate, so the planned size in the plan was corrected to about
44,000 cells rather than padded.

## Closed and open

Closed:

- the specification, interface, integration notes and review table (R1 to R14
  and S1 to S6, each with its test or run), and RTL freeze with its outline;
- the reference model, the RTL, its testbench (11 runs), the column test,
  coverage and mutants;
- the physical flow to a routed, filled GDS in scripted stages, with ECOs on
  the routed database: 16 scan chains stitched by location, a clock tree on
  two trunks with the bank clock pins on the register tree, global route with
  no overflow, detailed route with no marker, a hold and tie ECO, a clock
  insertion ECO, and the hand-off views (`make handoff`);
- the clock insertion window: 287.4 to 344.5 ps at SS with 57.1 ps of skew on
  the extracted final database (r15), after one delay buffer ahead of the
  whole tree;
- the full sign-off run (`SIGNOFF PASS`, r15), power and static IR drop at the
  assumed M8 feed points, the Liberty views check, the abutment check and the
  scan shift check on the final netlist;
- `make signoff` in one piece from a clean clone (r14, on the flow before the
  clock ECO).

Open:

- `make signoff` has not been rerun in one piece on the flow with the clock
  ECO. Its stages from the names stage on, the sign-off run and every own
  check ran in `build/flow` on that flow (r15), from an ECO database whose
  content and figures match r14's;
- the abutment check runs the DRC deck on a 6 um band each side of the shared
  edge rather than on the whole pair, since the full deck takes hours on one
  copy.

Seen and left alone:

- The Liberty views carry the late clock-to-output only. The block's early
  clock-to-output is up to 27 ps (SS), 19 ps (TT) and 14 ps (FF) lower, so hold
  at the top read from the views is optimistic by that much (stated in the
  integration notes).
- The DRC deck in `signoff` ran on 47 of the die's 231 windows, and the banks
  have no layout, so DRC and LVS see them as their LEF pins. Bank power is what
  their Liberty states.
- The tree is built on placement estimates that put it about 20 ps later than
  its routed extraction, and the clock ECO makes up the difference. The bank
  clock pins therefore sit at 305.9 to 328.9 ps rather than the planned
  285 ps; they stay ahead of their launching registers, which is what R12
  needs, and hold passes at FF. A tree stage whose estimate matched the
  routed wires would not need the ECO.
- The tie cells were split per load only in the ECO stage, so one `TIEHIx1`
  drives every set pin from floorplan to detailed route. The tree stage names
  some nets after their buffers, which the names stage renames after the ECO.
  Both belong in their own stages at the next full rebuild.
- The clock ECO's router call prepares the whole design for two nets: 34
  minutes and 26.6 GB, so it cannot run beside another detailed route on this
  machine.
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
| `make scan-stitch`, `make cts`, `make grt`, `make drt`, `make eco`, `make names`, `make clock-eco`, `make fill`, `make final`, `make gds` | the stages after placement, each saving a database in `build/flow/` |
| `make handoff` | GDS, LEF, the SS, TT and FF Liberty views, netlist, SPEF and SDCs in `build/flow/handoff/` |
| `make check-floorplan`, `make check-placed`, `make check-vt` | floorplan and scan targets, macros, placement and supplies, Vt share and start utilization |
| `make check-reset-x`, `make check-scan-shift`, `make check-clock-tree` | four-state reset states, scan shift through every chain, clock insertion and skew |
| `make views`, `make check-liberty` | the Liberty views and their comparison with extracted timing |
| `make check-abutment` | two copies stacked north to south: cascade pins joined in drawn metal, nothing else at the edge, DRC deck on the shared edge |
| `make picture`, `make layout-picture` | the placement and routed layout pictures |
| `python3 model/gen_vectors.py --out tests/cases` | rebuilds the committed test vectors |
| `bash tests/column/run_column.sh` | the column test alone |

`build/` holds every result and is rebuilt from the committed files.
