r14 make signoff from a clean checkout
======================================

``make signoff`` in a fresh clone of commit ``9bc6846``, with an empty HOME
and a build folder of its own, from the RTL to the GDS, the hand-off views,
the full ``signoff`` run (recorded with ``--record``) and every own check with
its bad-input test. It ran in one piece in 233 minutes, timed from the
files' dates: synthesis and placement 11, scan stitch and tree 10, global
route 9, detailed route 72, extraction and ECO 42, fill to GDS 8, views 4,
sign-off 32 and own checks 45 (on 4 threads, 12 for routing and 8 for
``signoff``, beside other work). The excerpt is
``runs/excerpts/make_signoff_r14.txt``::

    SIGNOFF PASS tadley_pfs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAILED check-clock-tree
    signoff: 1 failed

The lock check is not applicable in that clone, because no lock folder lies
beside it; it passes in the working checkout (r13). Every other figure equals
r13: the placed, scanned, clock tree, globally routed and detailed routed
databases are byte for byte those of the stage-by-stage build, and the ECO
log gives the same figures (hold -21.4 ps before, +5.0 ps at SS and +1.3 ps
at FF after, 1,890 nets rerouted, 0 router violations). The recorded
``runs/signoff.csv`` did not change.

The one failure is the project's clock tree check, as in r13::

    CLOCK TREE nominal ss clk insertion 266.7 to 322.4 ps, skew 55.7 ps
    FAIL insertion 266.7 to 322.4 ps, outside 280 to 350 ps

Every other own check and every bad-input test passed: floorplan, placed
design, Vt share, four-state reset, scan shift on the final netlist, Liberty
views, abutment.
