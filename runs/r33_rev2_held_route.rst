r33 revision 2 with the untouched wiring held
=============================================

The ECO stage of ``1d42ef2`` on the same rebuilt 1.1 database as r32, in a
clone of ``5ad3328`` with that stage script, then the ECO rounds, fill, final
stage and ``make signoff-rev2``.

Route
-----

Every signal net that the patch did not touch was copied as special wiring and
marked special before ``global_route -end_incremental``, and released after the
detailed route::

    REV2 ECO nets rerouted 55: ...
    REV2 ECO held the wiring of 51897 nets for the route
    [INFO DRT-0199]   Number of violations = 490.
    [INFO DRT-0199]   Number of violations = 265.
    [INFO DRT-0199]   Number of violations = 260.
    [INFO DRT-0199]   Number of violations = 0.
    REV2 ECO ROUTE round 1: routed
    FINGERPRINT rev2_patch instances 54713, cell area 9651.7 um2, HPWL 331688.6 um, wire 377585.3 um, vias 545951, router violations 0, setup -, hold -
    ECO round 1 ss setup wns 32.8 ps tns 0.0 ps, hold wns 14.9 ps tns 0.0 ps
    ECO round 1 ff setup wns 234.3 ps tns 0.0 ps, hold wns 1.2 ps tns 0.0 ps
    ECO ROUNDS result r2_1_patch.odb after 0 repair rounds, met

The router started from 490 markers in place of 17,679 and took 4 iterations
and about 15 minutes in place of 27. No repair round ran.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed, 178 s
    PASS  routing      6 of 6 items passed, 401 s
    PASS  drc          3 of 3 items passed, 540 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 202 (at most 100)
    SIGNOFF FAIL tadley_pfs_rev2 (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

=====================  ==========  ============  ============
figure                 1.1 (r32)   rev 2 (r32)   rev 2 (r33)
=====================  ==========  ============  ============
cells added            -           24            24
cells moved            -           0             0
nets rerouted          -           25,735        202
setup at SS            +33.9 ps    +35.4 ps      +31.7 ps
hold at FF             +2.2 ps     +0.5 ps       +1.2 ps
power, workload        52.40 mW    52.40 mW      52.41 mW
power, locked traffic  75.32 mW    75.32 mW      75.33 mW
IR drop, workload      0.69%       0.69%         0.69%
IR drop, locked        1.26%       1.26%         1.26%
tree at SS             287.2 to    287.9 to      287.2 to
                       346.5 ps    348.0 ps      347.1 ps
=====================  ==========  ============  ============

Every own check passed: scan shift (16 chains, 8,431 flip-flops, chain 3 548
and chain 15 242 long), four-state reset with the revision-2 RTL and reset
bench, clock tree, Liberty views, LEF against GDS and abutment, and the
revision's LEF equals 1.1's. The IR drop in locked traffic passed with 1.26%
(8.85 mV) at 75.33 mW. ``make signoff-rev2`` ended with ``signoff rev2: 1
failed``, the sign-off run with its goal.

The 202 nets are the 55 touched ones, the 24 new ones among them, and 147
held nets whose wiring differs between the start and final DEF of the
``frozen`` check (for example ``_00124_``, the clock trunk ``clk_east`` and
the clock buffer net ``_44365_``), far from the new cells.

Third attempt (r34)
-------------------

A trial of the same stage with the held nets' guides removed after the
incremental global route (977 guides left for the router in place of
506,194), and the route stopped after its fifth iteration, in a third clone.
Every held net kept its wiring (``REV2 ECO held nets with other wiring after
the route: 0``), but the router could not clear 256 markers beside the fixed
copies, and ``signoff run --only frozen,routing`` on its final database read::

    PASS  frozen       7 of 7 items passed, 98 s
    FAIL  routing      4 of 6 items passed, 347 s
            fail shorts: 10 shorts: _02112_ to _09895_ on M2 at 33.514 22.059 um, _41889_ to eco_lost_value_y on M2 at 35.325 28.737 um, ...

with ``nets_rerouted`` 101 and 14 router markers. The shorts are real, so that
stage was not kept: the committed stage is r33's (``1d42ef2``). Three attempts
have now missed the goal, which stays in ``signoff/pending`` at r33's 202,
the best figure with a clean route. The cause is the detailed router's
handling of an already routed block: it reroutes what has guides and does not
leave room around wiring that it may not move.
