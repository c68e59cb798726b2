r13 full sign-off run
=====================

``signoff run signoff/tadley_pfs.toml -j 9 --record`` on the final database
and GDS of r12 (``build/flow``), in ``func`` and ``shift`` at SS, TT and FF,
with parasitics that ``signoff`` extracts itself. It took 21 minutes::

    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in the run that writes ``runs/signoff.csv``.
No configuration freezes anything, ASAP7 has no antenna rules, no view is
listed as rebuilt, the block has one level and no fault is planted.

=========================  ========================================
figure                     value
=========================  ========================================
setup slack, func SS       +15.4 ps
hold slack, func SS        +4.9 ps
hold slack, func FF        +0.8 ps
setup slack, shift SS      +455.1 ps
clock latency, skew        287.6 ps, 44.3 ps (sign-off's own measure)
port skew, clock slew      16.2 ps, 28.0 ps
power (workload)           73.2 mW, of which banks 44.3, clock 7.3
static IR drop             1.31% (9.2 mV) against 2%
router violations, DRC     0, 0 (18,903 markers in 14 stock rules)
wire length, vias          368,454 um, 552,507
placed cells               53,855 (44,100 logic cells, 8,432 registers)
utilization                51.6% (cells, taps and banks over the core)
coverage, mutants          98.4% lines, 97.1% branches, 30 of 30 and 20 of 20
=========================  ========================================

What the run left out, from its own notes:

* The DRC deck ran on 47 of the die's 231 windows. Other windows can be drawn
  with ``--seed``.
* The banks have no layout (``fakeregfile_128x64``), so DRC and LVS take them
  as their LEF pins.
* Bank power is only what their Liberty states, so power and IR drop are
  estimates. Activity comes from a run without cell delays, so glitch power is
  left out.
* Paths that touch a bank use its typical view, derated by 10%.

The project's own clock tree check on the same database and SPEF
(``make check-clock-tree CLOCK_TREE_DB=build/flow/6_final.odb``) fails the
window at its early end::

    CLOCK TREE nominal ss clk insertion 266.7 to 322.4 ps, skew 55.7 ps
    CLOCK TREE nominal ss earliest smp_out_data[111]$_DFF_P_/CLK, latest u_correlator_bank.g_shadow[0].group_q[40]$_SDFF_PP0_/CLK
    CLOCK TREE nominal ss bank clock pins 284.3 to 306.7 ps
    CLOCK TREE derated ss clk insertion 253.4 to 338.5 ps, skew 85.1 ps
    FAIL insertion 266.7 to 322.4 ps, outside 280 to 350 ps

On placement estimates the same tree met the window (280.5 to 340.6 ps, r11).
Extracted wires are faster than the M5 estimate, and the whole tree moved
about 15 ps earlier while its skew fell. A delay common to both trunk taps
would move every sink by the same amount and is the next change. It is listed
in ``signoff/pending``.
