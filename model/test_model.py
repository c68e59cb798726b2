import cmath
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, Resampler, Transmitter  # noqa: E402
from pfs_model import (DROP, LOCK, PILOT, REPEAT, SLIP, SWEEP_START,  # noqa: E402
                       UNLOCK, Column, Config, Copy, Decision, ElasticBuffer, ResamplerPins,
                       derotate, earlier, later, loop_update, pack_pair,
                       partial_energy, tracking_decision, unpack_pair, update_peak)


# PILOTS AND ARITHMETIC

def test_pilot_check_values():
    assert PILOT[:8] == [3, 3, 3, 2, 0, 0, 1, 0]
    assert PILOT[-4:] == [1, 1, 1, 1]


def test_pilot_side_lobe():
    symbols = [1j ** code for code in PILOT]
    lobes = [abs(sum(symbols[i] * symbols[(i + shift) % 64].conjugate() for i in range(64)))
             for shift in range(1, 64)]
    assert round(max(lobes), 1) == 12.2


def test_derotation_matches_conjugate():
    for code in range(4):
        symbol = 1j ** code
        for i, q in [(17, -5), (-128, 127), (0, -128)]:
            expected = complex(i, q) * symbol.conjugate()
            assert derotate(i, q, code) == (round(expected.real), round(expected.imag))


def test_partial_energy_bits():
    assert partial_energy(128, 0) == 128
    assert partial_energy(-11, 3) == 1
    assert partial_energy(-524160, 524160) == 4292870400


def test_loop_rounds_toward_minus_infinity():
    phase, integ, slip = loop_update(1, 0, 0, 0, err_shift=2, kp_shift=3, ki_shift=6)
    assert (phase, integ, slip) == (-36, -4, None)


def test_loop_proportional_and_integral():
    phase, integ, slip = loop_update(0, 1000, 100, 7, err_shift=2, kp_shift=0, ki_shift=6)
    assert (phase, integ, slip) == (100 + 64000 + 1007, 1007, None)


def test_loop_saturates_error_and_step():
    phase, integ, slip = loop_update(0, 1 << 35, 0, (1 << 23) - 10,
                                     err_shift=0, kp_shift=0, ki_shift=0)
    assert integ == (1 << 23) - 1
    assert (phase, slip) == ((1 << 23) - 1, None)


def test_loop_wraps_to_slips():
    phase, _, slip = loop_update(0, 4, (1 << 23) - 100, 0, err_shift=0, kp_shift=0, ki_shift=15)
    assert slip == REPEAT and phase == (1 << 23) - 100 + 1024 - (1 << 24)
    phase, _, slip = loop_update(4, 0, -(1 << 23) + 100, 0, err_shift=0, kp_shift=0, ki_shift=15)
    assert slip == DROP and phase == -(1 << 23) + 100 - 1025 + (1 << 24)


def test_neighbour_pairs():
    assert earlier((0, 0)) == (31, 63)
    assert later((31, 63)) == (0, 0)
    assert earlier((5, 9)) == (4, 9)
    assert unpack_pair(pack_pair((21, 37))) == (21, 37)
    assert pack_pair((21, 37)) == 0x4B5


def test_config_clamps():
    config = Config(chain=0x000, dwell=10, depth=125, slip_latency=1)
    assert (config.length, config.position) == (1, 0)
    assert (config.active_dwell, config.active_depth, config.active_latency) == (64, 120, 2)
    config = Config(chain=0xF07, depth=2, slip_latency=0x3F)
    assert (config.length, config.position) == (8, 7)
    assert (config.active_depth, config.active_latency) == (4, 63)
    assert Config(chain=0x305).position == 2


# HEAD DECISIONS

def test_first_of_equal_peaks_wins():
    peak, pair = update_peak(0, (0, 0), 0, (3, 4))
    assert (peak, pair) == (0, (0, 0))
    peak, pair = update_peak(10, (1, 1), 10, (3, 4))
    assert pair == (1, 1)
    peak, pair = update_peak(10, (1, 1), 11, (3, 4))
    assert (peak, pair) == (11, (3, 4))


def test_unlock_below_half_threshold():
    config = Config(threshold=1000)
    decision, _, _ = tracking_decision({4: 0, 5: 499, 6: 0}, (5, 9), 0, 0, config)
    assert decision.kind == UNLOCK
    decision, _, _ = tracking_decision({4: 0, 5: 500, 6: 0}, (5, 9), 0, 0, config)
    assert decision.kind == LOCK and unpack_pair(decision.pair) == (5, 9)


def test_slip_moves_pair():
    config = Config(threshold=0, loop=0)
    sums = {31: 0, 0: 100, 1: 1 << 20}
    decision, phase, _ = tracking_decision(sums, (0, 9), (1 << 23) - 1, 0, config)
    assert decision.kind == SLIP and decision.direction == REPEAT
    assert unpack_pair(decision.pair) == (1, 9)
    assert decision.phase == (phase >> 8) & 0xFFFF
    sums = {31: 1 << 20, 0: 100, 1: 0}
    decision, _, _ = tracking_decision(sums, (0, 9), -(1 << 23), 0, config)
    assert decision.direction == DROP and unpack_pair(decision.pair) == (31, 8)


# HYPOTHESES BELOW 32

def test_two_pass_sweep_lanes():
    copy = Copy(Config(), hypotheses=20)
    assert copy.passes == 2
    assert copy.sweep_lanes(0) == list(range(20))
    assert copy.sweep_lanes(1)[:12] == list(range(20, 32))
    assert all(lane > 31 for lane in copy.sweep_lanes(1)[12:])


def test_tracking_lanes_below_32():
    copy = Copy(Config(), hypotheses=20)
    copy.pair = (0, 9)
    pairs = copy.tracking_pairs()
    assert pairs[11] == (31, 8) and pairs[0] == (0, 9) and pairs[1] == (1, 9)
    assert pairs[5] == (5, 9)
    copy.pair = (21, 4)
    pairs = copy.tracking_pairs()
    assert pairs[0] == (20, 4) and pairs[1] == (21, 4) and pairs[2] == (22, 4)
    assert pairs[3] == (3, 4)


def test_hypotheses_31_rejected():
    try:
        Copy(Config(), hypotheses=31)
    except ValueError:
        return
    assert False


# ELASTIC BUFFER

def bank_reference(alignments, words, extra_at=None):
    """Output words built from rows and banks as the junction table gives them."""
    def sample(n):
        return (n // 32, n % 32)

    def row(w):
        return [sample(32 * w + alignments[w] % 4 + i) for i in range(32)]

    def banks(w, first, last):
        return row(w)[4 * first:4 * (last + 1)]

    out = []
    for w in range(words - 1):
        a, a_next = alignments[w], alignments[w + 1]
        c = a // 4
        if a_next == (a - 1) % 32 and a % 4 == 0:
            spill = [sample(32 * (w + 1) - 1 + i) for i in range(4)]
            if c == 0:
                out.append(banks(w, 0, 7))
                out.append(spill + banks(w + 1, 0, 6))
            else:
                out.append(banks(w, c, 7) + spill + banks(w + 1, 0, c - 2))
        elif a_next == (a + 1) % 32 and a % 4 == 3:
            out.append(banks(w, c, 7) + banks(w + 1, 1, c))
        else:
            out.append(banks(w, c, 7) + banks(w + 1, 0, c - 1))
    return out


def buffer_words(alignments, words, slip_word, direction):
    buffer = ElasticBuffer(alignments[0], 0, depth=4)
    for w in range(words):
        samples = [(w, lane) for lane in range(32)]
        buffer.push(samples, cycle=100 + w, slip=direction if w == slip_word else None)
    return buffer.words


def check_slip(a, direction):
    slip_word, words = 3, 7
    moved = (a - 1) % 32 if direction == DROP else (a + 1) % 32
    alignments = [a] * slip_word + [moved] * (words - slip_word)
    expected = bank_reference(alignments, words)
    got = buffer_words(alignments, words, slip_word, direction)
    if direction == REPEAT and a == 31:
        # word W carries no pilot, so its row gives no word
        del expected[slip_word]
    count = min(len(expected), len(got))
    assert count >= 4
    for n in range(count):
        assert got[n].samples == expected[n], (a, direction, n)
        assert got[n].in_cycle == 100 + expected[n][0][0]


def test_buffer_drop_every_alignment():
    for a in range(32):
        check_slip(a, DROP)


def test_buffer_repeat_every_alignment():
    for a in range(32):
        check_slip(a, REPEAT)


def test_buffer_extra_and_missing_word():
    got = buffer_words([0] * 3 + [31] * 4, 7, 3, DROP)
    assert [word.row for word in got] == [0, 1, 2, 2, 3, 4, 5]
    got = buffer_words([31] * 3 + [0] * 4, 7, 3, REPEAT)
    assert [word.row for word in got] == [0, 1, 2, 4, 5, 6]


def test_buffer_frame_and_depth():
    buffer = ElasticBuffer(7, 62, depth=4)
    for w in range(10):
        buffer.push([(w, lane) for lane in range(32)], cycle=w)
    assert [word.frame for word in buffer.words[:4]] == [0, 0, 1, 0]
    assert [word.row for word in buffer.issued()] == [0, 1, 2, 3, 4, 5]


# CHANNEL

def test_resampler_latency():
    control = Resampler(latency=8)
    control.command(10, ResamplerPins(1, 1, DROP, 0x8100))
    assert control.next_word(17, True) == 0
    assert control.next_word(18, True) == 0x8100 - 0x10000
    control.command(30, ResamplerPins(1, 0, 0, 5))
    assert control.next_word(38, False) is None
    assert control.next_word(39, True) == 5
    assert control.slips == [(18, DROP)]


def test_resampler_idle_after_32_drops():
    control = Resampler(latency=2)
    for drop in range(32):
        control.command(10 * drop, ResamplerPins(1, 1, DROP, 0))
        assert control.next_word(10 * drop + 2, True) == 0
        assert (control.next_word(10 * drop + 3, True) is None) == (drop == 31)


def test_channel_pilot_and_rotation():
    transmitter = Transmitter(40, h0=3, k0=5, seed=1)
    channel = Channel(transmitter, 90.0)
    word = channel.word(7, 0)
    code = PILOT[(7 - 5) % 64]
    expected = complex(57, 0) * 1j ** code * cmath.exp(1j * cmath.pi / 2)
    assert word[3] == (round(expected.real), round(expected.imag))
    assert all(abs(i) == 40 and abs(q) == 40 for i, q in (word[0], word[1], word[2]))


# CASCADE TIMING

def test_column_sum_and_decision_timing():
    length = 3
    configs = [Config(chain=(length << 8) | p, dwell=64) for p in range(length)]
    column = Column(configs)
    transmitter = Transmitter(40, h0=9, k0=0, seed=3)
    channel = Channel(transmitter, 0.0)
    events = {p: [] for p in range(length)}
    rsm_cycles = []
    index = 0
    for t in range(120):
        outputs = column.outputs(t)
        for p, (bus, dec, rsm) in enumerate(outputs):
            if bus.valid:
                events[p].append((t, bus.lane, bus.offset, bus.energy))
            if dec.valid:
                events[p].append((t, "dec", dec.kind))
        if outputs[0][2].phase_valid:
            rsm_cycles.append(t)
            assert all(out[2] == outputs[0][2] for out in outputs)
        valid = t >= 7
        words = [channel.word(index, 0)] * length if valid else None
        index += valid
        column.update(t, outputs, valid, words)

    # sweep start from reset: head arrival 2, applied at 6 everywhere
    assert rsm_cycles == [7]
    assert events[2][0] == (3, "dec", SWEEP_START)
    assert events[1][0] == (5, "dec", SWEEP_START)
    assert events[0][0] == (7, "dec", SWEEP_START)

    # dwell 0 is words 0 .. 63 at cycles 7 .. 70
    t_e = 70
    for p in range(length):
        sums = [e for e in events[p] if e[1] != "dec"]
        assert [e[0] for e in sums] == [t_e + 10 + 2 * p + j for j in range(32)]
        assert [e[1] for e in sums] == list(range(32))
        assert all(e[2] == 0 for e in sums)

    own = partial_energy(64 * 57, 0)
    head_sums = [e for e in events[2] if e[1] != "dec"]
    assert head_sums[9][3] == 3 * own


def test_head_locks_on_the_pilot():
    configs = [Config(chain=0x100, dwell=64, threshold=0x8000)]
    column = Column(configs)
    channel = Channel(Transmitter(40, h0=21, k0=37, seed=5), 30.0, tau0=0.1)
    decisions = []
    pulses = []
    index = 0
    for t in range(4200):
        outputs = column.outputs(t)
        if outputs[0][1].valid:
            decisions.append((t, outputs[0][1]))
        if outputs[0][2].phase_valid:
            pulses.append(t)
        valid = t >= 4
        words = [channel.word(index, 0)] if valid else None
        index += valid
        column.update(t, outputs, valid, words)

    # last word of the sweep at 4 + 4095, hypothesis 31 ten plus 31 cycles later
    t_s = 4 + 4095 + 10 + 31
    assert decisions[0] == (3, Decision(1, SWEEP_START, 0, 0, 0))
    assert decisions[1] == (t_s + 9, Decision(1, LOCK, pack_pair((21, 37)), 0, 0))
    assert pulses == [3, t_s + 9]
    assert column.copies[0].last_peak > 0x8000
