r16 clock wire calibration and tree stage attempts
==================================================

r16 is the forerunner of the closure pass: the clock wire parasitics of the
tree stage fitted to the routed extraction of r15, then a build of the new
flow (2:1 outline, per-load ties, planned ``scan_en`` and ``test_mode``
trees) to the tree stage on 4 threads, in which the tree stage was changed
three times. Its build folder was lost when the machine it ran on was
replaced, before the run reached global route, so the figures below are the
ones its stage logs printed while it ran; none of them can be reread. The
clean-checkout run r17 repeats every stage on the final flow and is the
record of the results.

Clock wire parasitics
---------------------

On the routed and extracted database of r15, the estimate of
``estimate_parasitics -placement`` was compared with the extraction for the
clock nets, at SS with nominal delays (window as
``scripts/check_clock_tree.tcl`` measures it):

=====================================  ====================  ===================
clock wire RC                          registers, ps          bank clock pins, ps
=====================================  ====================  ===================
extracted (r15 ``5_2_route.spef``)     266.7 to 322.4         284.3 to 306.7
estimate, 0.0193 ohm/um, 0.155 fF/um   263.6 to 321.1         280.6 to 301.9
estimate, 0.030 ohm/um, 0.155 fF/um    269.2 to 338.8
estimate, 0.040 ohm/um, 0.155 fF/um    274.9 to 356.0
=====================================  ====================  ===================

The extracted clock wire capacitance was 0.90 of the estimate at M5's
figure, so the capacitance was set to 0.155 fF/um; the resistance stays at
M5's 19.3 ohm/um (``flow/load.tcl``, ``flow/load_corners.tcl``). Higher
resistance only stretched the late end. The fit then puts the estimate 1 to
5 ps early against the extraction at both ends, where the tree of r12 to r15
was built about 20 ps late.

The same comparison found the second cause: the nets that ``insert_buffer``
adds to the tree (feeds, pads, root delay) are signal nets, and
``estimate_parasitics`` gave them the signal wire figures, which put the port
net alone 7.5 ps later at the tree stage than at global route. The tree
stage now marks every net from the ``clk`` port through buffers and clock
gates as a clock net before each estimate (``estimate_clock_tree`` in
``flow/cts.tcl``).

Planned fanout trees
--------------------

``flow/fanout_tree.tcl`` builds the ``scan_en`` and ``test_mode`` trees at
global placement by clustering the loads by location, in place of the
repair chains of r15:

==============  =======  ======  =======  =========================  ==============
net             loads    levels  buffers  arrival, estimate at SS    max slew
==============  =======  ======  =======  =========================  ==============
``scan_en``     8,428    6       322      475 to 588 ps              127.8 ps
``test_mode``   24       3       5
==============  =======  ======  =======  =========================  ==============

The chain that repair had built for ``scan_en`` in the same build before
this change was up to 24 buffers deep, 144 buffers, with arrivals from 103 to
2,184 ps. ``repair_design`` adds nothing to the tree nets.

Tree stage attempts
-------------------

Each attempt changed ``flow/cts.tcl`` at a cause read off the previous one's
per-sink arrivals (registers and bank pins at SS, nominal, on the stage's own
estimate):

1. Root delay before the clock gates, sized on the register arrivals right
   after the tree: 278.0 to 350.1 ps. The gate feeds, placed afterwards,
   loaded the upper tree, and the ``shadow[0]`` gate came out 34 ps late.
2. Root delay after the gate delays (two ``BUFx12``): 282.1 to 357.4 ps. The
   bank feed buffers were hung on gate feed and pad nets, which slowed the
   ``shadow[2]`` gate's registers to the top of the window.
3. Gate feed and pad nets skipped when a bank feed is hung; gate feeds that
   still land late hung again on an earlier net by their measured lateness;
   bank feeds hung again twice by their measured lateness; a final guard
   after repair that measures the window as the clock tree check does and
   adds or takes out one root buffer where that brings it inside with margin
   at both ends. Before the root delay the registers spanned 279.5 to
   316.9 ps. The run was cut off inside this stage, and r17 runs it in full.

The clock ECO on the routed database (``flow/clock_eco.tcl``) stays as a
guard: it acts only if the extracted window starts below 280 ps and a buffer
keeps its end below 350 ps.
