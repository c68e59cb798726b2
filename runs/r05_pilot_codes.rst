r05 pilot codes and supply pins
===============================

Two changes followed r04. The first is in the RTL, the second in the placement
stages.

Pilot codes
-----------

In r04 the worst register path began at the one registered pilot code that fed
all 32 correlators (782 loads through 24 buffers, about 180 ps) before the sign
select and the 20-bit add. Each correlator now selects its reference pilot and
registers the 2-bit code beside itself (``code_q`` in ``pfs_correlator_bank``,
kept apart with a keep attribute). The broadcast pilot bus then has a whole cycle
to reach the 32 registers. The timing of the accumulators is unchanged, and the
testbench passes all 11 runs as before.

Supply pins of new cells
------------------------

``flow/check_placed.tcl`` was run on the r04 database and failed::

    FAIL supply pin input8315/VDD is on no net
    FAIL 6894 supply pins are on no net
    CHECK PLACED FAIL 1

The buffers that ``buffer_ports``, ``repair_design`` and ``repair_timing`` insert
after the power grid stage had no supply connections. ``global_connect`` now
runs at the end of global and detailed placement, and the check passes.

Results
-------

::

    setup wns 34.8 ps, tns 0.0 ps, failing endpoints 0
    hold wns 29.3 ps, failing endpoints 0
    group clk        worst     34.8 ps  rst$_DFF_P_/QN -> u_correlator_bank.accumulator_q[538]$_DFF_P_/D
    cells 46548, without buffers and ties 43085, LVT 26.7%, RVT 58.3%, SLVT 15.1%

=============================  ===================  ==========================
item                           r04                  r05
=============================  ===================  ==========================
setup WNS, TNS at SS           +21.4 ps, 0          +34.8 ps, 0
hold WNS (ideal clocks)        +29.3 ps             +29.3 ps
worst clk path start           pilot code           core reset ``rst``
supply pins on no net          6,894                0
global placement overflow      0.099                0.193
design area (with banks)       9,171 um2            9,199 um2
cells (without taps)           46,263               46,548
logic cells                    42,814               43,085
=============================  ===================  ==========================

The worst path now starts at the core reset register and reaches the
accumulators through a 460 ps buffer tree, because ``rst`` also clears the
accumulators directly. Folding the reset into the registered clear of the
correlator bank would take it off that path. We leave that for the changes
that the clock tree and routing runs call for.

``signoff run --early`` on this database passes lock, placement (taps),
exceptions, constrained and sdc in both modes. The floorplan checker passes
(start utilization 47.94%), and both own checks fail on their deliberately bad
inputs (``make check-negative``). Nothing after placement was run here: clock
tree, routing, hold at FF and shift-mode slack are still open.
