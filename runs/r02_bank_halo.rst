r02 bank halo
=============

The first floorplan on the real netlist placed the banks as planned (west R0,
east MY, centred on the core height), but ``scripts/check_floorplan.py`` failed
on the halos and the keep-out:

::

    FAIL halo: u_elastic_buffer.g_bank\[0\].u_bank.u_macro 0.00 um on the west pin side
    FAIL keep-out: 996 cells inside the bank keep-out ['PHY_EDGE_ROW_112_3_Left_1448', ...]

Cause
-----

We gave each bank a one-sided halo on its pin edge, as a box of (left, bottom,
right, top). OpenDB stores the halo as a rectangle and normalizes it, so a left
margin of 4 um with a right margin of 0 became a right margin of 4 um. The halo
is also read in master coordinates, where the pins of both columns are on the
left. ``cut_rows`` followed the stored halos, so the rows of the east column ran
up to its pins, and the endcaps of those rows sat 20 nm from the bank edge.

Fix
---

Every bank now gets the 4 um pin halo on both sides. The back sides of the two
columns face each other inside the bank block, so the extra halo costs no rows.

=======================  ========================  ========================
item                     before                    after
=======================  ========================  ========================
west pin-side halo       0 um                      4 um
east pin-side halo       0 um (rows to the edge)   4 um
cells in the keep-out    996 endcaps               0
rows under 14 um         0                         0
=======================  ========================  ========================
