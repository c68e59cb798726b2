r32 revision 2 as an ECO on a rebuilt 1.1
==========================================

Release 1.1 was rebuilt from a clean clone of ``8eecdc3`` (the same build
inputs as ``a02ddc0``; later commits change records only) with
``make signoff NUM_CORES=6``, on an AMD EPYC host. Revision 2 then ran on its
final database in a second clone (``409f2ad`` with the final-stage fix of
``681ffaf``), whose ``build/flow`` was a copy of the rebuilt one.

1.1 rebuilt
-----------

Every stage's fingerprint equals r30's line for line, from the floorplan to
the final stage, although r30 ran on an Intel Xeon host
(``runs/excerpts/fingerprints_r30.txt``)::

    FINGERPRINT drt instances 54675, cell area 9647.4 um2, HPWL 331267.1 um, wire 377185.8 um, vias 545593, router violations 0, setup -, hold -
    FINGERPRINT eco instances 54689, cell area 9648.4 um2, HPWL 331286.8 um, wire 377138.6 um, vias 545210, router violations 0, setup ss wns 33.5 ps tns 0.0 ps, hold ff wns 2.2 ps tns 0.0 ps
    FINGERPRINT final instances 350934, cell area 18028.8 um2, HPWL 331286.8 um, wire 377138.6 um, vias 545210, router violations -, setup ss wns 33.5 ps tns 0.0 ps, hold ff wns 2.2 ps tns 0.0 ps

``make signoff`` ended with ``signoff: 0 failed`` and status 0 in 134 minutes,
and ``make handoff`` with status 0::

    SIGNOFF PASS tadley_pfs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the figures of r30 (52.401 mW, setup +33.9 ps, hold +2.2 ps). The lock
check had no locked copy to compare with in the clone's folder, so it stood as
not applicable. The rebuilt database is therefore the start that revision 2
is meant to have.

IR drop at the SRAM power of the limit
--------------------------------------

The IR drop of r30 (0.69%) rests on the power of the whole workload, in which
the gated banks average about 3.0 mW each. ``signoff/tadley_pfs_locked.toml``
counts the workload's activity from 4,500 to 9,200 ns, after the first lock
(about 4,400 ns) and before the last line of the vectors, where every bank
reads and writes in every cycle. ``signoff run ... --only power,ir`` on the
rebuilt final database::

    PASS  power        4 of 4 items passed, 217 s
            note: activity is counted from 4500 to 9200 ns of the run's 9517.5
    PASS  ir           2 of 2 items passed, 410 s
    figures: power_mw=75.322 ... macro_power_mw=44.523 ... ir_drop_pct=1.264 ir_drop_mv=8.850

Every bank draws 5.54 to 5.60 mW in the window (``power/instances.tsv``), above
the 4 mW per SRAM of the limit, and the drop is 1.26% against 2%. The banks'
power is what the kit's Liberty states for the ``fakeregfile_128x64`` model, so
these are estimates.

========================  ==================  =====================
1.1 final database        whole workload      locked traffic
========================  ==================  =====================
power                     52.40 mW (r30)      75.32 mW
banks                     23.92 mW (r30)      44.52 mW
static IR drop            0.69% (r30)         1.26% (8.85 mV)
========================  ==================  =====================

The ECO
-------

``flow/rev2_eco.tcl`` on the rebuilt final database::

    REV2 ECO u_core_control.lock_lost$_SDFF_PP0_ on clock net clknet_leaf_184_clk_west, scan chain _03807_ -> u_core_control.lock_lost$_SDFF_PP0_ -> u_core_control.tag_sticky$_SDFF_PP0_
    REV2 ECO status_held\[10\]$_SDFFE_PP0P_ on clock net clknet_leaf_184_clk_west, scan chain _01852_ -> status_held\[10\]$_SDFFE_PP0P_ -> status_held\[9\]$_SDFFE_PP0P_
    REV2 ECO u_apb_registers.snapshot\[10\]$_SDFFE_PP0P_ on clock net clknet_4_13_0_pclk_regs, scan chain _04452_ -> u_apb_registers.snapshot\[10\]$_SDFFE_PP0P_ -> u_apb_registers.snapshot\[9\]$_SDFFE_PP0P_
    REV2 ECO legalised 24 new cells with 1 site of padding, every start cell locked
    REV2 ECO PIN ACCESS round 1: 24 changed cells, 153 with their neighbours, 0 of their pins and 0 other standard cell pins without an access point
    REV2 ECO nets rerouted 55: ...
    REV2 ECO ROUTE round 1: routed
    FINGERPRINT rev2_patch instances 54713, cell area 9651.7 um2, HPWL 331688.6 um, wire 377602.4 um, vias 546265, router violations 0, setup -, hold -
    ECO round 1 ss setup wns 34.3 ps tns 0.0 ps, hold wns 14.8 ps tns 0.0 ps
    ECO round 1 ff setup wns 231.7 ps tns 0.0 ps, hold wns 0.5 ps tns 0.0 ps
    ECO ROUNDS result r2_1_patch.odb after 0 repair rounds, met
    FINGERPRINT final instances 350860, cell area 18028.8 um2, HPWL 331688.6 um, wire 377602.4 um, vias 546265, router violations -, setup ss wns 34.3 ps tns 0.0 ps, hold ff wns 0.5 ps tns 0.0 ps

The router's incremental pass started from 17,679 markers over the whole block
and ended with none after 27 minutes (12 threads, 21.6 GB at its peak). The
first ECO round met every figure on its extraction, so no repair ran and no
start cell was resized. The final stage swapped no scan-link flip-flop. The
patch stage ran twice on the same start, and both runs gave the same
fingerprint.

Sign-off
--------

``make signoff-rev2`` on this database passed every own check (scan shift, the
four-state reset on the patched RTL and reset bench, clock tree, Liberty, LEF
against GDS, abutment) and the IR drop in locked traffic, and the revision's
LEF equals 1.1's. The sign-off run failed one goal::

    PASS  frozen       7 of 7 items passed, 162 s
            note: clock_tree: frozen.except allows 3 changes
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 25735 (at most 100)
    SIGNOFF FAIL tadley_pfs_rev2 (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

with 24 cells added, none removed, resized or moved, setup +35.4 ps, hold
+0.5 ps at FF, 52.40 mW on the workload and 75.32 mW with 1.26% of IR drop in
locked traffic.

The cause is in the incremental global route. On the same database, a count of
the nets that have wiring after each step of the stage reads 51,928 up to
``global_route -end_incremental`` and 0 after it, so the detailed router routed
the whole block again from its guides (17,679 markers at its first iteration).
The same holds for the ECO stage of 1.1, whose route of a few dozen nets also
took the whole block. The fix (``1d42ef2``, run r33) holds the wiring of every
untouched net through both routes.

Two mistakes of the trial set-up cost time and are not faults of the flow. The
final stage first stopped on ``FINAL_SPEF``, which the stage macro passed to
``mkdir`` (fixed in ``681ffaf``). And the copied 1.1 build had its dates moved
forward so that ``make`` would not rebuild it in the new clone, which put the
start database's date after the patch's, so ``make`` ran the patch again, as
finding R2-1 (``doc/design_review.rst``) says it must for a changed start.
