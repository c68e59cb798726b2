r28 power recovery towards release 1.1
======================================

Release 1.0.1 signs off at 73.0 mW on the workload (run r26). Release 1.1
must reach 70.0 mW or less with every other target kept and at least +20 ps
of setup slack at SS. We first found where the power goes, then judged each
change at the tree stage or the global route with OpenROAD's ``report_power``
on the workload's switching activity, and carried one change through routing
to ``signoff``.

Where the power goes
--------------------

``scripts/power_groups.py`` sums ``signoff``'s per-instance power of r26's
final database by group (``runs/excerpts/power_groups_r26.txt``). The main
rows:

====================================  ========  =======
group                                 mW        share
====================================  ========  =======
eight banks                           44.29     60.7%
clock tree buffers and gates          7.30      10.0%
correlator bank logic and registers   9.34      12.8%
elastic buffer registers and logic    5.04      6.9%
both rotators                         1.04      1.4%
repair buffers                        1.85      2.5%
hold buffers (3,531)                  0.65      0.9%
====================================  ========  =======

Of the banks' 44.29 mW, 43.04 mW is internal power of their clock pins. The
bank Liberty charges 1.345 pJ on every rising and falling edge of ``rclk``
and ``wclk``, whatever the enables, so each bank draws 5.38 mW at 1 GHz
while it is clocked. The leakage of all cells is 1.12 mW, 1.03 mW of it in
the banks, so Vt recovery has little to win.

The estimate before routing
---------------------------

``make stage-power`` simulates the workload bench on a stage's netlist with
Verilator (``scripts/workload_activity.sh``) and reads the SAIF into
``report_power`` on placement estimates (``scripts/stage_power.tcl``). At
least 99.0% of cell outputs are annotated from the simulation, and the
script fails under 95%. On r26's final database with its SPEF it reads
72.75 mW against ``signoff``'s 73.01 mW. The 0.26 mW gap is the banks'
``rdata_out`` nets, which OpenSTA leaves without activity because its
activity search does not follow the macro's clock-to-output arc. On r26's
tree stage it reads 72.69 mW.

Changes judged before routing
-----------------------------

All figures are at the tree stage (``4_cts.odb``, placement estimates,
nominal targets at SS) unless the row says otherwise.

=================================  =========  ============  ==============  ===========  ===========
change                             workload   hold buffers  clock window    setup SS     carried
=================================  =========  ============  ==============  ===========  ===========
r26, release 1.0.1                 72.69 mW   2,906         274.4 to 329.4  +1.2 ps      reference
bank clock gates (``071cd01``)     52.08 mW   3,185         274.2 to 338.1  +15.0 ps     yes
``repair_timing -recover_power``   51.90 mW   3,185         unchanged       -4.8 ps      no
late launch made to work           not run    3,068         266.7 to 347.7  +13.6 ps     no
scan chains by clock branch        51.94 mW   1,702         274.2 to 338.0  +15.0 ps     yes
=================================  =========  ============  ==============  ===========  ===========

- **Bank clock gates.** Each bank's read and write clocks pass a clock gate
  (``pfs_clock_gate``) enabled by the bank's own read or write enable, with
  ``test_mode`` opening it. The macro acts on enabled edges alone, so no
  output changes. The banks fall from 44.07 to 23.69 mW on the estimate
  (``runs/excerpts/power_groups_cts_r26.txt`` and
  ``power_groups_cts_gates.txt``). The gain comes from cycles without a bank
  access: the workload's enables are high in 52.5% of its cycles but in
  98.0% from the first read on, so locked traffic saves under 1 mW. The
  first gated tree aimed the gates for 45 ps from gate to pin and measured
  66 to 84 ps, which put the pins late and the tree at 273.7 to 360.2 ps. Aimed from
  the measured 75 ps, with 16 ps kept for the drift after the root delay
  decision, the tree came back to 274.2 to 338.1 ps (F12 in
  ``doc/design_review.rst``). The bench, coverage and mutants pass on the
  changed RTL (lines 98.4%, branches 97.1%, 30 of 30 and 20 of 20 mutants).
- **Power recovery** (``scripts/probe_recover_power.tcl``) moved 2,015 LVT
  and 1,429 SLVT cells to RVT for 0.18 mW and 4.8 ps of setup. Not carried,
  since the setup margin matters more for a second routing solution.
- **Late launch into the banks.** The tree stage's step that clocks the
  577 registers feeding the banks late finds none of them by name, because
  ``get_pins`` given a list of names with escaped brackets matches nothing
  (53 warnings RSZ-3015 in r26). Made to work, it removed 117 hold buffers
  but put the tree at 266.7 to 347.7 ps with 81.0 ps of skew, outside the
  window. Not carried (F15).
- **Scan chains by clock branch.** ``scripts/hold_buffer_paths.tcl`` traced
  r26's 2,906 tree-stage hold buffers (``runs/excerpts/hold_paths_r26.txt``):
  1,447 on scan links, 1,101 on input ports (1,024 of them
  ``smp_in_data`` into the correlator bank's word), 279 on bank pins and 74
  on one-cell links from the correlator bank's word into the elastic buffer.
  1,419 of the scan buffers sat on links between two branches of the tree
  (the free tree and the clock gates' branches), where the 5% clock derate
  on paths that split near the root gives 12 to 22 ps of skew at FF with
  almost no nominal skew. The chains now take each branch's flops together
  (``a8b323a``). The tree stage then inserts 1,702 hold buffers and the
  global route 124 (3,185 and 629 before), the cell area falls from
  9,767.3 to 9,625.5 um2 at the global route, which ends with no overflow,
  setup +7.3 ps and hold +4.1 ps. Scan shift passes on all 16 chains.

Not tried in this round, with the reason:

- The input port hold buffers (1,101) follow from the interface's minimum
  input delay of 0 ps against a capture clock with derate skew. A minimum
  input delay of 20 ps would leave 404 of them, but that changes the
  interface contract in ``doc/integration.rst``.
- Sinks per gate, gate and buffer sizes and the trunk of the clock network
  (7.15 mW) were not varied.
- No RTL change for data activity was made. The largest candidates are the
  correlator bank (9.2 mW in logic and registers on the estimate) and the
  elastic buffer's registers (4.7 mW), which stay busy in locked traffic.

The routed trial (bank clock gates)
-----------------------------------

``make BUILD=build/flow signoff NUM_CORES=6`` ran at ``071cd01`` (the
bank clock gates without the branch-ordered chains) in a build folder whose
global route had been made at 4 threads, from 11:43 UTC on the machine of
r24 to r27, with no other router running until the ECO had routed. The
sign-off goals of 1.1 (``bcf946f``) were added to the configuration before
its ``signoff`` started.

::

    FINGERPRINT drt instances 56311, cell area 9767.3 um2, HPWL 329579.0 um, wire 375319.7 um, vias 549673, router violations 0, setup -, hold -
    ECO round 1 ss setup wns 33.8 ps tns 0.0 ps, hold wns 5.9 ps tns 0.0 ps
    ECO round 1 ff setup wns 224.1 ps tns 0.0 ps, hold wns -2.7 ps tns -23.0 ps
    ECO nets rerouted 135
    ECO round 2 ss setup wns 28.3 ps tns 0.0 ps, hold wns 9.8 ps tns 0.0 ps
    ECO round 2 ff setup wns 217.4 ps tns 0.0 ps, hold wns 0.3 ps tns 0.0 ps
    CLOCK ECO extracted insertion 279.0 to 340.9 ps
    CLOCK ECO WARNING predicted insertion 279.0 to 340.9 ps is not within 280 to 350 ps with 5 ps margin
    FINAL ss setup wns 28.3 ps tns 0.0 ps, hold wns 9.8 ps tns 0.0 ps
    FINAL ff setup wns 217.4 ps tns 0.0 ps, hold wns 1.1 ps tns 0.0 ps

The detailed route ended with no violation, and the ECO met every figure
after one repair round. Two figures moved against r26:

- Setup at SS is +28.3 ps (r26 +60.9 ps), still on the ``smp_in_valid``
  input budget into the input stage's word counter, with the port's
  reference register clocked at 325.1 ps and the capture register 52.0 ps
  earlier. The goal of +20 ps holds with 8.3 ps to spare.
- The extracted clock tree starts at 279.0 ps, 1.0 ps under the window's
  280 ps. The tree stage predicted 274.2 ps on its estimate and took a 9.1
  ps offset from r17, where this tree read only 4.8 ps later once
  extracted. The clock stage only warned, since lifting the whole tree by
  one delay buffer would push its 340.9 ps end past its own margin.

Its ``signoff`` passed (``runs/excerpts/signoff_r28.txt``)::

    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================  ==================
figure                      r26 (1.0.1)         r28 (bank gates)
==========================  ==================  ==================
power on the workload       73.01 mW            52.50 mW
banks                       44.29 mW            23.92 mW
clock network               7.30 mW             7.10 mW
hold buffers                3,531 (0.65 mW)     3,880 (0.78 mW)
setup slack, every mode     +60.9 ps            +27.1 ps
hold slack, every mode      +0.3 ps             +1.07 ps
clock latency and skew, SS  336.0 ps, 53.0 ps   303.6 ps, 49.9 ps
static IR drop              1.26%               0.69%
die                         100.980 x 201.960   100.710 x 201.420
placed cells                53,189              53,051
==========================  ==================  ==================

The power table by group is ``runs/excerpts/power_groups_r28.txt``, beside
r26's ``power_groups_r26.txt``. The banks fall by 20.37 mW, all of it
internal power of their clock pins. The estimate at the tree stage
(52.08 mW) was 0.42 mW under the sign-off figure.

What went wrong in the run
--------------------------

- The die shrank to 100.710 x 201.420 um, because the floorplan sizes the
  outline from the netlist at 48% starting utilization and the changed
  netlist is smaller. A chip that abuts copies in a column needs the frozen
  outline, so the floorplan now keeps the frozen die and core
  (``DIE_WIDTH`` and ``CORE_WIDTH`` in ``flow/config.mk``), and fails where the
  cells would need a larger die. On the gated netlist it gives 100.980 x
  201.960 um again at 47.6% starting utilization, within the check's 48 +/-
  1%. The routed figures above are those of the smaller die.
- Only four own checks ran on this database (floorplan, placed design, Vt
  share and four-state reset, all passed). The run used the working
  checkout, and the branch-ordered scan chains were committed there while it
  ran, so the scan shift check's make found the stitch stage out of date and
  began to rebuild the flow from it. We stopped that rebuild after
  ``signoff`` had ended. ``signoff`` itself had copied the final database
  before the rebuild began. A trial run must use a clone of its own, as the
  release runs do.
- The sign-off goals of 1.1 were added after this ``signoff`` had started,
  so it judged only the lock's three goals. Its figures meet both new goals
  (52.50 mW, +27.1 ps).
- The extracted clock tree starts 1.0 ps under the window (above). The
  project's clock tree check did not run on this database.

The candidate of 1.1 before routing
-----------------------------------

A clean clone of ``5ce209b`` (bank clock gates, branch-ordered chains and
the frozen outline; ``make grt NUM_CORES=6``, 15:45 to 16:08 UTC) placed
at 100.980 x 201.960 um and gave these figures. It was not routed in this
session.

::

    CTS insertion 282.6 to 339.8 ps with 0 root delay buffers, port buffer BUFx12_ASAP7_75t_R, port delay none
    FINGERPRINT cts instances 54324, cell area 9621.8 um2, HPWL 329728.6 um, wire 0.0 um, vias 0, router violations -, setup ss wns 40.1 ps tns 0.0 ps, hold ff wns 4.6 ps tns 0.0 ps
    FINGERPRINT grt instances 54675, cell area 9647.4 um2, HPWL 331267.1 um, wire 0.0 um, vias 0, router violations -, setup ss wns 20.4 ps tns 0.0 ps, hold ff wns 4.6 ps tns 0.0 ps

The tree stage inserted 1,793 hold buffers and the global route 351, with
no overflow on any layer. The tree now has 11.7 ps of margin at the low end
of the window by the tree stage's own offsets and 2.2 ps at the high end,
where r28's extraction read 2.8 ps later than its tree stage.
