r04 placement
=============

This is the placed block on the designed floorplan, after the halo fix (r02) and
the scan enable fix (r03). The report is taken at SS with ideal clocks and
placement parasitics, with the scan flops, clock gates, 5% derates, 10% on the
banks and 30 ps of setup uncertainty in.

::

    setup wns 21.4 ps, tns 0.0 ps, failing endpoints 0
    hold wns 29.3 ps, failing endpoints 0
    cells 46263, without buffers and ties 42814, LVT 26.3%, RVT 61.4%, SLVT 12.3%

Results
-------

=============================  ===================  ==========================
item                           r03                  r04
=============================  ===================  ==========================
setup WNS, TNS                 +21.4 ps, 0          +21.4 ps, 0
hold WNS                       +29.3 ps             +29.3 ps
slew violations                8,326 (SE pins)      0
global placement overflow      0.099                0.099
design area (with banks)       9,125 um2            9,171 um2
cells (without taps)           46,119               46,263
=============================  ===================  ==========================

Worst path of each group:

============  =========  ===============================================================
group         slack      path
============  =========  ===============================================================
clk           21.4 ps    ``u_correlator_bank.g_correlator[10].u_correlator.swap`` to
                         ``u_correlator_bank.accumulator_q[479]``
in2reg        30.6 ps    ``smp_in_valid`` to ``u_input_stage.dwell_index[4]``
reg2out       238.9 ps   ``casc_sum_out_energy[4]`` to its port
bank_read     674.0 ps   bank 0 ``rdata_out[12]`` to ``u_elastic_buffer.read_data[12]``
bank_write    554.5 ps   ``u_elastic_buffer.bank_read_enable`` to bank 3 ``ren_in``
pclk          9373.4 ps  ``status_ack`` to ``u_apb_registers.snapshot[162]``
============  =========  ===============================================================

The worst register path starts at the registered pilot code
(``pilot_current_q[0]`` in ``pfs_correlator_bank``), which the netlist names
after the ``swap`` wire of correlator 10. It is broadcast to all 32 correlators
and drives 782 loads through 24 buffers, which costs about 180 ps before the sign
select and the 20-bit add. We suggest the RTL registers the pilot codes once for
each group of four to eight correlators, with a keep attribute so that synthesis
does not merge the copies again. Clock tree latency and routing will eat into the
21 ps, so this is the first path to watch.

The Vt mix is 12.3% SLVT, well under the 35% limit.

Checks
------

* ``make check-floorplan`` passes all items (utilization 47.9% at start).
* ``signoff run ... --early`` on the placed database with both SDCs passed lock,
  placement (taps), constrained, exceptions and sdc.
* Not checked yet: clock tree, routing, DRC, hold at FF, shift-mode slack and the
  scan chains, which are not stitched.
