r12 detailed route, ECO and GDS
===============================

Two changes made detailed routing converge where r09 had stopped with 18,254
markers after its first pass. Global route now runs ``pin_access`` first, so
that it plans to the access points that the detailed router uses, and the
routing stages run on a pinned 12 threads. A rehearsal on the r10 tree,
in a separate build folder, routed to zero markers in six passes and 63 minutes, at
21 GB peak.

The run of record is ``make gds`` in ``build/flow`` on the frozen RTL and the
tree of r11. Global route had no overflow and was repaired to +2.35 ps setup
and +5.05 ps hold (228 hold buffers). The detailed router took 78 minutes::

    pass       0       1      2     3    4   5   6   7
    markers    17,848  2,851  2,314  141  14  2   2   0

    Total wire length = 366305 um.
    Total number of vias = 548989.

ECO
---

The rehearsal's sign-off run found two misses that the stage scripts did not
see. One tie cell (``TIEHIx1``) drove all 519 asynchronous set pins and
synchronizer inputs, with 0.40 ns of slew against the 0.32 ns limit, and 16
endpoints missed hold at FF by up to 1.9 ps on extracted parasitics. The ECO
stage now gives every tie load a tie cell of its own and repairs hold on the
extracted SPEF.

The first ECO attempt extracted parasitics in the same session before routing
again. Extraction drops the router's patches, and the router then found over a
million markers in its first pass, so that run was stopped. Extraction now runs
in a session of its own (``flow/extract.tcl``), the ECO reads its SPEF, and the
database is written before the closing extraction. Extracted timing before the
ECO::

    ECO before ss setup wns 12.3 ps tns 0.0 ps, hold wns -21.4 ps tns -244.0 ps
    ECO before ff setup wns 218.9 ps tns 0.0 ps, hold wns -19.5 ps tns -2415.5 ps
    ECO nets rerouted 1890

The ECO added 518 tie cells and 544 hold buffers, rerouted 1,890 nets in five
passes (959, 281, 260, 3 and 0 markers) and ended with::

    ECO after ss setup wns 10.6 ps tns 0.0 ps, hold wns 5.0 ps tns 0.0 ps
    ECO after ff setup wns 217.6 ps tns 0.0 ps, hold wns 1.3 ps tns 0.0 ps

Final stage
-----------

A first sign-off run on this database stopped in every check that reads the
netlist. The tree stage had named 23 feed nets after the buffers that drive
them, so the Verilog held a wire and an instance of one name, and the same
nets read no parasitics. ``flow/names.tcl`` renames them. The same run found
hold at FF missed by 3.0 ps from ``scan_in[4]`` to the first flop of its
chain, whose clock arrives 40 ps after the mean, so the 16 scan input buffers
take the RVT flavour of the same footprint. With the feed nets' parasitics read,
seven scan links between correlator and shadow flops missed hold by up to
0.8 ps, and ``flow/final.tcl`` gives their launching flops the RVT flavour
where setup at SS has more than 30 ps. Neither change needs new wires::

    FINAL scan link flip-flops swapped to RVT 7
    FINAL ss setup wns 10.6 ps tns 0.0 ps, hold wns 4.9 ps tns 0.0 ps
    FINAL ff setup wns 217.6 ps tns 0.0 ps, hold wns 0.8 ps tns 0.0 ps

These figures are OpenROAD's on its own extraction. The sign-off figures are in
r13.

GDS
---

The stream-out put the port shapes on the pin datatype only. The abutment check
found that the router ends the cascade wires 0.13 to 0.14 um short of the die
edge, so two abutted copies met in pin shapes but not in drawn metal.
``scripts/gds_pins.py`` now draws every top-level pin shape on its metal layer
after the stream-out.
