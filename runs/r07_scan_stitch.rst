r07 scan stitching
==================

The scan stage before placement swaps every DFFHQN for its SDFH twin and ties
each SI to the flop's own QN. ``flow/scan_stitch.tcl`` now builds the 16 chains
on the placed database (``3_2_detail_place.odb`` to ``3_3_scan.odb``). This run
and r08 to r10 were made on the netlist from before the per-correlator
registers of r06 (9,200 um2 placed, +26.3 ps at SS).

Chains
------

Each scan flop is traced back through buffers and clock gates to its clock
port. The clk flops are sorted in a serpentine over bins one row pair high
(5.4 um), west to east in even bins and east to west in odd ones, and the order
is cut into 15 equal chains. The pclk flops (the APB side) form chain 15. A
chain that would end on a synchronizer's first stage (``u_*sync*.meta``) ends
on the flop before it instead. The reset synchronizers' DFFASRHQN flops were
never swapped, so they are on no chain.

Each ``scan_in`` and ``scan_out`` port gets a BUFx2 beside its pin. The 16
``scan_out`` ports shared one TIELO net, and that tie is removed with its net.

=========  =====  ==========  ==========
chains     clock  flops       length
=========  =====  ==========  ==========
0 to 14    clk    8,067       537 or 538
15         pclk   241         241
=========  =====  ==========  ==========

The stage checks that no SI is left on its own QN and that no chain ends on a
first stage. It does not simulate a shift. That check (``scripts/check_scan_shift.sh``)
belongs to the test suite.

Timing after stitching
----------------------

With ideal clocks and placement parasitics:

::

    ss setup wns -103.5 ps, tns -114.4 ps, hold wns 29.3 ps
    ff setup wns 97.1 ps, tns 0.0 ps, hold wns -9.8 ps, tns -208.1 ps
    scan_out[14] (output)                 470.00  573.50 -103.50 (VIOLATED)

The setup miss is the wire from the last flop of chain 14 to its port buffer on
the west edge, and the fast-corner hold misses are direct QN to SI hops. Both
are left to the clock tree stage, where ``repair_design`` buffers the long scan
wires (26 buffers on 9 nets) and hold repair covers the hops.

=============================  ===============  ===============
item                           placed           stitched
=============================  ===============  ===============
setup WNS at SS (ideal)        +26.3 ps         -103.5 ps
hold WNS at FF (ideal)         not run          -9.8 ps
design area                    9,200 um2        9,202 um2
=============================  ===============  ===============

The chains are cut by location only, without regard to the clock tree that is
built later. Neighbours on different leaf nets or gated branches see the full
skew on their QN to SI hop, which cost most of the hold buffers of r08.
Reordering each chain by leaf net after the tree is built was not tried.
