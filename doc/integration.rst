Tadley-PFS integration notes
============================

The chip uses eight copies of ``tadley_pfs`` in two columns of four, one column
per polarization. The copies of a column abut north to south and talk only
through their cascade pins. The block is handed over as GDS, LEF, Liberty views,
netlist, SPEF and SDC, and this note gives what the chip, the resampler and the
equalizer must provide and what they may assume.

Lane model
----------

Each copy must receive one contiguous sub-stream of its polarization: lane 0 of
word w + 1 is the symbol that follows lane 31 of word w. The four sub-streams of
a column share one symbol clock and one block framing, and each may have its own
carrier phase. The equalizer receives the same sub-streams back, realigned so
that lane 0 of every output word is a pilot.

The resampler must not interleave the four copies symbol by symbol. With an
interleaved stream a pilot-aligned word would need lanes of the next copy, and no
port carries them.

Resampler contract
------------------

* ``rsm_phase`` is a signed fraction of a symbol, 2^-16 symbol per step, in the
  range -1/2 to just under +1/2. A positive phase samples later.
* A new phase applies to the first valid word sent at least ``SLIP_LATENCY``
  cycles after ``rsm_phase_valid`` is high. A slip request comes with a new
  phase that has wrapped by one symbol, and both apply to that same word (the
  slip word).
* The wrap is the slip. The resampler applies the wrapped phase as it is, so
  sampling moves by one symbol: one sample instant is skipped (drop) or sampled
  twice (repeat). It must not add a whole-sample step of its own to keep the
  timing continuous, because the block has already moved its alignment.
* After every 32 drops the resampler leaves one idle input cycle
  (``smp_in_valid`` low). The block then outputs the extra word that the lost
  pilot leaves behind.
* Every copy of a column must see the same ``smp_in_valid`` in every cycle,
  including that idle cycle. Dwells count valid words but the cascade adds
  partials at fixed cycle offsets, so a valid pattern that differs between copies
  splits their dwells and the column loses lock.

Column
------

* Tie the first copy's ``casc_sum_in_*`` and the head's ``casc_dec_in_*`` low.
* After reset every copy is a column of one. Write CHAIN (position and length)
  to every copy, then write CONTROL.RESTART to any copy. The head answers with a
  sweep start, and the column locks within one sweep plus a few hundred cycles.
* Write DWELL, DEPTH and SLIP_LATENCY to every copy before the restart, because
  they act only at a sweep start.
* A core reset of one copy needs no action: that copy raises a resync request
  once it has reloaded its configuration, and the head restarts the sweep.

Resets
------

``rst_n`` (core, on ``clk``) and ``presetn`` (APB, on ``pclk``) are
asynchronous and active low. Each is asserted at once and released through its
own reset synchronizer and two more flip-flops of its domain, so the logic
leaves reset on the fourth edge of its clock after the pin rises. Every other
register resets synchronously, so each clock must run while its reset is low.

At power-up we assert both resets with both clocks running and hold them for at
least 8 ``pclk`` cycles, as the four-state reset check does. They may be
released in either order. The four-state check releases ``rst_n`` first, and
the column test releases ``presetn`` first. Then the column is set up as above.

============  ====================================================================
reset alone   effect
============  ====================================================================
``rst_n``     ``smp_out_valid``, ``rsm_*``, the cascade valids and
              ``casc_sum_out_resync`` go low, and ``smp_in_*`` and ``casc_*``
              are ignored. The APB registers keep their values and answer reads.
              After release the core reloads the held configuration, applies
              position and length, and raises its resync request, so the head
              restarts the column without software.
``presetn``   ``apb_pready`` is low until release, and the registers return to
              their reset values. The core keeps the configuration it holds and
              runs on, and ignores the crossing toggles until the APB side is up.
============  ====================================================================

After an APB reset alone the registers no longer hold what the core runs on.
Software must rewrite every register before the next core reset, because the
core reloads the whole held set at that reset. The first write also captures the
whole set, and CHAIN, LOOP and THRESHOLD act at once, so CHAIN is written first
to keep the copy in its column. LOOP and THRESHOLD run at their reset values
until they are rewritten.

Clock and timing
----------------

* ``clk`` must reach the block's registers 280 to 350 ps after its port at SS.
  The final layout of release 1.1 (run r30) gives 287.2 to 346.5 ps with
  59.3 ps of skew (159.8 to 205.6 ps at FF), and the bank clock pins, behind
  their bank clock gates, sit at 291.6 to 332.5 ps (release 1.0, run r19:
  284.2 to 335.7 ps, bank pins 287.2 to 317.6 ps). ``pclk`` runs at
  100 MHz, asynchronous to ``clk``.
* Port budgets count from the mean clock arrival at the block's registers,
  which sign-off reads on the final layout of r30 as 313.4 ps at SS, 229.9 ps
  at TT and 183.2 ps at FF for ``clk`` (r19: 307.2, 227.1 and 182.1 ps). The
  hand-off SDCs name one register whose clock pin lies near that mean
  (on r30, ``status_held[99]`` for ``clk``, within 0.4 ps at SS, TT and FF,
  and ``u_apb_registers.snapshot[159]`` for ``pclk``, within 3.4 ps; the
  script chooses it again on each layout and names it in the SDC's header). The chip's
  clock tree must balance the resampler and equalizer registers that face the
  block to that arrival, and any offset between them comes out of the
  budgets.
* The clock ports of two abutted copies must be within 25 ps of each other.
* Port budgets in ``func``, counted from the mean clock arrival:

  =================================================  ========  =========
  interface                                          input     output
  =================================================  ========  =========
  ``smp_in_*``                                       450 ps
  ``smp_out_*``                                                400 ps
  ``rsm_*``                                                    450 ps
  ``casc_*``                                         500 ps    500 ps
  ``scan_*``, ``scan_en``, ``test_mode``             500 ps    500 ps
  ``apb_*``                                          40% of    40% of
                                                     10 ns     10 ns
  =================================================  ========  =========

  In ``shift`` every port has 40% of the 10 ns period.
* Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.
* ``rst_n`` and ``presetn`` have no timing relation to either clock beyond a
  1 ns bound to their synchronizers.

The cascade pins are registered inside the block on both sides. The inputs go
straight to a register and the outputs come from one. A hop from one copy to the
next is therefore one register-to-register path through the abutted pins, and
each copy adds exactly 2 cycles each way.

For hold at the shared edge, the cascade outputs hold for 25 ps after the
driving copy's mean clock arrival (minimum output delay -25 ps), and the inputs
need nothing after the receiving copy's (minimum input delay 0). Hold is
therefore met while the receiving copy's clock port is at most 25 ps later than
the driving copy's. On the final layout of r30 at FF the cascade has 15.4 ps of
hold slack beyond those 25 ps at its outputs and 2.6 ps at its inputs, after the
8 ps hold uncertainty (sign-off's ``output_hold`` item and
``runs/excerpts/worst_paths_r30.txt``; r19: 13.1 and 0.5 ps).

Supply
------

The block's supply pins are its M7 straps. VDD and VSS have nine straps each,
0.544 um wide at a pitch of 10.8 um, over the full core height. The chip feeds
them from its M8 and M9 straps, with the M8 straps crossing the M7 pins and
joined to them by V7 vias. The static IR drop was signed off with a feed point at
every crossing with M8 straps of each rail every 20 um, VDD at y = 5 + 20k um and
VSS at y = 15 + 20k um, 90 points a rail (``signoff/tadley_pfs.power.toml``,
written by ``make power-sources``). The figure below holds for a chip grid at
least that dense.

The drop inside the block is 0.69% (4.8 mV, run r30; 1.26% in r17 to r26, before
the bank clock gates) against the block's own limit of 2% per rail, and the drop
in the chip grid above M7 comes on top of it. This is an estimate. The sign-off
takes the bank power from the SRAM Liberty: about 3.0 mW a bank on the workload
(23.9 of the block's 52.4 mW, r30), since the banks' clocks are gated in the
cycles before lock, but about 5.3 mW a bank in locked traffic (F13 in
``doc/design_review.rst``), above the 4 mW per SRAM that the requirements assume.

Scan
----

The block has 16 scan chains, stitched by location, with 8,428 flip-flops in
all. The four flip-flops of the two reset synchronizers are on no chain, and no
chain crosses between ``clk`` and ``pclk``. In ``shift`` the chip holds
``scan_en`` and ``test_mode`` high and runs both clocks at 100 MHz, and
``test_mode`` opens every clock gate. In ``func`` both are low. Each chain links
QN to SI, so a chain of odd length returns its data inverted.

=========================  ========  ======  ======================
chains                     clock     length  ``scan_out``
=========================  ========  ======  ======================
0, 5, 10                   ``clk``   545     inverted
1 to 4, 6 to 9, 11 to 14   ``clk``   546     as shifted in
15                         ``pclk``  241     inverted
=========================  ========  ======  ======================

The lengths and polarities are those of ``make check-scan-shift`` on the final
netlist (runs r15 and r17).

Revision 2 adds three flip-flops to the chains, each just ahead of its
neighbour (doc/plan.rst, Revision 2). Chain 3 takes the two ``clk`` ones and
chain 15 the ``pclk`` one, so a test program made for 1.1 does not fit
revision 2:

=========================  ========  ======  ======================
revision 2 chains          clock     length  ``scan_out``
=========================  ========  ======  ======================
0, 5, 10                   ``clk``   545     inverted
1, 2, 4, 6 to 9, 11 to 14  ``clk``   546     as shifted in
3                          ``clk``   548     as shifted in
15                         ``pclk``  242     as shifted in
=========================  ========  ======  ======================

These are from ``make check-scan-shift`` on revision 2's final netlist (runs
r32 and r33), 8,431 flip-flops in all.

Bank layout
-----------

The kit has no layout for the SRAM macro ``fakeregfile_128x64``. In the hand-off
GDS its cell holds an abstract made from the bank LEF: the 8.36 x 33.6 um
outline on layer 100/0, and the 212 pins (298 M4 shapes) on drawn M4 (40/0), on
the pin datatype (40/251) and as labels (40/2). Obstructions are left out. The
chip must put the SRAM's own layout into this cell, under the same name, before
chip DRC and LVS. Until then DRC and LVS see the banks as their pins only, as the
block's sign-off did. The eight instances (``u_elastic_buffer.g_bank[b].u_bank.u_macro``)
pick up the merged cell:

======  ======  ====================================  ===========
banks   x (um)  y (um)                                orientation
======  ======  ====================================  ===========
0 to 3  42.120  33.792, 67.392, 100.992 and 134.592   R0
4 to 7  50.480  as banks 0 to 3                       MY
======  ======  ====================================  ===========

Every top-level pin is drawn metal on its layer in the GDS, and the cascade pins
of two abutted copies meet edge to edge on M5.

Abutment
--------

``make check-abutment`` stacks two copies of the hand-off GDS north to south and
requires every cascade pin to meet its partner in drawn metal, nothing else to
reach the shared edge, and no DRC marker in the pair that single copies do not
already have. The deck runs on a band of 6 um each side of the edge, because one
full copy takes well over an hour. The band is enough for this deck. Between two
separate shapes no rule reaches further than 1 um (M8.S.8 and M9.S.8, on layers
the block does not draw, and about 120 nm on the drawn layers) except latch-up
(ACTIVE.LUP.1, a tap within 30 um), and a second copy can only add taps. The two
1 mm figures of the deck (ACTIVE.AUX.3 and GATE.AUX.2) work inside one polygon,
and no active or gate shape crosses the edge. A marker caused by abutment
therefore lies within 1 um of the edge, inside the 5 um window that we report,
and every shape it depends on lies inside the band.

Hand-off package
----------------

``make handoff`` writes the package into ``build/flow/handoff/`` from the final
database ``6_final.odb`` and the files the final stage writes beside it, and
lists their checksums in ``SHA256SUMS``. It writes revision 2's package, with
the same files, into ``build/rev2/flow/handoff/``. Revision 2's LEF must equal
1.1's, since its pins, outline and routed layers are those of 1.1, so a chip
can take either revision in the same place. An entry marked as an estimate rests on
the typical-only SRAM Liberty or on the bank abstract.

===========================  ==========  ====================================  ====================================  ==========
file                         corner or   written by                            covered by                            estimate
                             mode
===========================  ==========  ====================================  ====================================  ==========
``tadley_pfs.gds``           all         ``make gds`` (ORFS ``def2stream.py``  ``check-lef-gds``;                    banks are
                                         and ``scripts/gds_pins.py``), banks   ``check-abutment`` and sign-off       abstracts
                                         filled by ``scripts/handoff_gds.py``  ``drc`` and ``lvs`` on
                                                                               ``6_final.gds``, the same layout
                                                                               with empty banks
``tadley_pfs.lef``           all         final stage, ``flow/final.tcl``       ``check-lef-gds``
                                         (``write_abstract_lef``)
``tadley_pfs.v``             all         final stage, ``flow/final.tcl``       ``check-handoff``; sign-off
                                                                               ``equiv`` and ``gatesim`` and
                                                                               ``check-scan-shift`` on netlists
                                                                               written from the same database
``tadley_pfs.pg.v``          all         final stage, ``flow/final.tcl``       none of its own; sign-off ``lvs``
                                                                               compares the GDS with the same
                                                                               database
``tadley_pfs_nominal.spef``  SS, TT, FF  final stage, ``flow/final.tcl``       ``check-handoff``,
                                         (OpenRCX, ``rcx_patterns.rules``)     ``check-liberty``; sign-off
                                                                               ``parasitics`` extracts the same
``tadley_pfs_func.sdc``      ``func``    ``scripts/handoff_sdc.tcl`` from      ``check-handoff``; sign-off ``sdc``
                                         ``constraints/tadley_pfs_func.sdc``   and ``slack`` read the project SDC
``tadley_pfs_shift.sdc``     ``shift``   ``scripts/handoff_sdc.tcl`` from      as for ``func``
                                         ``constraints/tadley_pfs_shift.sdc``
``tadley_pfs_ss_*.lib``      SS          early and late view, ``make views``   ``check-liberty``                     bank arcs
                                         (``scripts/write_liberty.tcl``)
``tadley_pfs_tt_*.lib``      TT          early and late view, ``make views``   ``check-liberty``
``tadley_pfs_ff_*.lib``      FF          early and late view, ``make views``   ``check-liberty``                     bank arcs
===========================  ==========  ====================================  ====================================  ==========

The SRAM has a typical view only, so the bank arcs in the SS and FF views are
its typical figures derated by 10%. The Liberty views are copied as ``make
views`` writes them, one early and one late view a corner.

``check-handoff`` is the last step of ``make handoff``. For each mode it reads
the hand-off netlist, SPEF and SDC in plain OpenSTA, with the kit's Liberty files
and no script of the flow or of the sign-off.
The SDC must come out of ``write_sdc`` exactly as the project SDC does when read
on the final database, and the worst setup and hold slack at SS, TT and FF and
the count of drivers without parasitics must match those of the final database.
``check-handoff-negative`` sees it fail on an SDC with one input delay changed,
on the project SDC itself and on a SPEF without one net.

The hand-off SDCs are written by ``scripts/handoff_sdc.tcl``, and the top reads
them with the block as the current design. The project SDCs take the reference
pin of their port delays from ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``.
The hand-off SDCs name the register that it chose instead, one clock pin per
clock, within 2.3 ps of the mean arrival at every corner (the pins and offsets
are in each file's header). The netlists hold fill and tap cells, which have no
Liberty and read as black boxes.

Parasitics
----------

The ASAP7 platform gives OpenRCX one rules file, ``rcx_patterns.rules``, with a
single model (``DensityModel 0``), and ``setRC.tcl`` holds one set of layer
figures for placement estimates. ``flow/extract.tcl`` and the final stage
extract with that model only. The block therefore has one SPEF, the nominal
extraction, and it stands in for every RC corner:

======  =================  ===============================================
corner  RC corner wanted   SPEF
======  =================  ===============================================
SS      max RC             ``tadley_pfs_nominal.spef``, nominal
TT      typical            ``tadley_pfs_nominal.spef``, nominal
FF      min RC             ``tadley_pfs_nominal.spef``, nominal
======  =================  ===============================================

A max RC or min RC SPEF would not differ from the nominal one, so none is
shipped under those names. OpenRCX can scale an extraction (``adjust_rc``), but
the kit gives no factor to scale by, and we do not make one up. The sign-off
also times SS, TT and FF on one extraction of the final database with the same
rules, and on r15 its file matched ours line for line after the date (not compared on r17). The only RC
spread in the analysis is the 5% net derate, early and late, of both SDCs.

Liberty views
-------------

Each corner has a late view, ``tadley_pfs_<corner>_late.lib``, and an early
view, ``tadley_pfs_<corner>_early.lib``. At the top we read the pair of a corner
together, the late view with ``read_liberty -max`` and the early view with
``read_liberty -min``. Setup at the top then uses the late view and hold uses the
early view, at each of SS, TT and FF. A run that loads one view per corner must
use the late view for setup and the early view for hold.

Both views carry the same setup and hold arcs at the inputs, because a setup
figure already pairs late data with the early clock and a hold figure pairs early
data with the late clock. They differ only in their clock-to-output and output
transition tables. OpenROAD's ``write_timing_model`` writes the late
clock-to-output only, so the late view comes from it directly. The early view is
derived in the same run: each clock-to-output table is moved by the early minus
late arrival at its port, and each output transition table by the early minus
late slew of the port's driver, both measured by STA on the extracted database
without derates. Every output leaves through one buffer arc, so the move holds
along the load axis. The largest moves are 27.0 ps (SS), 19.2 ps (TT) and
13.9 ps (FF), on ``casc_sum_out_valid``. Input pin capacitances in both views are
the maximum figures, which is slightly optimistic for hold at the top's driver.

``make check-liberty`` compares each pair, and each view alone, with extracted
timing within 5 ps on every port arc. Each view is written in an OpenROAD run of
its own, because with several corners loaded the fast view takes the slow
clock-to-output.
