r11 clock tree on two trunks
============================

The tree of r10 missed the window at both ends. Tracing its latest sinks showed
the cause. The builder grows one tree over the whole register field, and its
branch points over the bank block are legalized to the block's west edge
(x = 37.7 um). The east half of the field then hangs on star nets that cross
the banks, up to 75 um long, and lands 30 to 60 ps after the west half. Its
clock gates sit on a separate macro tree that it balances against the
registers without counting the gates' own branches, so gated registers came
out 20 to 60 ps late as well.

We tried four changes in scratch folders on the r10 netlist (``3_3_scan.odb``
of commit ``3e8c524``), each a full tree stage, and judged each with
``scripts/check_clock_tree.tcl``:

* ``-balance_levels`` on the builder changed nothing.
* Moving every branch buffer to the centroid of its loads made the tree later
  and wider, because it broke the builder's equal branch lengths.
* Two taps, one for each half of the field (split at the middle of the bank
  block), each with its own tree (``-clk_nets``), and the clock gates hung
  directly on the tree at an arrival chosen from their measured branch delay.
  The halves agreed within 10 ps, but the gates' wires loaded the upper tree
  and moved the east half 25 ps later.
* The same trunk with the gates fed through one buffer for each chosen tree
  net (placed at the gates' centroid), a delay buffer at any gate whose
  registers still land early, and a buffer of its own beside each 25 fF bank
  clock pin.

The check now judges the window and skew at nominal delays and prints the
derated figures for the record. The architecture places the bank clocks at
285 ps, which would read 271 ps under the 5% early derate, so a window judged
on derated arrivals cannot hold the plan's own tree. OCV stays with the timing
checks of ``signoff``. The figures below are the check's, at SS on placement
estimates:

===================================  ======================  ======================
tree                                 nominal insertion, skew derated insertion, skew
===================================  ======================  ======================
r10, one tree                        278.8 to 409.0, 130.2   264.9 to 429.5, 164.6
branch buffers at load centroids     295.8 to 419.9, 124.1   281.0 to 440.9, 159.9
trunk, gates hung directly           269.3 to 376.1, 106.9   255.8 to 394.9, 139.1
trunk, gates fed                     267.7 to 347.6, 79.9    254.3 to 365.0, 110.6
trunk, gates fed and padded          270.5 to 340.6, 70.1    257.0 to 357.6, 100.6
===================================  ======================  ======================

In the last row the only sinks outside the window are the registers of two
shadow groups, which the feeds left about 10 ps early once the upper tree had
slowed. The flow's tree stage therefore pads the gates a second time against
the settled register mean.

The flow's tree stage, rerun on four threads in ``build/flow`` with that second
pass, added 27 gate delay buffers and no bank delay buffer, and met the window
and the skew limit on placement estimates::

    CTS free registers mean 302.6 ps after the gate delays
    CTS ss setup wns 13.4 ps tns 0.0 ps, hold wns 9.5 ps tns 0.0 ps
    CTS ff setup wns 219.6 ps tns 0.0 ps, hold wns 2.4 ps tns 0.0 ps
    CLOCK TREE derated ss clk insertion 266.5 to 357.6 ps, skew 91.2 ps
    CLOCK TREE nominal ss clk insertion 280.5 to 340.6 ps, skew 60.1 ps
    CLOCK TREE nominal ss bank clock pins 303.1 to 324.9 ps
    CHECK CLOCK TREE PASS

The bank clocks came out at 303 to 325 ps rather than the planned 285 ps,
because each bank buffer's hang point was chosen 20 ps ahead and the real
delay through the buffer and its wire was about 40 ps. They are still ahead
of their launching registers (skew buffers to 335 ps), and hold at FF was met
by repair. The check's bad-input test (``make check-clock-tree-negative``)
moves one bank read clock onto the port net and must fail the window.
