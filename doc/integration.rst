Tadley-PFS integration notes
============================

The chip uses eight copies of ``tadley_pfs`` in two columns of four, one column
per polarization. The copies of a column abut north to south and talk only
through their cascade pins. This note lists what the chip, the resampler and the
equalizer must provide for the block to work as specified in ``plan.rst``.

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

Clock and timing
----------------

* ``clk`` insertion delay inside the block is 280 to 350 ps at SS. The resampler
  and equalizer are balanced to the same window.
* The clock ports of two abutted copies must be within 25 ps of each other. The
  cascade outputs hold for 25 ps after the clock (minimum output delay of
  -25 ps), so hold at the shared pins is met up to that skew.
* Port budgets, counted from the mean clock arrival:

  ============================  ========  =========
  interface                     input     output
  ============================  ========  =========
  ``smp_in_*``                  450 ps
  ``smp_out_*``                           400 ps
  ``rsm_*``                               450 ps
  ``casc_*``                    500 ps    500 ps
  ``apb_*``                     40% of    40% of
                                10 ns     10 ns
  ============================  ========  =========

* Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

Supply
------

The block's M7 straps are its supply pins. We assume chip M8 straps of each rail
every 20 um, and take their crossings with the M7 pins as the feed points for
static IR drop. The 2% limit per rail is the block's own, and drops in the chip
grid above M7 come on top of it. The SRAM Liberty gives about 5.5 mW a bank at
1 GHz, above the 4 mW that the chip budget assumes, so the block's current is an
upper bound.

Views
-----

``make handoff`` collects the GDS, the LEF abstract, Liberty views at SS, TT
and FF, the netlist, the SPEF and the two SDCs. Each Liberty view is written
with one corner loaded and without the clock port's driving cell, and agrees
with the block's extracted timing within 5 ps on every port arc.

* A view has one clock-to-output table, built from the late arrival. The
  block's early clock-to-output is up to 27 ps (SS), 19 ps (TT) and 14 ps (FF)
  lower, so hold at the top read from the views is optimistic by that much.
  The cascade hold budget between copies must allow for it.
* Every top-level pin is drawn metal on its layer in the GDS, and the cascade
  pins of two abutted copies meet edge to edge on M5.
