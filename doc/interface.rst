Tadley-PFS interface
====================

All ports are on ``clk`` except the APB ports, which are on ``pclk``, and the
resets and test controls. Inputs are sampled on the rising edge, and every
output except ``scan_out`` comes straight from a register. Port timing is in
the constraints (``constraints/``) and in the locked limits.

This document covers revision 1 (release 1.1) and revision 2, an ECO on release
1.1 that adds bit 10 of STATUS (LOCK_LOST) and a new ID. Ports, timing, latencies
and every other register are the same in both revisions. The revision 2 sources
are release 1.1 with the patches in ``eco/rev2`` applied (``make rev2-sources``).

Ports
-----

===========================  ====  =====  =====  ===========================================
port                         dir   bits   edge   function
===========================  ====  =====  =====  ===========================================
``clk``                      in    1      west   core clock, 1.0 GHz
``pclk``                     in    1      west   APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``                    in    1      west   core reset, active low
``presetn``                  in    1      west   APB reset, active low
``scan_en``                  in    1      west   scan shift enable (0 in ``func``)
``test_mode``                in    1      west   test mode, opens every clock gate
``scan_in``                  in    16     west   scan chain inputs (chain 15 on ``pclk``)
``scan_out``                 out   16     west   scan chain outputs
``smp_in_valid``             in    1      west   a word is present
``smp_in_data``              in    512    west   lane l at 16l+15 .. 16l, I in the high byte
``rsm_phase``                out   16     west   phase correction, signed, 2^-16 symbol
``rsm_phase_valid``          out   1      west   one-cycle pulse, a new phase applies
``rsm_slip_req``             out   1      west   one-cycle pulse, slip request
``rsm_slip_dir``             out   1      west   0 drop, 1 repeat, valid with the request
``apb_paddr``                in    12     west   byte address, bits 1:0 ignored
``apb_psel``                 in    1      west   APB select
``apb_penable``              in    1      west   APB enable
``apb_pwrite``               in    1      west   APB write
``apb_pwdata``               in    32     west   APB write data
``apb_prdata``               out   32     west   APB read data
``apb_pready``               out   1      west   0 from the third (or fourth) ``pclk`` edge after
                                                 ``presetn`` falls to the fifth (or sixth) after it
                                                 rises, else 1
``apb_pslverr``              out   1      west   1 for an access to an unmapped address
``smp_out_valid``            out   1      east   an aligned word is present
``smp_out_data``             out   512    east   lane 0 holds the pilot, layout as input
``smp_out_frame``            out   1      east   the word's pilot index is 0
``smp_out_locked``           out   1      east   the copy is tracking
``casc_sum_in_valid``        in    1      north  partial sum from the copy to the north
``casc_sum_in_lane``         in    5      north  tag: lane
``casc_sum_in_offset``       in    6      north  tag: sequence offset
``casc_sum_in_energy``       in    36     north  energy sum so far
``casc_sum_in_resync``       in    1      north  resync request from the north
``casc_dec_out_valid``       out   1      north  decision to the copy to the north
``casc_dec_out_kind``        out   2      north  0 sweep start, 1 lock, 2 slip, 3 unlock
``casc_dec_out_pair``        out   11     north  k in 10:5, h in 4:0
``casc_dec_out_phase``       out   16     north  phase after the decision
``casc_dec_out_dir``         out   1      north  slip direction
``casc_sum_out_*``           out          south  as ``casc_sum_in_*``, to the copy to the south
``casc_dec_in_*``            in           south  as ``casc_dec_out_*``, from the copy to the south
===========================  ====  =====  =====  ===========================================

The first copy of a column ties its ``casc_sum_in_*`` low and the head ties its
``casc_dec_in_*`` low. Both ignore those inputs in any case. On the cascade
buses, fields other than valid are 0 when valid is 0. ``smp_out_data`` and
``smp_out_frame`` are undefined while ``smp_out_valid`` is low.

Resampler control
~~~~~~~~~~~~~~~~~

``rsm_phase`` always holds the phase in force. ``rsm_phase_valid`` pulses in the
cycle after a decision is applied: a sweep start or unlock (phase 0), a lock or
a slip. ``rsm_slip_req`` pulses with it for a slip. The resampler applies a new
phase, and for a slip the drop or repeat, to the first valid word that it sends
at least ``SLIP_LATENCY`` cycles after the pulse. After a reset all four outputs
are 0.

Sample output
~~~~~~~~~~~~~

``smp_out_valid`` is low outside tracking, while the buffer fills to D rows
after a lock, and for one cycle after every 32 repeats. Each output word starts
on a pilot in lane 0. The word that spans a drop repeats the sample before the
row junction and the word that spans a repeat leaves out the sample after it
(``plan.rst``, Elastic buffer).

Registers
---------

APB3, 32-bit, zero wait states. Reads of unmapped addresses return 0 with
``apb_pslverr`` high, and writes to them are ignored with ``apb_pslverr`` high.
Writes to read-only registers are ignored without an error. Bits outside the
fields read 0 and are ignored when written.

=======  ================  ======  ========================  =================================================
offset   name              access  reset                     fields
=======  ================  ======  ========================  =================================================
0x000    ID                RO      0x50465301 (revision 1),  block identifier
                                   0x50465302 (revision 2)
0x004    CONTROL           WO      0                         0 RESTART: write 1 to raise the resync request;
                                                             1 CLEAR: write 1 to clear the sticky bits of
                                                             STATUS; reads 0
0x008    CHAIN             RW      0x00000100                2:0 POSITION; 11:8 LENGTH (0 is taken as 1 and
                                                             values above 8 as 8; a position at or beyond
                                                             the length is taken as the head)
0x00C    DWELL             RW      128                       11:0 dwell in valid words (below 64 taken as 64)
0x010    DEPTH             RW      16                        6:0 buffer depth D in rows (clamped to 4 .. 120)
0x014    THRESHOLD         RW      0x00010000                31:0 lock threshold on the 36-bit column sum
0x018    LOOP              RW      0x00060002                4:0 ERR_SHIFT; 11:8 KP_SHIFT; 19:16 KI_SHIFT
0x01C    SLIP_LATENCY      RW      8                         5:0 cycles from request to slip word
                                                             (clamped to 2 .. 63)
0x020    STATUS            RO      0                         0 LOCKED; 1 HEAD; 2 FIRST; 3 RESYNC (own
                                                             request); 8 OCCUPANCY_ERROR; 9 TAG_ERROR;
                                                             10 LOCK_LOST (revision 2, reads 0 in
                                                             revision 1); 8 to 10 sticky until CLEAR
0x024    PAIR              RO      0                         4:0 h0; 13:8 k0; the pair of the last lock,
                                                             phase update or slip applied (a slip's from its
                                                             apply cycle), kept through sweep starts and
                                                             unlocks
0x028    PHASE             RO      0                         15:0 ``rsm_phase``
0x02C    PEAK              RO      0                         31:0 bits 35:4 of the peak of the last sweep
                                                             that this copy ended as head
0x030    COUNTS            RO      0                         15:0 slips applied; 31:16 sweep starts and
                                                             unlocks applied (both wrap)
0x034    ACTIVE            RO      0                         11:0 active dwell; 22:16 active depth;
                                                             29:24 active slip latency; 0 until the first
                                                             sweep start after a core reset
=======  ================  ======  ========================  =================================================

CHAIN and LOOP and THRESHOLD act as soon as the core captures them. DWELL, DEPTH
and SLIP_LATENCY act at the next sweep start, and ACTIVE shows the values in
use. Outside the resets, read-only registers show a snapshot of the core that is
at most 200 ns old. While the core is in reset, those other than ID show the
last snapshot taken before the reset or 0.

LOCK_LOST is there for firmware that polls STATUS. LOCKED shows the state at the
time of the snapshot, so a loss of lock followed by a relock between two reads
leaves no trace in it. The core sets LOCK_LOST when an unlock or a sweep start is
applied while the copy tracks, in the cycle in which ``smp_out_locked`` falls. A
fall of ``smp_out_locked`` through a core reset does not set it, and sweep starts
while the copy searches leave it alone. CLEAR acts on bits 8 to 10 together. A
loss that comes after the snapshot that firmware has read and before CLEAR
reaches the core is therefore cleared without being seen.

Requests that meet
------------------

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
APB write of DWELL, DEPTH or SLIP_LATENCY while the    the core keeps the active values until the
column runs                                            next sweep start; ACTIVE does not change
sweep start applied in the cycle the core captures a   the sweep start copies the configuration
new configuration                                      captured before that cycle; the new values
                                                       wait for the next sweep start
APB write of CHAIN, LOOP or THRESHOLD                  used from the capture on; a loop update in
                                                       the capture cycle uses the old gains
read and write of one bank row in one cycle            cannot occur: the depth is at least 4 rows;
                                                       the bank model returns the old row
slip word and a sweep start or unlock in one cycle     the sweep start wins; the slip is dropped
                                                       and the word is word 0 of the sweep
resync request set in the cycle a sweep start          the request stays set, so the head starts
arrives                                                one more sweep
head resync and a loop decision due in one cycle       the sweep start is issued and the update is
                                                       dropped
head resync one cycle before a loop or sweep-end       revision 2 drops the decision; revision 1
decision                                               issues it after the sweep start
decision applied in a copy after its core reset and    revision 2 takes no lock, phase update or
before its first sweep start                           slip and relays it; revision 1 tracks on it
CLEAR and a new error in one cycle                     the error stays set
CLEAR and a loss of lock in one cycle (revision 2)     LOCK_LOST stays set
loss and relock between two STATUS reads (revision 2)  a read that starts 200 ns or more after the
                                                       loss shows LOCK_LOST set, unless CLEAR reached
                                                       the core in between; an earlier read can
                                                       return a snapshot from before the loss
APB read of a status register while the snapshot       the read returns the old or the new
changes                                                snapshot, never a mix
RESTART written on a copy that is not the head         its request travels south and the head
                                                       starts a sweep
``rst_n`` alone                                        core outputs low; APB registers keep their
                                                       values and accesses complete; after release
                                                       the core reloads the configuration and raises
                                                       resync
``rst_n`` alone with LOCK_LOST set (revision 2)        the core clears LOCK_LOST with the rest of
                                                       its state; until release STATUS can still
                                                       show the last snapshot taken before the
                                                       reset; the flag reads 0 within 200 ns of
                                                       release
``presetn`` alone                                      ``apb_pready`` low until release; registers
                                                       return to reset values; the core keeps its
                                                       configuration and runs on; in revision 1 a
                                                       pulse that ends before about the third
                                                       ``pclk`` edge can load the defaults and
                                                       fire RESTART and CLEAR
``presetn`` alone with LOCK_LOST set (revision 2)      the core keeps LOCK_LOST; STATUS reads 0
                                                       until the first snapshot after release
                                                       and shows the flag within 200 ns of
                                                       release
loss of lock during an APB reset (revision 2)          the core sets LOCK_LOST; the first snapshot
                                                       after release can date from the assertion
                                                       of ``presetn`` and miss it; the flag shows
                                                       from the next snapshot, within 200 ns of
                                                       release
APB access in the first cycle after ``presetn``        completes normally once ``apb_pready`` is
release                                                high
=====================================================  ==========================================
