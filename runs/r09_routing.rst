r09 global and detailed routing
===============================

``flow/grt.tcl`` routes M2 to M7 (clock nets M4 to M7) with the platform's
layer adjustment of 0.25, repairs on global route parasitics at SS and FF, and
writes the routed segments. ``scripts/congestion_picture.py`` draws them per
tile (``build/flow/reports/grt_congestion.png``). ``flow/drt.tcl`` then runs
the detailed router on four threads.

Global route
------------

The bank block was the plan's risk. Global routing found no overflow on any
layer, on the first pass and after repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              451942        155155           34.33%             0 /  0 /  0
    M3              624417        267853           42.90%             0 /  0 /  0
    M4              478614         62308           13.02%             0 /  0 /  0
    M5              482014         90288           18.73%             0 /  0 /  0
    M6              330345         41046           12.43%             0 /  0 /  0
    M7              332973          7869            2.36%             0 /  0 /  0
    Total          2700305        624519           23.13%             0 /  0 /  0

The picture shows the busiest tiles beside the write and read rotators, west
and east of the banks, and the wires over the bank block on M4 and M6 well
inside their tracks. Its figures are our own estimate from the segments (one
track for each tile edge that a net crosses, against the tile's tracks less
the adjustment), so they are coarser than the router's own count, which is
the figure above.

The technology LEF has no antenna rules, so ``check_antennas`` is a record only
and no diodes were added.

Timing at global route, worst over SS and FF:

=============================  ===================  ===================
item                           before repair        after repair
=============================  ===================  ===================
setup WNS                      -29.5 ps             +0.1 ps
setup TNS                      -641.3 ps            0
hold WNS                       -18.6 ps             +2.1 ps
hold buffers added                                  913
design area                    9,918 um2            9,985 um2
=============================  ===================  ===================

We also ran the same scripts on the current netlist (after r06) in a scratch
build folder, to see whether it closes better. It does: the tree stage ended at
+16.5 ps setup and +4.8 ps hold at FF (4,427 hold buffers), and global route at
+19.0 ps setup and +4.7 ps hold after repair (612 hold buffers, 9,940 um2), with
no overflow.

Detailed route
--------------

The detailed router was started on the global-routed block (``5_1_grt.odb``)
with four threads. Its first pass took 36 minutes and left many markers:

::

    [INFO DRT-0199]   Number of violations = 18254.
    [INFO DRT-0267] cpu time = 02:21:35, elapsed time = 00:36:14, memory = 16087.98 (MB), peak = 16765.90 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 14143 violations.

The second pass is slower than the first (30% in 14 minutes), so the route will
not finish within this session. The count is falling, so the run was left going
rather than stopped. We have not yet looked at which rules the markers break.
Two things differ from the stock flow and are the first to check: global route
ran without ``pin_access`` (it took ten minutes on its own), and the clock nets
carry the tree builder's double-spacing rule.

Not run
-------

``make eco``, ``make fill``, ``make final`` and ``make gds`` need the routed
database. The GDS step was tried in a scratch build folder on the
global-routed database (cells, taps and supply, no signal wires). The bank
streamed as an empty cell and nothing else was missing:

::

    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

The filler stage first failed there (``DPL-0050 No fillers found for RVTN``),
because only LVT fillers were named. It now names fillers of every Vt in use.
The ECO and final stages have not been run on any database.
