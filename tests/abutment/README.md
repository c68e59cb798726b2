# Abutment check

Copies of `tadley_pfs` abut north to south, so the south edge of one copy lies on
the north edge of the copy below. `make check-abutment` stacks two copies of the
final GDS in a new top cell, `tadley_pfs_pair`, with the upper copy placed exactly
one die height above the lower one in R0, and checks the shared edge.

## Pins

Pin shapes and names are taken from the GDS, from the `Mx.PIN` (datatype 251) and
`Mx.LABEL` (datatype 2) layers of the block's top cell. Every `casc_*` pin of the
DEF must be found there on the same layer and rectangle, so a stale GDS or a pin
lost in streaming fails the check.

Each south pin of the upper copy must meet its partner on the north edge of the
lower copy:

| upper copy, south edge | lower copy, north edge | pairs |
|---|---|---|
| `casc_sum_out_*` | `casc_sum_in_*` | 49 |
| `casc_dec_in_*` | `casc_dec_out_*` | 31 |

A pair is joined when both pins are on the same layer (M5), have exactly the same
x extent and meet along the shared edge. A pin without a partner, on another
layer or off by one database unit (0.25 nm) fails.

The streamed GDS carries the pins on the `Mx.PIN` datatype only, and the DRC deck
reads the drawn datatype only. Pin shapes that meet are therefore not enough: each
joined pair also needs drawn metal of its layer that crosses the shared edge
inside the two pin footprints. Where the router ends the wire inside the pin, the
check reports how far from the edge it ends in each copy.

Any other shape on any layer that reaches the shared edge also fails. The probe
is a band of one database unit either side of the edge, and only the joined
cascade pins, with the drawn metal of their layer inside their footprint, are
allowed in it.

## DRC

The flow's deck, `platforms/asap7/drc/asap7.lydrc`, is run from a copy that sets
the thread count and adds a last line, which must appear in the log to show that
every rule was reached. One full copy takes well over an hour, so by default the
deck runs on a band of 6 um either side of the shared edge, across the full die
width. The band is the 5 um window that we report on plus 1 um. Between two
separate shapes no rule of the deck reaches further than 1 um (M8.S.8 and M9.S.8,
on layers the block does not draw) except latch-up, which looks for a tap within
30 um. A second copy can only add taps, so latch-up cannot add a marker. The two
1 mm figures in the deck (ACTIVE.AUX.3 and GATE.AUX.2) work inside one polygon,
and no active or gate shape crosses the shared edge.

The reference is the same band taken from one copy: its north strip and its south
strip, cut at the same lines and placed 100 um apart so they cannot interact.
Markers at the cut lines then appear in both runs. The two runs go side by side
on one thread each.

Deep mode reports a marker once in the cell where it occurs. Every marker is
therefore expanded over all placements of its cell in the layout, and the markers
of the pair are matched by rule and bounding box against the reference. A marker
that the reference does not have is new and fails the check. Markers that the
reference already has are listed per rule, with their count within 5 um of the
shared edge. `ABUTMENT_DRC_CLIP=0` runs the full pair against one full copy
instead.

A DRC report is reused only when its GDS and deck hash the same as for the run
that wrote it, and the summary says so.

## Negative test

`make check-abutment-negative` builds three bad pairs, and each must fail:

| pair | expected lines |
|---|---|
| upper copy 1.008 um to the east, one pin step (21 M5 tracks) | `FAIL 80 of 80 cascade pairs not joined`, `FAIL copies do not abut` |
| upper copy 1 nm too high | `FAIL 80 of 80 cascade pairs not joined`, `FAIL copies do not abut` |
| M1 rectangles 5 nm inside the north and south edges at the same x | `FAIL 2 DRC markers in the pair that two single copies do not have` |

With the 1.008 um shift most pins of the upper copy land exactly on a pin of
another name, which a check of geometry alone would pass. The offset pairs skip
DRC, which makes a run fail by itself, so the test also requires the pin failure
lines. The third pair joins every pin and reaches no edge, but puts two M1 shapes
10 nm apart, below the 18 nm M1 spacing. It runs on a band of 1 um, which holds no
standard cells, in about 20 s.

## Use

| variable | default |
|---|---|
| `ABUTMENT_GDS`, `ABUTMENT_DEF` | `$(BUILD)/handoff/tadley_pfs.gds`, `$(BUILD)/6_final.def` |
| `ABUTMENT_BUILD` | `$(BUILD)/abutment` |
| `ABUTMENT_THREADS` | 2, one for each DRC run |
| `ABUTMENT_DRC_CLIP` | 6 um, 0 for the full pair |
| `ABUTMENT_EDGE_WINDOW` | 5 um |
| `ABUTMENT_DRC_TIMEOUT` | 7200 s per DRC run |

The summary is written to `$(ABUTMENT_BUILD)/check_abutment.txt` and ends with
`CHECK ABUTMENT PASS` or `CHECK ABUTMENT FAIL`.
