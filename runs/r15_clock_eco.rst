r15 clock insertion ECO and sign-off
====================================

The routed tree of r12 to r14 met its skew limit but came out about 20 ps
earlier on extracted parasitics than on the placement estimates it was built
on: 266.7 to 322.4 ps at SS against the 280 to 350 ps window. Every sink moved
by nearly the same amount (3,629 of 8,189 register clock pins arrived before
280 ps, and the latest sink was still 27.6 ps inside the ceiling), so the fix
is a delay common to the whole tree, made on the routed database.

Flow changes
------------

* ``flow/names.tcl`` now runs before the clock ECO (``5_4_names``). The tree's
  feed nets had the names of their buffers, and the SPEF reader could not
  attach 998 parasitic nodes of the ``bank_clock_feed_*`` and
  ``clock_gate_feed_*`` nets, so bank and gate arrivals read on the ECO's own
  SPEF were wrong until the nets were renamed.
* ``flow/clock_eco.tcl`` (``5_5_clock``) reads the extraction of the renamed
  database, made in a session of its own, and measures the window at SS with
  nominal delays, as ``scripts/check_clock_tree.tcl`` does. While the earliest
  sink lies less than 5 ps above the floor it puts a ``BUFx12`` between the
  port buffer and the west tap, the east tap and the gate feed. The lift of
  each buffer is its change on placement estimates, added to the extracted
  window. The buffer goes into free row space near the port buffer, so no
  other cell moves, and only the two nets it touches are routed again.
* ``flow/final.tcl`` also swaps the launching flip-flop to RVT where a hold
  buffer sits on a scan link (below).
* Fill (``5_6_fill``) and its extraction follow, and the final stage reads
  that SPEF.

Run
---

Stage by stage in ``build/flow`` from the ECO database of r12 (the same
content as r14's, whose ECO log gives identical figures)::

    CLOCK ECO extracted insertion 266.7 to 322.4 ps
    CLOCK ECO estimated insertion 273.0 to 332.8 ps
    CLOCK ECO clock_eco_delay_011027 at 4.806 122.04 um
    CLOCK ECO 1 delay buffers, predicted insertion 288.7 to 344.6 ps
    CLOCK ECO nets rerouted 2: clk_port6040 clock_eco_delay_010983
    CLOCK ECO router violations 0

The stage took 41 minutes, 34 of them in the detailed router at 26.6 GB
peak, most of that preparing the whole design's data for two nets. A first
run put the buffer beside the port buffer, where legalization moved 17 other
cells and 36 nets had to be routed again. It sat at 12 M1 and M2 spacing
markers over several passes and was stopped, and the buffer now goes into free
row space instead. The second run also sat at 12 markers for two passes before
it reached 0, so the first might have cleared as well; it was not run to its
end.

The final stage then found one scan link still short of hold at FF by 0.22 ps
(``accumulator_i[376]`` through hold buffer ``hold8201`` into
``g_shadow[4].group_i[56]/SI``). It had left the link alone, since its driver
was the RVT hold buffer and not a flip-flop. It now looks through the buffer
and swaps the flip-flop (setup slack 815 ps), and FF hold came back to
+1.0 ps::

    FINAL scan link flip-flops swapped to RVT 8
    FINAL ss setup wns 8.3 ps tns 0.0 ps, hold wns 5.8 ps tns 0.0 ps
    FINAL ff setup wns 216.3 ps tns 0.0 ps, hold wns 1.0 ps tns 0.0 ps

Clock tree check on the final database and SPEF
(``runs/excerpts/check_clock_tree_final.txt``)::

    CLOCK TREE nominal ss clk insertion 287.4 to 344.5 ps, skew 57.1 ps
    CLOCK TREE nominal ss bank clock pins 305.9 to 328.9 ps
    CLOCK TREE nominal ff clk insertion 167.7 to 206.9 ps, skew 39.2 ps
    CHECK CLOCK TREE PASS

The banks and their launching registers moved together, so the relation that
R12 sets up (banks early, launching registers late) is kept, but the bank pins
now sit near the middle of the window (305.9 to 328.9 ps) rather than at the
planned 285 ps.

Sign-off
--------

``signoff run signoff/tadley_pfs.toml -D build=build/flow --record -j 8`` on
the final database and GDS (``runs/excerpts/signoff_r15.txt``), 20 minutes::

    SIGNOFF PASS tadley_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ========================================
figure                     value
=========================  ========================================
setup slack, func SS       +14.4 ps
hold slack, func SS        +5.8 ps
hold slack, func FF        +1.0 ps
setup slack, shift SS      +455.1 ps
clock latency, skew        309.0 ps, 44.2 ps (sign-off's own measure)
port skew, clock slew      16.3 ps, 28.0 ps
power (workload)           73.2 mW, of which banks 44.3, clock 7.3
static IR drop             1.31% (9.2 mV) against 2%
router violations, DRC     0, 0 (18,913 markers in stock rules)
wire length, vias          368,449 um, 552,502
placed cells               53,856 (44,100 logic cells, 8,432 registers)
utilization                51.6%
coverage, mutants          98.4% lines, 97.1% branches, 30 of 30 and 20 of 20
=========================  ========================================

The own checks ran beside it, in the order and with the settings of
``make signoff`` (``CLOCK_TREE_DB`` and ``SCAN_SHIFT_DB`` on the final
database), and all 15 passed: floorplan, placed design, Vt share, four-state
reset, scan shift through all 16 chains of the final netlist, clock tree,
Liberty views (worst 0.48 ps over 3,948 arcs at each corner), abutment (80 of
80 joined, no new DRC marker) and each bad-input test
(``runs/excerpts/own_checks_r15.txt``). Only the stages from the names stage
on were run again. ``make signoff`` itself was not rerun in one piece on this
commit; r14 did that on the flow before the clock ECO.
