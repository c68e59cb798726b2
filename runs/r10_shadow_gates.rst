r10 shadow bank gates
=====================

In r08 the shadow bank's single clock gate drove 1,299 flip-flops. Its branch
was 220 ps deep, and the tree builder balanced every other branch against it
with delay buffers, so the registers' mean arrival came to about 409 ps at SS
and insertion reached 519 ps.

The shadow bank now has one gate for each group of four correlators (eight
gates of 160 flip-flops) and a small gate for the dwell record. The testbench
passes all 11 runs unchanged. The run was made in a separate build folder
(``make place scan-stitch cts BUILD=...``) on the scripts of this
commit.

::

    CTS gate u_correlator_bank.g_shadow\[0\].u_shadow_gate.u_icg registers mean 364.3 ps
    CTS gate u_correlator_bank.g_shadow\[7\].u_shadow_gate.u_icg registers mean 324.1 ps
    CTS free registers mean 349.5 ps
    CTS ss setup wns 15.5 ps tns 0.0 ps, hold wns 12.5 ps tns 0.0 ps
    CTS ff setup wns 215.4 ps tns 0.0 ps, hold wns 1.6 ps tns 0.0 ps
    CLOCK TREE ss clk insertion 264.9 to 429.5 ps, skew 164.6 ps
    CLOCK TREE ss bank clock pins 269.8 to 402.5 ps
    FAIL insertion 264.9 to 429.5 ps, outside 280 to 350 ps
    FAIL skew 164.6 ps over 80 ps

=====================================  ==================  ==================
item (SS)                              r08 on r06 netlist  r10
=====================================  ==================  ==================
insertion, earliest to latest          331.6 to 490.8 ps   264.9 to 429.5 ps
skew                                   159.1 ps            164.6 ps
gated branch means                     up to 409 ps        324 to 368 ps
setup WNS after repair                 +16.5 ps            +15.5 ps
hold WNS after repair (FF)             +4.8 ps             +1.6 ps
=====================================  ==================  ==================

At placement, with ideal clocks, the same netlist gives::

    setup wns 38.0 ps, tns 0.0 ps, failing endpoints 0
    hold wns 29.4 ps, failing endpoints 0
    group clk        worst    113.3 ps  u_cascade.sum_in_energy[7]$_SDFF_PP0_/QN -> casc_sum_out_energy[34]$_SDFF_PP0_/D
    group in2reg     worst     38.0 ps  smp_in_valid -> u_input_stage.word_number[4]$_SDFFE_PP0P_/D
    cells 47423, without buffers and ties 44100, LVT 25.9%, RVT 61.8%, SLVT 12.3%

The gated branches now sit around the free registers' mean, and the latest sink
came down by 61 ps, but the skew did not improve. The earliest and latest sinks
are both elastic buffer registers (``push_tag`` and ``head_tag``) next to the
banks, where the tree moves the bank clock pins early and the launching
registers late through added buffers. The window and the skew limit are still
missed. The next step is to place those skew buffers by arrival rather than by
leaf net, and to build the tree without the separate level that the builder
gives to clock gates.
