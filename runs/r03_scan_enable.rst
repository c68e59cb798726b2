r03 scan enable buffering
=========================

The first placement of the real netlist met setup and hold at SS with ideal
clocks, but the timing report listed 8,326 slew violations:

::

    setup wns 21.4 ps, tns 0.0 ps, failing endpoints 0
    hold wns 29.3 ps, failing endpoints 0
    occupancy_error$_SDFF_PP0_/SE         320.00 83915.66 -83595.66 (VIOLATED)

Cause
-----

The scan stage ties every SE pin to ``scan_en``, one net of 8,308 loads. The
functional SDC holds ``scan_en`` and ``test_mode`` at 0, and neither
``buffer_ports`` nor ``repair_design`` touches a net under case analysis. The
net was left unbuffered, with an 84 ns slew.

Fix
---

We tried two ways of buffering the test controls.

* Freeing both controls for the whole of placement let ``repair_timing`` see the
  shift paths at the 1 GHz period. It built a chain of about 60 slew buffers
  (3.2 ns) to the SE pins and started repairing it, at -2,310 ps WNS and
  -18,345 ns TNS. We stopped that run.
* ``repair_design -buffer_gain 4`` rebuffered 20,257 nets with 10,944 buffers,
  18% more area, so it was dropped as well.

The global placement stage now places with the functional SDC, then frees
``scan_en`` and ``test_mode`` for ``buffer_ports`` and ``repair_design`` only.
Detailed placement, setup repair and the timing report keep the functional case
analysis.

The ``scan_en`` net now has 141 buffers for its 8,308 SE pins, up to 19 deep,
and ``test_mode`` has 3 buffers for its 16 clock gates. That distribution comes
from slew repair and is not a balanced tree. Shift timing on it was not checked
at this stage (the shift budget leaves 6 ns after the 4 ns input delay), and it
should be rebuilt as a tree when the chains are stitched.
