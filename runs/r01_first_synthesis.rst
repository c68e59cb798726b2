r01 first synthesis
===================

The first synthesis of the full RTL ran with ``HYPOTHESES`` at its default of 32,
through ``flow/synth.tcl`` at the WC (SS) corner. Flops are mapped with DFFHQx4
barred, clock gates are inferred ahead of flop mapping, and ABC maps on LVT, RVT
and SLVT with no adder map.

Result
------

The logic count leaves out buffers and ties, as the sign-off size check does.

=============================  =========
item                           count
=============================  =========
cells                          47,836
buffers and ties               4,027
logic cells                    43,809
DFFHQNx1 flops                 8,279
DFFASRHQNx1 (reset syncs)      4
ICGx1 clock gates              17
fakeregfile_128x64             8
area with banks                8,414 um2
=============================  =========

The plan estimated about 6,600 flops and 20,000 logic cells. The design has 8,279
flops and about 35,500 other logic cells.

Choice of HYPOTHESES
--------------------

The correlator bank grows with ``HYPOTHESES``, so the largest legal value gives
the largest count. At 32 the count is 43,809, which is about 6,200 cells (12%)
short of 50,000. We keep 32, since it is the legal value nearest to 50,000, and
the planned size is corrected to about 44,000 cells rather than padded.
``flow/synth.tcl`` therefore passes no parameter.

Later syntheses on updated RTL gave 44,057 and then 42,822 logic cells at the
same setting, with 8,308 flops and 16 clock gates.

Outline
-------

The floorplan stage counts each DFFHQN at the area of its SDFH twin, because the
swap happens before placement. With 6,859 um2 of cells and 2,247 um2 of banks at
48% the core is 97.4 x 194.9 um. The current netlist (6,800 um2 of cells) gives
97.1 x 194.4 um.
