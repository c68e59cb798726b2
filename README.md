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

<img src="doc/images/placed.png" width="250" alt="placed tadley_pfs">

The picture shows the placed block (97.8 x 196.0 um core), drawn by `make
picture` from the detailed placement of run r10. Cells are coloured by unit:
correlator bank blue, input stage light blue, elastic buffer orange, peak and
loop unit magenta, cascade green, APB registers yellow, and unnamed logic gates
grey. The eight banks stand in two columns in the middle.

## Status

The design is not signed off. It is synthesized and placed at full size on its
designed floorplan, and its RTL passes the testbench, coverage and mutants
checks of `signoff`. Scan chains are stitched, the clock tree is built and
global route has no overflow, but the tree misses its insertion window and skew
limit, detailed routing is not clean yet, and there is no GDS and no full
sign-off run.

The placement, clock tree and function figures below come from commit
`3e8c524`, whose `make test` passed in a clean clone in 20 minutes. The figures of runs r07
to r09 come from the stage scripts of commit `6f69edd`, on the netlists that
their records name (`runs/` holds one record per run).

| target | required | measured | run |
|---|---|---|---|
| setup WNS at SS, placed, ideal clocks | at least -50 ps | +38.0 ps (register paths +113.3 ps), TNS 0 | r10 |
| hold WNS at SS, placed, ideal clocks | at least 0 | +29.4 ps | r10 |
| throughput (`bench_words_per_cycle`) | 1.0 word per cycle | 1.000 | `signoff --only bench` |
| lock from reset, clean pilots (`bench_lock_cycles`) | at most 20,000 cycles | 4,155 | `signoff --only bench` |
| column of four locks, relocks after one reset | within 20,000 cycles | 4,473 and 4,453 | `tests/column` |
| data latency | at most 10 + D cycles | D + 6 (D + 7 behind an extra word) | bench assertion |
| cascade latency per copy | exactly 2 cycles each way | 2 | bench assertion |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` |
| RTL line and branch coverage | 90% | 98.4%, 97.0% | `signoff --only coverage` |
| utilization at start | 48% | 47.85% | r10, `make check-vt` |
| SLVT share | at most 35% of cells | 12.3% | r10, `make check-vt` |
| cells at synthesis | about 50,000 planned | 44,108 logic cells (47,423 placed) at `HYPOTHESES` = 32 | r01, r10 |
| scan chains | 16 (15 on `clk`, 1 on `pclk`) | 16: 537 to 538 flops on `clk`, 241 on `pclk`; shift simulation passes | r07, `make check-scan-shift` |
| core clock insertion and skew at SS | 280 to 350 ps, 80 ps | 264.9 to 429.5 ps, 164.6 ps (fails) | r10, `make check-clock-tree` |
| setup and hold at SS and FF, global route parasitics | at least 0 | +0.1 ps setup, +2.1 ps hold (r05 netlist); +19.0 and +4.7 ps (r06 netlist) | r09 |
| global route overflow | 0 | 0 on every layer | r09 |
| detailed route DRC | 0 | 18,254 markers after the first pass, not finished | r09 |
| setup and hold in every mode at SS and FF, extracted | at least 0 | not routed yet | open |
| static IR drop | 2% per rail | not run | open |
| Liberty views against extracted timing | within 5 ps | not built yet | open |
| abutment of two copies | every cascade pin joined, no DRC | not built yet | open |

The count at `HYPOTHESES` = 32, the largest legal value, is about 12% short of
the 50,000-cell estimate, so the planned size in the plan was corrected to about
44,000 cells rather than padded.

## Closed and open

Closed:

- the specification, interface, integration notes and review table (R1 to R14
  and S1 to S6, each with its test or run);
- the bit-exact reference model of one copy and of a column, with its vector
  generator and self-tests;
- the full RTL, its testbench (11 runs, all passing), the column test of four
  copies, coverage and mutants;
- constraints for `func` and `shift`, synthesis, and placement on the designed
  floorplan with WNS at SS inside the -50 ps target.

Open:

- the clock tree: insertion 264.9 to 429.5 ps and 164.6 ps of skew at SS
  (r10). Splitting the shadow bank's gate (1,299 flip-flops) into eight took
  the latest sink down by 61 ps but left the skew, whose extremes are the
  elastic buffer registers that the tree moves early and late around the
  banks; the separate level that the builder gives to clock gates is next;
- detailed routing to zero markers, then the ECO, fill, final and GDS stages,
  whose scripts exist but have not run on a routed block;
- the full `signoff` run in both modes at every corner, power and IR drop
  (the IR feed points at the assumed M8 straps are in
  `signoff/tadley_pfs.power.toml`);
- the Liberty views against extracted timing and the abutment check;
- the hand-off views and `make signoff`;
- RTL freeze.

Own checks that run today: floorplan and scan targets, placed design (macros,
placement, supplies), Vt share and start utilization, four-state reset states
(Icarus), scan shift through all 16 chains, and clock insertion and skew. Each
was seen to fail on a deliberately bad input (`make check-negative
check-vt-negative check-reset-x-negative check-scan-shift-negative`).

The global-route picture is `doc/images/grt_congestion.png` (run r09). Its
colours are our own per-tile estimate from the routed segments, coarser than
the router's count, which reports no overflow.

The block has one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses Verilator, Yosys with
`read_slang`, OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, and
Python 3 with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the column test, the flow through detailed placement, the floorplan and placed checks, `signoff run --early` on the placed database, and both checks on deliberately bad inputs |
| `make synth`, `make floorplan`, `make place`, `make timing` | the flow stages, each saving a database in `build/flow/` |
| `make scan-stitch`, `make cts`, `make grt`, `make drt`, `make eco`, `make fill`, `make final`, `make gds` | the stages after placement, each saving a database in `build/flow/` |
| `make check-floorplan`, `make check-placed`, `make check-vt` | floorplan and scan targets, macros, placement and supplies of the placed design, Vt share and start utilization |
| `make check-reset-x`, `make check-scan-shift`, `make check-clock-tree` | four-state reset states, scan shift through every chain, clock insertion and skew |
| `make picture` | the placement picture above |
| `python3 model/gen_vectors.py --out tests/cases` | rebuilds the committed test vectors |
| `bash tests/column/run_column.sh` | the column test alone |

`build/` holds every result and is rebuilt from the committed files.
