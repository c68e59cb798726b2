Tadley-PFS design plan
======================

Tadley-PFS finds the pilot grid and the 2,048-symbol block timing in 32 lanes of
resampled samples, steers the resampler with a phase correction and whole-sample
slips, and realigns its lanes so that every output word starts on a pilot. It is
one hardened ASAP7 block, ``tadley_pfs``, with one clock domain for the datapath
(``clk``, 1.0 GHz) and one for the APB registers (``pclk``, 100 MHz). The chip
arrays eight copies in two columns of four, and the copies of a column add their
correlation energies over a cascade through abutted pins.

This document is the specification. Ports, registers and the outcome of
colliding requests are in ``interface.rst``, and what the chip must provide is in
``integration.rst``.

Lane model
----------

A copy receives one contiguous sub-stream of its polarization, 32 samples a
word. Lane 0 of word w+1 follows lane 31 of word w, so a pilot sent every 32
symbols falls in the same lane h0 of every word. The copies of a column share one
symbol clock and one block framing, but each sees its own carrier phase.

* ``w`` counts valid input words from the last sweep start.
* A timing hypothesis is a pair (h, k), with h the pilot lane (0 to 31) and k the
  sequence offset (0 to 63). Under (h, k), lane h of word w carries pilot index
  (w - k) mod 64. The 2,048 pairs are the 2,048 symbol offsets s = 32k + h of a
  block.
* One symbol earlier than (h, k) is (h - 1, k), or (31, k - 1) when h is 0. One
  symbol later is (h + 1, k), or (0, k + 1) when h is 31. Offsets are taken
  mod 64.

Pilot sequence
--------------

Pilots are QPSK symbols on the axes. The two-bit code q gives the symbol:

======  ======  ===================================
q       symbol  sample times conj(symbol), (I, Q)
======  ======  ===================================
0       +1      (I, Q)
1       +j      (Q, -I)
2       -1      (-I, -Q)
3       -j      (-Q, I)
======  ======  ===================================

The 64 codes come from a PRBS7 (x^7 + x^6 + 1). The state s[6:0] starts at
7'h7F. Each step outputs s[6], then shifts in s[6] xor s[5] at the bottom. Pilot
i takes output bits 2i (high) and 2i + 1 (low). The first eight codes are
3, 3, 3, 2, 0, 0, 1, 0 and the last four are 1, 1, 1, 1. The largest
periodic side lobe of the sequence is 12.2 against a peak of 64.

Units and pipeline
------------------

================  =====================================  ==========================================
unit              modules                                function
================  =====================================  ==========================================
input stage       ``pfs_input_stage``,                   registers the 512-bit word at the west
                  ``pfs_pilot_generator``                pins, counts words and dwells, and
                                                         broadcasts pilots i - 1, i and i + 1
correlator bank   ``pfs_correlator_bank``,               ``HYPOTHESES`` complex accumulators, the
                  ``pfs_correlator``                     shadow bank and the energy readout
peak and timing   ``pfs_peak_timing``                    in the head only: peak search, lock,
                                                         early-late loop, phase and slips
elastic buffer    ``pfs_elastic_buffer``,                write rotator, eight banks, spill queue,
                  ``pfs_lane_rotator``,                  read rotator and output register
                  ``pfs_sram_bank``
cascade           ``pfs_cascade``                        sum bus south, decision bus north
registers         ``pfs_apb_registers``,                 APB3 slave on ``pclk`` and the crossing of
                  ``pfs_config_sync``                    configuration and status
wrappers          ``pfs_clock_gate``,                    the only modules that instantiate kit
                  ``pfs_synchronizer``,                  cells or macros
                  ``pfs_reset_synchronizer``,
                  ``pfs_sram_bank``
================  =====================================  ==========================================

All arithmetic is two's complement and truncating. Every width below is exact,
and the reference model in ``model/`` computes the same bits.

Correlator bank
---------------

``HYPOTHESES`` (H) sets the number of accumulators. Legal values are 16 to 29
and 32. With H below 32 a sweep takes two passes: in pass 0 accumulator j takes
lane j, in pass 1 it takes lane j + H, and accumulators whose pass-1 lane would
exceed 31 take nothing (their readout is not valid). With H = 30 or 31, two of
the three tracked lanes of h0 = 0 or h0 = 31 would share one accumulator, which
is why those values are excluded.

* The input sample of lane l is I = data[16l+15:16l+8] and Q =
  data[16l+7:16l], 8-bit signed.
* Each valid word, an accumulator adds the derotated sample of its lane for its
  reference pilot (table above). The derotated values are 9-bit signed, sign
  extended to 20 bits. The accumulators are 20 bits for I and 20 for Q. A dwell
  of at most 4,095 words cannot overflow them, since 4,095 x 128 < 2^19.
* The reference of accumulator j is pilot (w - k) mod 64 in a sweep. In
  tracking it is the pilot of its own pair (below), which is (w - k0 + 1) for
  lane 31 when h0 = 0, (w - k0 - 1) for lane 0 when h0 = 31, and (w - k0)
  otherwise. That is why the input stage broadcasts three pilots.
* At the end of each dwell the bank copies all accumulators to a shadow bank
  and clears them, so the next word starts a fresh sum.
* The shadow bank is read out one accumulator a cycle, j = 0 first. Each
  readout forms E = (I*I + Q*Q)[38:7], a 32-bit partial energy (I*I + Q*Q needs
  39 bits, and the low 7 bits are dropped so that a full-scale dwell of 4,095
  words still fits).

Each partial carries a tag: its lane and its offset. The tag offset is the k of
the dwell in a sweep. In tracking it is the k of the pair that the lane
correlates: k0 - 1 for lane 31 when h0 = 0, k0 + 1 for lane 0 when h0 = 31, and
k0 otherwise. Every readout of a tracking dwell is valid, not only the three
tracked lanes.

Readout timing is fixed, because the copies of a column add their partials in
flight. Let t_e be the pin cycle of the last valid word of a dwell. Copy p
presents hypothesis j of that dwell on ``casc_sum_out_*`` in cycle
t_e + 10 + 2p + j. The minimum dwell is therefore set to 64 words, which leaves
room for 32 readouts plus the 14 cycles of an eight-copy column before the next
shadow copy.

Sweep and lock
--------------

A sweep visits every pair. It has 64 x P dwells, where P = 1 for H = 32 and 2
otherwise. Dwell d of a sweep uses offset k = d mod 64 and pass d div 64. Each
dwell lasts ``DWELL`` valid words (12 bits, values below 64 are taken as 64), so
a sweep at the default dwell of 128 and H = 32 takes 8,192 words.

* A sweep starts when a sweep-start decision is applied (see Cascade). The first
  valid word presented at ``smp_in`` in the cycle after the apply cycle, or
  later, is word 0 of the sweep and the first word of dwell 0.
* The active dwell, buffer depth and slip latency are copied from the
  configuration at each sweep start. Changes written in between do nothing until
  the next sweep start.
* The head compares every valid column sum of the sweep with a running maximum
  that starts at 0 for pair (0, 0). A sum strictly greater than the maximum
  replaces it and its pair, so the first of equal sums wins.
* After the last sum of the last dwell, the head locks on the peak pair if the
  peak is at least ``THRESHOLD`` (zero extended to 36 bits). Otherwise it starts
  a new sweep.
* After the last dwell of a sweep the correlators accumulate nothing until the
  next decision is applied.

Tracking
--------

A lock decision enters tracking with pair (h0, k0) and phase 0. The first valid
word at ``smp_in`` in the cycle after the apply cycle, or later, starts the first
tracking dwell and is the first word written to the elastic buffer.

In tracking each copy correlates the early, on-time and late pairs of (h0, k0)
in the lanes h0 - 1, h0 and h0 + 1 (mod 32), with the reference pilots given
above. With H below 32, accumulator j takes lane j + H when that lane is one of
the three, and lane j otherwise. Every dwell is read out as in a sweep, and the
head takes the column sums E_e, E_o and E_l of the three pairs.

The head then runs one loop update. ``LOOP`` holds ERR_SHIFT (5 bits), KP_SHIFT
(4 bits) and KI_SHIFT (4 bits). Shifts are arithmetic and round toward minus
infinity. sat_n() clamps to the n-bit signed range.

#. diff = E_l - E_e, 37-bit signed.
#. err = sat_16(diff >>> ERR_SHIFT).
#. e24 = err x 256, as a 24-bit signed value.
#. integ = sat_24(integ + (e24 >>> KI_SHIFT)), with integ kept in the head.
#. step = (e24 >>> KP_SHIFT) + integ, clamped to -(2^23 - 1) .. 2^23 - 1.
#. sum = phase + step, 25-bit signed, where phase is 24-bit signed.
#. If sum > 2^23 - 1, phase = sum - 2^24 and the head issues a repeat slip. If
   sum < -2^23, phase = sum + 2^24 and the head issues a drop slip. Otherwise
   phase = sum and the head issues a phase update (a lock decision).

``rsm_phase`` is phase[23:8], a fraction of a symbol in the range -1/2 to just
under +1/2. A positive phase samples later. When the phase passes +1/2 it wraps
to -1/2, which moves sampling one symbol earlier, and the resampler shows that
as a repeated sample: the wrap and the repeat are one event, not a step and its
correction. The drop is the mirror case.

* A repeat moves the pilot one lane later: (h0, k0) becomes one symbol later, as
  defined in the lane model. A drop makes it one symbol earlier.
* The head takes an update only from a tracking dwell whose first word is at or
  after the word where its latest decision took effect: the first word at or
  after A + 1 for a lock or a phase update, the slip word for a slip. A dwell
  under way when the phase changes mixes two timings, so it is read out and
  ignored. At short dwells the loop therefore updates on every other dwell.
* If E_o of a dwell that updates the loop is below THRESHOLD >> 1, the head
  issues an unlock instead of the update, which leaves tracking and starts a new
  sweep.
* A lock from a sweep clears integ and sets the phase to 0.
* Every copy restarts its dwell on the slip word: the accumulators clear there,
  and the slip word is the first word of the new dwell. A dwell that was under
  way is dropped without a readout.

Slips
-----

A slip decision, when applied, raises ``rsm_slip_req`` for one cycle with
``rsm_slip_dir`` (0 drop, 1 repeat) and the new phase on ``rsm_phase`` with
``rsm_phase_valid``. The slip word is the first valid word at ``smp_in`` in a
cycle at least L cycles after the cycle in which ``rsm_slip_req`` is high at the
pin, where L is the active ``SLIP_LATENCY`` (2 to 63, default 8). The
resampler applies the new phase from the slip word on. The phase has wrapped by
a whole symbol, so the samples of the slip word are taken one symbol later
(drop) or earlier (repeat) than they would have been:

* Drop: one sample instant is skipped at the start of the slip word, and every
  later sample moves one lane earlier.
* Repeat: the first sample of the slip word is taken at nearly the instant of the
  last sample before it, so that instant is sampled twice, and every later sample
  moves one lane later.

The resampler adds no whole-sample step of its own to make up for the wrap.

The new pair takes effect on the slip word, in the correlators and in the
elastic buffer.

Elastic buffer
--------------

The buffer turns the input stream into output words that each start on a pilot.
Let S be the sample stream as received, S[32w + l] being lane l of valid word w
(counted from the start of tracking), and let a = h0 = 4c + f, with f = a mod 4
the fine part and c = a div 4 the coarse part.

Rows. Each valid word w produces one row R_w = S[32w + f_w .. 32w + f_w + 31],
where f_w is the fine part of the alignment of word w. R_w takes lanes f_w to
31 of word w and lanes 0 to f_w - 1 of word w + 1, so it is written when word
w + 1 arrives. The write rotator turns the pair of words by f_w lanes. Bank b
holds lanes 4b to 4b + 3 of a row (lane n at bits 16(n - 4b) + 15 .. 16(n - 4b)),
and a row is written whole at address w mod 128 in every bank.

Output words. The output word of the pilot in word w is taken from R_w, banks c_w
to 7, followed by banks 0 to c_w - 1 of R_(w+1). Each bank reads one row, so a
word never needs two rows of one bank. The rows of a word are read at their own
addresses per bank.

Slips change the fine part at the slip word W. The row boundary between R_(W-1)
(old alignment) and R_W (new alignment) is called the junction, and the samples
next to it are treated as follows:

================  ==========  ====================================================
slip              f           output word that spans the junction
================  ==========  ====================================================
drop              f > 0       R_W starts one sample before R_(W-1) ends, so the
                              last sample of R_(W-1) appears twice
repeat            f < 3       one sample, S[32W + f], lies in no row and is left
                              out
drop, f wraps     0 to 3      three samples of W lie in no row. The spill quad
                              {S[32W-1], S[32W], S[32W+1], S[32W+2]} takes the
                              place of the bank after R_(W-1), and banks 0 to
                              c - 2 of R_W follow it, so S[32W-1] appears twice
repeat, f wraps   3 to 0      rows overlap by three samples, and S[32W+3] is left
                              out. The word takes banks c to 7 of R_(W-1), with
                              bank c from the spill quad saved at write time, then
                              banks 1 to c of R_W
================  ==========  ====================================================

So at a drop the word that spans the junction repeats the sample just before it,
and at a repeat it leaves out the sample just after it. This holds for every a,
including the two cases where a leaves the range 0 to 31:

* A drop at a = 0 loses the pilot itself, and a becomes 31 in word W. The buffer
  then issues one extra output word, for the lost pilot: the spill quad followed
  by banks 0 to 6 of R_W. After 32 drops the output has one word more than the
  input, and the resampler leaves one idle input cycle for it.
* A repeat at a = 31 moves the pilot to lane 0 of word W + 1, so word W has no
  pilot and gives no output word. ``smp_out_valid`` drops for one cycle after
  every 32 repeats.

Spill queue. Every wrapping slip stores a 64-bit spill quad with the row number
of R_(W-1) in a queue of four entries. The read side takes the entry when it
reads that row's word. An entry waits about D words, at most 120, and slips are
at least one dwell (64 words) apart, so at most two entries are ever waiting and
the queue of four has room to spare. An entry that would overflow the queue sets
the occupancy error.

Occupancy. The read side issues the word of row r in the first cycle in which
rows r to r + D - 1 have been written, where D is the active ``DEPTH`` (4 to 120,
values outside are clamped, default 16). So occupancy is held at D rows, and the
read and write addresses of a bank never meet. With continuous input the latency
from a pilot at ``smp_in`` to the same pilot at ``smp_out_data`` lane 0 is a
fixed number of cycles between D + 2 and D + 10, within the limit of D + 10. The read side issues at most one word a
cycle, so the extra word after a drop at a = 0 delays later words by one cycle
until the next idle input cycle. The occupancy error bit is set when the write
side reaches a row that has not been read (124 rows unread) or the spill queue
overflows. A dry buffer cannot arise, because the read side waits for its rows.

Frame and lock flags. ``smp_out_frame`` marks the output word whose pilot index is
0, which starts a 2,048-symbol block. The buffer counts output words from the
first, whose pilot index is (w0 - k0) mod 64 for the first tracked word w0. Lost
and skipped pilots keep the count right, because the extra word stands for the
lost pilot and a pilot that moved to the next word is not counted twice.
``smp_out_locked`` is high in tracking.

Cascade
-------

A column of N copies (1 to 8) has its first copy, position 0, at the north end and
its head, position N - 1, at the south end. ``CHAIN`` sets position and length.
Both take effect as soon as the configuration reaches the core, including the
reload after a core reset, because a copy that is not yet at its position cannot
receive the sweep start that would place it.

Down bus (south), ``casc_sum_*``: valid, lane (5 bits), offset (6 bits), energy
(36 bits) and resync. Each copy registers ``casc_sum_in_*`` at its pins, adds its
own partial of the same cycle, checks the tags, and drives ``casc_sum_out_*``
from a register, so it adds exactly 2 cycles. The first copy ignores its north
inputs and starts the sum from its own partial.

* A tag mismatch is an incoming valid that differs from the copy's own readout
  valid, or equal valids with a different lane or offset. In a cycle whose tags
  mismatch, the copy still sends its own readout's valid and tag, and with a
  valid readout the incoming energy plus its own.
* The copy's resync request is set by its own core reset, once the configuration
  has been reloaded, by a tag mismatch, or by a write of CONTROL.RESTART. It is
  cleared at the end of the cycle in which a sweep start or unlock is in the
  copy's arrival register, unless it is set again in that cycle.
  ``casc_sum_out_resync`` is the OR of the registered input and the own request.
* The head starts a sweep when its own ``casc_sum_out_resync`` register is high,
  except in the 4N + 8 cycles after a sweep start or unlock was in its arrival
  register, while cleared requests drain from the column. With one there in
  cycle a, the next resync sweep start is there in cycle a + 4N + 9 at the
  earliest. The head's own decisions and the peak search ignore readouts of
  dwells that began before its latest sweep start.
* A decision that the head issues counts as outstanding from the next cycle. In
  revision 2 the head also takes no loop or sweep-end decision in the cycle in
  which it issues one, so a resync sweep start issued one cycle before such a
  decision drops it. Revision 1 issues that decision in the next cycle, and the
  column then tracks or locks on a pair that the sweep start's new word count no
  longer matches.

Up bus (north), ``casc_dec_*``: valid, kind (2 bits), pair (11 bits: k in 10:5,
h in 4:0), phase (16 bits) and direction. Kinds are 0 sweep start, 1 lock (also
each phase update in tracking), 2 slip and 3 unlock.

* A copy registers ``casc_dec_in_*`` at its pins (the arrival register) and
  drives ``casc_dec_out_*`` from the next register, so it adds exactly 2 cycles.
  The head ignores its south inputs, and its arrival register holds its own
  decisions.
* A copy at position p applies a decision 2p cycles after the decision is in its
  arrival register. The head is at N - 1, and a decision reaches copy p
  2(N - 1 - p) cycles after the head, so the whole column applies it in one
  cycle. ``rsm_*`` show the applied decision at the pins in the next cycle.
* Fields: a sweep start and an unlock carry pair 0, phase 0 and direction 0. A
  lock from a sweep carries the peak pair and phase 0. A phase update carries
  the current pair and the new phase. A slip carries the new pair, the new phase
  and the direction. The direction is 0 except in a slip.
* Sweep start and unlock leave tracking, stop the output, copy the active
  settings and start a sweep with phase 0 (``rsm_phase_valid`` pulses).
  ``smp_out_valid`` is low from A + 1, and words still in the buffer are
  dropped.
* The copies' sub-streams do not share a carrier phase, so the cascade adds
  energies and never complex sums.

Because dwells count valid words and the cascade runs on cycles, every copy of a
column must see the same ``smp_in_valid`` in every cycle (see
``integration.rst``).

Cycle timing
------------

The copies of a column, the reference model and the testbench agree on these
cycle counts, all taken at the pins. A copy at position p of a column of N, with
H hypotheses:

=====================================================  ==========================================
event                                                  cycle
=====================================================  ==========================================
hypothesis j of a dwell on ``casc_sum_out_*``            t_e + 10 + 2p + j, where t_e is the pin
                                                       cycle of the dwell's last valid word
head's decision after a sweep or a tracking dwell in   t_s + 8, where t_s is the cycle in which
its arrival register                                   the head's ``casc_sum_out_*`` carries
                                                       hypothesis H - 1 of that dwell
head's sweep start for a resync request                the cycle after its
                                                       ``casc_sum_out_resync`` is high
decision on ``casc_dec_out_*``                           arrival + 1
decision applied (apply cycle A)                       arrival + 2p
``rsm_*`` outputs, ``smp_out_locked`` change             A + 1
word 0 of a sweep, first tracked word                  first valid word at ``smp_in`` in a cycle
                                                       at or after A + 1
slip word                                              first valid word at ``smp_in`` in a cycle
                                                       at or after A + 1 + L
=====================================================  ==========================================

The head's arrival register holds one decision a cycle. When a sweep start and a
loop decision fall in one cycle, the sweep start is taken.

Configuration and status crossing
---------------------------------

``pfs_apb_registers`` holds the configuration in the ``pclk`` domain. Every write
of a RW register flips the configuration toggle, and the core captures the whole
held configuration on the third ``clk`` edge after the ``pclk`` edge that
completes the write (the fourth when a synchronizer resolves late). Writes are at
least two ``pclk`` cycles apart, so the held data is stable when it is captured.
A write of CONTROL flips only the toggles of the bits written as 1, and RESTART
and CLEAR act one ``clk`` edge after that capture edge.

Status crosses back the same way. The core loads a held status word and flips a
toggle, the APB side captures it after synchronizing the toggle, and returns an
acknowledge toggle, after which the core may load the next status.

Clocks, resets and modes
------------------------

* ``clk`` runs every register of the datapath and, through a clock gate each,
  the ``rclk`` and ``wclk`` pins of every bank. ``pclk`` runs only the APB
  registers and the APB half of the crossings.
* ``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and
  released through its own reset synchronizer, whose output then passes two
  plain flip-flops of its domain before it reaches any synchronous reset or
  clock-gate enable. Assertion and release are therefore both synchronous where
  the logic sees them. All other registers reset synchronously, because ASAP7 has
  no scan flip-flop with an asynchronous reset.
* Reset is ORed into the enable of every clock gate that runs registers, so gated
  registers see it. The bank gates take the bank's read and write enables
  alone, which reset low, and the banks have no reset.
* A core reset alone keeps the APB registers. After release the core loads the
  whole held configuration once, applies position and length, and raises its
  resync request. It loads the set on the fifth ``clk`` edge after ``rst_n``
  rises and raises the request on the sixth.
* In revision 2, until a copy has applied a sweep start or an unlock after its
  core reset, it takes no lock, phase update or slip. It does not track, pulse
  ``rsm_*`` or count them, and PAIR, PHASE and COUNTS keep their reset values,
  but it relays every decision as usual. Its word count restarted at the reset,
  so the column's pair does not hold in it. The active depth, 0 from the reset
  and 4 to 120 after the first sweep start, marks the state. Revision 1 takes a
  decision that reaches it after the reload and before the resync sweep start,
  tracks on it and can send stale words.
* An APB reset alone returns the registers to their defaults and keeps the core
  on the configuration it holds. The core ignores toggle changes from the
  assertion of ``presetn`` (seen through its own synchronizer) until the APB side
  reports that it is out of reset (``apb_alive``), and then takes the toggles'
  current values as seen. ``apb_pready`` stays low until the APB reset is
  released.
* In revision 2 the toggles return to 0 one ``pclk`` cycle after ``apb_alive``
  falls, so the core sees the APB side down about 10 ns before any toggle
  changes, however short the pulse on ``presetn`` and however the synchronizers
  resolve. ``prst`` is high for at least two ``pclk`` edges, so the toggles
  always clear. In revision 1 ``apb_alive`` and the toggles change on the same
  edge. After a pulse too short for the core's own ``presetn`` synchronizer, a
  toggle change that arrives one ``clk`` cycle before ``apb_alive`` falls in the
  core loads the default configuration and fires RESTART and CLEAR.
* The status handshake has no such race. An APB reset holds the acknowledge at 0
  for at least two ``pclk`` edges. The core answers with at most one status
  load, a few nanoseconds after the first of them, and the APB side takes no
  snapshot before the third, so the first snapshot after the reset comes from a
  stable status word.
* While the core is in reset, ``smp_in_*`` and ``casc_*`` inputs are ignored and
  ``smp_out_valid``, ``smp_out_locked``, the ``casc_*`` valids,
  ``casc_sum_out_resync`` and the ``rsm_*`` outputs are low. The core's
  synchronous reset acts on the third (or fourth) ``clk`` edge after ``rst_n``
  falls.
* In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1, both
  clocks run at 100 MHz and every clock gate is open.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``pfs_clock_gate``) sit on the shadow
bank, the APB registers and each bank clock pin. Synthesis infers further gates
from register enables.

The bank gates were added after the freeze (release 1.1). Each bank clock pin
draws 1.345 pJ on every edge, enabled or not, so the eight banks took 43.0 of
the block's 73.0 mW on the workload (run r26). Gated, a bank clock toggles only
in cycles that read or write. The macro acts on enabled edges alone, so the
outputs are unchanged. The saving comes from cycles without access, which are
the search before lock, stop and idle time. In locked traffic the enables are
high in about 98% of cycles, so the saving there is under 1 mW.

Scan
----

The block has full scan in 16 chains, 15 on ``clk`` and one on ``pclk``,
balanced and stitched by location. ``scan_in`` and ``scan_out`` are declared in
the RTL, with ``scan_out`` tied low until the flow stitches the chains. No chain
ends on a synchronizer's first stage, and the reset synchronizers' own flip-flops
are not on a chain.

Floorplan and clocking
----------------------

The die follows the data from west to east: input registers and correlators in
lane order, write rotator, the bank block, read rotator and output registers.
The cascade registers sit in strips along the north and south edges, and the peak
unit and the APB registers sit near the southern end of the west pins.

* The bank block has two columns of four ``fakeregfile_128x64`` (8.36 x 33.6 um),
  134.4 um tall, centred on the die height. The west column is unflipped, so its
  pins face the write rotator, and the east column is mirrored (MY), so its pins
  face the read rotator. Each pin side gets a halo of about 4 um.
* Pins: sample input, resampler control, APB, clocks, reset and scan on the west
  edge on M4 and M6, sample output on the east edge, and the cascade on M5 on the
  north and south edges. Each ``casc_sum_out_*`` pin lies at the x and layer of
  its ``casc_sum_in_*`` partner, and the same holds for ``casc_dec_in_*`` and
  ``casc_dec_out_*``.
* Supply: M1 and M2 rails, M5 and M6 straps over the core and the banks (joined
  to their M4 pins), and M7 straps that are the block's supply pins.
* The clock enters on the west edge near mid-height. The tree is balanced with
  M5 wire estimates. The bank clock pins hang on the register tree, early in the
  280 to 350 ps window (about 285 ps), and the registers that launch into them
  late (about 335 ps), which gives the 50 ps SRAM hold at FF without buffers.

Sizes and margins
-----------------

The outline is a rectangle twice as tall as it is wide, fixed at RTL freeze from
the frozen netlist at 48% starting utilization (cells plus macros over the core).
The eight banks take 8 x 8.36 x 33.6 = 2,247 um2.

The first estimate counted about 6,600 flip-flops and 20,000 logic cells at
H = 32, and the requirements estimate 50,000 cells. The first synthesis of the
full RTL gave 43,809 logic cells (buffers and ties aside) with 8,279
flip-flops. The count grows with H, so 32 is the legal value nearest to 50,000,
and we keep it. The planned size is therefore corrected to about 44,000 cells at
synthesis, rather than padded to 50,000 (``runs/r01_first_synthesis.rst``).

With about 6,800 um2 of cells (scan flip-flops counted) and 2,247 um2 of banks,
48% utilization gives a core of about 97 x 194 um for the trial netlist. The
eight banks need 134.4 um of height and two columns of 8.36 um plus halos, so
the bank block fits with rows of more than 14 um on every side.

Timing margins at SS: the SRAM has a typical view only, derated by 10%, so its
218 ps clock-to-output counts as 240 ps. A bank read clocked at about 285 ps
delivers data by about 525 ps, which leaves the read rotator about 700 ps to its
register. The correlator loop is one sign select and a 20-bit add, which is the
shortest loop that cannot be pipelined.

RTL freeze
----------

The RTL is frozen at commit ``3e8c524``. The files in ``rtl/`` were unchanged
until the bank clock gates of release 1.1 (commit ``071cd01``), which add two
gates per bank and a ``test_mode`` input to the elastic buffer and the bank
wrapper. Its netlist at ``HYPOTHESES`` = 32, with a tie cell for every constant
input, has 6,949.2 um2 of cells (scan flip-flops counted at their scan size) and
2,247.2 um2 of banks, 9,196.4 um2 in all. At 48% starting utilization the core
needs 19,159 um2.

The die is what the chip places, so the die and not the core is exactly 2:1.
Its width must be a whole number of sites (0.054 um) and its height a whole
number of rows (0.27 um), so the width steps by 0.27 um. The north and south
margins are 2.16 um (an even row count keeps the rails in phase), and the east
and west margins take what the grid leaves, at least 1.9 um. The smallest die
that then holds the core is 100.98 um wide (``flow/floorplan.tcl``). One step
wider (101.25 x 202.50 um) would be 20,503 um2, over the 20,500 um2 goal.

==================  ===============================================
item                frozen value
==================  ===============================================
die                 100.980 x 201.960 um (2:1), 20,393.9 um2
core                96.984 x 197.640 um, 19,167.9 um2
core margins        1.998 um east and west, 2.160 um north and south
start utilization   47.98% (cells and banks over the core)
bank block          x 42.120 to 58.840 um, y 33.792 to 168.192 um
==================  ===============================================

A later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with its run.

Revision 2
----------

Revision 2 adds one sticky flag and a new ID. ``STATUS`` shows a snapshot of the
core that is up to 200 ns old, so firmware that polls can miss an unlock that is
followed by a relock between two reads. ``LOCK_LOST`` (``STATUS`` bit 10) is set
in the cycle in which the copy leaves the locked state for any reason but a
reset, which is an unlock decision or a sweep start that ends tracking. It stays
set until ``CLEAR`` and follows bits 8 and 9 in every reset and clear case. ID
reads ``0x50465302``.

Revision 2 also mends three defects of 1.1, each described with its rule above
(Cascade, Clocks, resets and modes):

* The head takes no loop or sweep-end decision in a cycle in which it issues a
  decision. A decision counts as outstanding only from the cycle after its
  issue, so 1.1 let a take through one cycle after a resync sweep start.
* A copy takes no lock, phase update or slip until it has applied a sweep start
  or an unlock after its core reset. 1.1 tracked on a decision that reached it
  between the reload and the resync sweep start, with an elastic buffer of
  depth 0, and sent stale words.
* An APB reset clears the toggles one ``pclk`` cycle after ``apb_alive`` falls.
  In 1.1 both change on one edge, and a short APB reset alone could load the
  default configuration and fire RESTART and CLEAR.

Nothing else changes (doc/interface.rst).

Release 1.1 is frozen, so revision 2 is an ECO on its final database. The RTL,
model and test changes are patches in ``eco/rev2``, which ``make rev2-sources``
applies to a copy in ``build/rev2/src``. The committed sources stay those of
1.1, and ``make`` still rebuilds 1.1 from them.

In the RTL the flag is one register in ``pfs_core_control``::

  lock_lost <= (locked && apply_start) || (lock_lost && !clear);

and it reaches the APB side as ``status_held[10]`` and ``snapshot[10]``, over
the same crossing as the other status bits. The mends are::

  loop_take, sweep_take  ... && !issue
  started                = active_depth != 0
  locked, rsm_*, PAIR, slip count, lock_armed, slip_armed   0 while !started
  rsm_phase_valid        <= apply_valid && (started || apply_start)
  toggles on prst        cleared only once apb_alive is 0

The ECO (``flow/rev2_eco.tcl``) finds every cell and net by register and port
name and adds 93 cells:

==========================  =====  ==============================================
function                    cells  built from
==========================  =====  ==============================================
``lock_lost``               5      flip-flop, NOR2, AO21, AND2, INV
``status_held[10]``         4      flip-flop, XOR2, NAND2, OA211
``snapshot[10]``            6      flip-flop, XNOR2, NAND2, OA211, two INV
ID and ``STATUS`` read      9      OR5 (2), NOR2 (2), NAND3, INV, OA21, OR2, AO31
head takes                  6      NAND3 (2), OR4, NAND2, OR2 (2)
toggles on an APB reset     6      NOR3 (3), OR2 (3)
first-start rule            57     NAND3, NAND2 (2), OR3 (4), AND2 (48), XNOR2,
                                   OA21
==========================  =====  ==============================================

* ``apply_start`` is a mux of the cascade's decision slots and has no net of its
  own. In the locked state it is exactly the case in which the next state of
  ``locked`` is low, since ``apply_lock`` and ``apply_start`` never meet. The
  flag therefore takes ``locked && !D(locked)``, and the core reset clears it in
  the same cycle anyway.
* ``issue`` is ``result_valid``, or a resync start: ``head``,
  ``casc_sum_out_resync`` and a window of 0. ``loop_valid[4]`` and
  ``sweep_delay[1]`` feed only the takes, so their outputs are gated by
  ``issue`` on the way to every load but the scan chain.
* ``started`` needs no new flip-flop. The active depth is 0 from a reset and 4 to
  120 after the first start. Each register that a lock, update or slip changes
  takes ``D && started`` from one of four drivers, one per group of registers.
  ``apply_start`` for ``rsm_phase_valid`` is D XOR Q of ``sweep_count[0]``,
  which toggles on it.
* Each toggle takes ``D || prst && apb_alive && toggle``, so it holds on the
  first ``prst`` edge. ``apb_alive`` is the ``apb_pready`` register, since
  synthesis merged the two.
* ``status_held[10]`` and ``snapshot[10]`` copy the logic of their bit 9
  neighbours from the same registers (toggle, acknowledge and reset), so the
  new bit is captured in exactly the cycles in which the rest of the word is.
* The read data keeps its old logic. A read of ID (``apb_paddr[11:2]`` = 0)
  forces bit 0 low and bit 1 high, and a read of ``STATUS`` (= 8) ORs
  ``snapshot[10]`` into bit 10, both only while ``apb_psel`` is high,
  ``apb_pwrite`` low and the APB side out of reset, which is when the register
  loads read data.
* Each new flip-flop takes the clock leaf and scan enable of its neighbour
  (``tag_sticky``, ``status_held[9]`` and ``snapshot[9]``), and enters the scan
  chain just ahead of it, so the link stays on one branch of the tree. The two
  new ``clk`` flip-flops join one chain and the ``pclk`` one joins the ``pclk``
  chain, whose output then returns the shifted data uninverted, since every
  link runs from QN to SI. doc/integration.rst gives both revisions' chains.
* Only the new cells are legalised, every start cell is locked, and only the
  nets whose pins changed are rerouted. The ECO rounds of 1.1 then repair
  timing on the extraction, and the fill and final stages of 1.1 follow. The
  clock stage is not run again.

The resynthesised revision-2 RTL serves only the equivalence check. The
sign-off configuration ``signoff/tadley_pfs_rev2.toml`` has the locked limits,
the goals of 1.1, the ECO's own figures and a ``[frozen]`` table against 1.1's
final database.
