r06 per-correlator registers
============================

After r05 the four-state reset check found ``smp_out_frame`` unknown after
reset, and the worst placed paths still started at single flip-flops that fed all
32 correlators. Three changes went into this run.

* ``smp_out_frame`` now resets with the rest of the buffer's control.
* The core reset no longer enters the accumulator loop. Each correlator has its
  own registered clear, which also carries the reset.
* Each correlator's pilot code, enable and clear registers are kept apart in
  synthesis. In r05 the per-correlator pilot codes of the RTL had been merged by
  ``opt_merge`` into one flip-flop that drove about 60 loads through three
  buffers (268 ps before the sign select). ``flow/synth.tcl`` now sets the keep
  attribute on those registers after ``proc``. A keep on the wires alone, and
  one on a module that ``read_slang`` had already flattened, did nothing: the
  attribute has to be on the ``$dff`` cells of the flattened design.

The testbench passes all 11 runs, and the reset check passes. This run was made
in a separate build folder on the same scripts (``make place timing
BUILD=...``).

Results
-------

::

    setup wns 14.7 ps, tns 0.0 ps, failing endpoints 0
    hold wns 29.3 ps, failing endpoints 0
    group clk        worst    103.1 ps  u_cascade.slot_valid[1]$_SDFF_PP0_/QN -> u_elastic_buffer.excess[4]$_SDFF_PP0_/D
    group in2reg     worst     14.7 ps  smp_in_valid -> u_input_stage.word_number[0]$_SDFFE_PP0P_/D
    cells 47650, without buffers and ties 44333, LVT 25.7%, RVT 62.1%, SLVT 12.2%

==============================  ============  ============  ============
item                            r05           keep on code  r06
                                              and enable
==============================  ============  ============  ============
setup WNS at SS (all groups)    +34.8 ps      +44.9 ps      +14.7 ps
worst register path (clk)       +34.8 ps      +44.9 ps      +103.1 ps
worst in2reg path               +65.9 ps      +46.3 ps      +14.7 ps
hold WNS (ideal clocks)         +29.3 ps      +29.3 ps      +29.3 ps
logic cells                     43,085        44,248        44,333
design area (with banks)        9,199 um2     -             9,299 um2
==============================  ============  ============  ============

The register paths now have 103 ps to spare, and the correlator loop is off the
top of the list. The worst path is now ``smp_in_valid``, which reaches the input
stage's word counter through 30 loads before any register (450 ps of input delay
leaves 550 ps). The slack is positive, so we leave it. Registering the valid at
the pin would move every cycle of the plan's timing table by one, which the
RTL would then take back from the spare squaring stage.
