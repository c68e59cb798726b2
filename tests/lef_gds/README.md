# LEF against GDS check

Chip integration places `tadley_pfs` from its LEF and streams it from its GDS, so
the two views must describe the same block. `make check-lef-gds` reads the
hand-off LEF and GDS and compares them.

## Stream layers

The GDS is written by `def2stream.py` with the layer map of the platform's
KLayout technology file, and then `scripts/gds_pins.py` copies every top-level
pin shape onto the drawn datatype. The check reads the same map.

| what | layer |
|---|---|
| die outline (cell outline of the DEF reader) | `DIEAREA` 235/0 |
| drawn metal | 19/0 and 20/0 for M1 and M2, 30/0 to 90/0 for M3 to M9 |
| pin shapes | `Mx.PIN`, datatype 251 |
| pin names, as text | `Mx.LABEL`, datatype 2 |

The top cell has no `BOUNDARY` (100/0) shape. That layer is used only inside
the standard cells.

## Checks

| class | passes when |
|---|---|
| size | the LEF `SIZE` at its `ORIGIN` equals the one `DIEAREA` box of the top cell, and `FOREIGN` names the top cell at 0 0 |
| pin names | every LEF pin has a label on the layer of one of its shapes, and every label of the top cell is a LEF pin |
| pin layers | every LEF pin shape is on a metal of the layer map |
| pin shapes | every LEF pin rectangle is covered by the pin datatype of its layer |
| drawn metal | every LEF pin rectangle is covered by drawn metal of its layer |
| nets | the drawn metal under each LEF pin rectangle belongs to the net named after that pin |

Nets are extracted from the drawn metals M1 to M9 and the vias V1 to V8, and
take their names from the top cell's labels. A strap of `VDD` or `VSS` without
a label of its own is named through the straps and vias it connects to. Two
labels on one net give a joined name (`a,b`), so a short fails the net check.
The extraction takes about 100 s on the full block.

The check prints one `PASS` or `FAIL` line per class, with up to 20 failing
shapes under each, and ends with `CHECK LEF GDS PASS` or `CHECK LEF GDS FAIL`.

On the streamed GDS before `gds_pins.py`, 1,326 of the 1,344 pin rectangles
have no drawn metal under them, and the drawn metal and net checks fail there.

## Negative test

`make check-lef-gds-negative` moves `apb_paddr[0]` 0.64 um north with
`move_pin.py`, onto the M6 pin of `rsm_slip_req`. The moved rectangle still
lies on the pin datatype and on drawn metal, so only the net check can catch
it. The test requires `FAIL nets: 1 error`, the line naming `apb_paddr[0]`,
and `CHECK LEF GDS FAIL`.

## Use

| variable | default |
|---|---|
| `LEF_GDS_LEF`, `LEF_GDS_GDS` | `$(BUILD)/handoff/tadley_pfs.lef`, `$(BUILD)/handoff/tadley_pfs.gds` |
| `LEF_GDS_TECH` | the platform's `KLayout/asap7.lyt` |
| `LEF_GDS_BUILD` | `$(BUILD)/lef_gds` |
| `LEF_GDS_PYTHON` | `$(PYTHON_EXE)`, or `$(PYTHON)` where that is not set |

The summary is written to `$(LEF_GDS_BUILD)/check_lef_gds.txt`.
