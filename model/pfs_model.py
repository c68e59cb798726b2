from dataclasses import dataclass, field

LANES = 32
SEQUENCE = 64
ENERGY_MASK = (1 << 36) - 1
PARTIAL_MASK = (1 << 32) - 1

IDLE, SWEEP, SWEEP_DONE, TRACK = range(4)
SWEEP_START, LOCK, SLIP, UNLOCK = range(4)
DROP, REPEAT = 0, 1


# ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pilot_codes():
    state = 0x7F
    bits = []
    for _ in range(2 * SEQUENCE):
        out = (state >> 6) & 1
        bits.append(out)
        state = ((state << 1) | (out ^ ((state >> 5) & 1))) & 0x7F
    return [2 * bits[2 * i] + bits[2 * i + 1] for i in range(SEQUENCE)]


PILOT = pilot_codes()


def derotate(i, q, code):
    if code == 0:
        return i, q
    if code == 1:
        return q, -i
    if code == 2:
        return -i, -q
    return -q, i


def partial_energy(acc_i, acc_q):
    return ((acc_i * acc_i + acc_q * acc_q) >> 7) & PARTIAL_MASK


def loop_update(early, late, phase, integ, err_shift, kp_shift, ki_shift):
    """Returns (phase, integ, slip) with slip None, DROP or REPEAT."""
    diff = late - early
    err = saturate(diff >> err_shift, 16)
    e24 = err * 256
    integ = saturate(integ + (e24 >> ki_shift), 24)
    step = (e24 >> kp_shift) + integ
    step = max(-(1 << 23) + 1, min((1 << 23) - 1, step))
    total = phase + step
    if total > (1 << 23) - 1:
        return total - (1 << 24), integ, REPEAT
    if total < -(1 << 23):
        return total + (1 << 24), integ, DROP
    return total, integ, None


def earlier(pair):
    h, k = pair
    return (h - 1, k) if h else (31, (k - 1) % SEQUENCE)


def later(pair):
    h, k = pair
    return (h + 1, k) if h < 31 else (0, (k + 1) % SEQUENCE)


def pack_pair(pair):
    h, k = pair
    return (k << 5) | h


def unpack_pair(value):
    return value & 31, (value >> 5) & 63


def pack_samples(samples):
    word = 0
    for lane, (i, q) in enumerate(samples):
        word |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * lane)
    return word


def unpack_samples(word):
    samples = []
    for lane in range(LANES):
        i = (word >> (16 * lane + 8)) & 0xFF
        q = (word >> (16 * lane)) & 0xFF
        samples.append((wrap(i, 8), wrap(q, 8)))
    return samples


# CONFIGURATION

@dataclass
class Config:
    chain: int = 0x100
    dwell: int = 128
    depth: int = 16
    threshold: int = 0x10000
    loop: int = 0x00060002
    slip_latency: int = 8

    @property
    def length(self):
        length = (self.chain >> 8) & 0xF
        return min(8, max(1, length))

    @property
    def position(self):
        return min(self.chain & 7, self.length - 1)

    @property
    def active_dwell(self):
        return max(64, self.dwell & 0xFFF)

    @property
    def active_depth(self):
        return min(120, max(4, self.depth & 0x7F))

    @property
    def active_latency(self):
        return min(63, max(2, self.slip_latency & 0x3F))

    @property
    def err_shift(self):
        return self.loop & 0x1F

    @property
    def kp_shift(self):
        return (self.loop >> 8) & 0xF

    @property
    def ki_shift(self):
        return (self.loop >> 16) & 0xF


@dataclass(frozen=True)
class SumBus:
    valid: int = 0
    lane: int = 0
    offset: int = 0
    energy: int = 0
    resync: int = 0


@dataclass(frozen=True)
class Decision:
    valid: int = 0
    kind: int = 0
    pair: int = 0
    phase: int = 0
    direction: int = 0


@dataclass(frozen=True)
class ResamplerPins:
    phase_valid: int = 0
    slip_req: int = 0
    slip_dir: int = 0
    phase: int = 0


NO_SUM = SumBus()
NO_DECISION = Decision()


@dataclass
class Dwell:
    tracking: bool
    index: int
    start: int
    epoch: int
    pair: tuple = None
    last: bool = False


@dataclass
class Readout:
    valid: int
    lane: int
    offset: int
    energy: int
    dwell: Dwell
    hypothesis: int


@dataclass
class OutputWord:
    row: int
    in_cycle: int
    frame: int
    samples: list = field(repr=False)

    @property
    def data(self):
        return pack_samples(self.samples)


# HEAD DECISIONS

def update_peak(peak, peak_pair, energy, pair):
    if energy > peak:
        return energy, pair
    return peak, peak_pair


def tracking_decision(sums, pair, phase, integ, config):
    """One head decision from the column sums of a tracking dwell, keyed by lane."""
    e_early = sums.get(earlier(pair)[0], 0)
    e_on = sums.get(pair[0], 0)
    e_late = sums.get(later(pair)[0], 0)
    if e_on < (config.threshold >> 1):
        return Decision(1, UNLOCK, 0, 0, 0), phase, integ

    phase, integ, slip = loop_update(e_early, e_late, phase, integ,
                                     config.err_shift, config.kp_shift, config.ki_shift)
    phase16 = (phase >> 8) & 0xFFFF
    if slip is None:
        return Decision(1, LOCK, pack_pair(pair), phase16, 0), phase, integ
    new_pair = later(pair) if slip == REPEAT else earlier(pair)
    return Decision(1, SLIP, pack_pair(new_pair), phase16, slip), phase, integ


# ELASTIC BUFFER

class ElasticBuffer:
    """Output words as the stream from the first pilot, cut every 32 samples.

    A drop duplicates the sample before the row junction and a repeat removes
    the sample after it. Both cases reduce to an edit at sample 32W + f of the
    slip word W, with f the fine part before the slip.
    """

    def __init__(self, alignment, first_index, depth):
        self.alignment = alignment
        self.first_index = first_index
        self.depth = depth
        self.words_in = 0
        self.stream = []
        self.previous_last = None
        self.words = []

    def push(self, samples, cycle, slip=None):
        row = self.words_in
        entries = [(sample, row, cycle) for sample in samples]

        if slip is not None:
            fine = self.alignment % 4
            if slip == DROP:
                duplicate = self.previous_last if fine == 0 else entries[fine - 1]
                entries.insert(fine, duplicate)
                self.alignment = (self.alignment - 1) % LANES
            else:
                del entries[fine]
                self.alignment = (self.alignment + 1) % LANES

        self.previous_last = entries[-1]
        if row == 0:
            entries = entries[self.alignment:]
        self.stream.extend(entries)
        self.words_in += 1

        while len(self.stream) >= LANES:
            chunk, self.stream = self.stream[:LANES], self.stream[LANES:]
            index = (self.first_index + len(self.words)) % SEQUENCE
            self.words.append(OutputWord(row=chunk[0][1], in_cycle=chunk[0][2],
                                         frame=int(index == 0),
                                         samples=[entry[0] for entry in chunk]))

    def issued(self):
        """Words whose rows r .. r + D - 1 have all been written."""
        last_row = self.words_in - 2
        return [word for word in self.words if word.row + self.depth - 1 <= last_row]


# ONE COPY

class Copy:
    def __init__(self, config, hypotheses=32):
        if not (16 <= hypotheses <= 30 or hypotheses == 32):
            raise ValueError("HYPOTHESES must be 16 to 30 or 32")
        self.config = config
        self.hypotheses = hypotheses
        self.passes = 1 if hypotheses == 32 else 2
        self.position = config.position
        self.length = config.length
        self.head = self.position == self.length - 1

        # active settings, copied at every sweep start
        self.dwell = config.active_dwell
        self.depth = config.active_depth
        self.latency = config.active_latency

        # cascade registers
        self.request = 1                      # set by reset
        self.resync_in = 0
        self.resync_out = 0
        self.arrival = NO_DECISION
        self.dec_out = NO_DECISION
        self.rsm = ResamplerPins()
        self.rsm_phase = 0
        self.sum_pins = {}
        self.sum_cache = {}
        self.arrivals = {}
        self.readouts = {}

        # correlators
        self.state = IDLE
        self.epoch = 0
        self.word_count = 0
        self.dwell_words = 0
        self.dwell_index = 0
        self.current_dwell = None
        self.acc_i = [0] * hypotheses
        self.acc_q = [0] * hypotheses
        self.pair = None
        self.pending_slip = None
        self.eligible_from = 0
        self.buffer = None
        self.buffers = []
        self.tag_errors = 0

        # head only
        self.scheduled = {}
        self.last_issue = None
        self.stop_pending = False
        self.peak = 0
        self.peak_pair = (0, 0)
        self.last_peak = None
        self.phase = 0
        self.integ = 0
        self.tracking_sums = {}

    # OUTPUTS OF CYCLE t

    def sum_out(self, t):
        if t in self.sum_cache:
            return self.sum_cache[t]
        own = self.readouts.get(t)
        if own is None or not own.valid:
            bus = SumBus(resync=self.resync_out)
        else:
            energy = own.energy
            incoming = self.sum_pins.get(t - 2, NO_SUM)
            if self.position > 0 and incoming.valid:
                energy = (energy + incoming.energy) & ENERGY_MASK
            bus = SumBus(1, own.lane, own.offset, energy, self.resync_out)
        self.sum_cache[t] = bus
        return bus

    def outputs(self, t):
        return self.sum_out(t), self.dec_out, self.rsm

    # LANE ASSIGNMENT

    def sweep_lanes(self, pass_index):
        return [j + pass_index * self.hypotheses for j in range(self.hypotheses)]

    def tracking_pairs(self):
        on_time = self.pair
        early, late = earlier(on_time), later(on_time)
        three = {early[0]: early, on_time[0]: on_time, late[0]: late}
        pairs = []
        for j in range(self.hypotheses):
            lane = j + self.hypotheses if j + self.hypotheses in three else j
            pairs.append(three.get(lane, (lane, on_time[1])))
        return pairs

    # WORD PROCESSING

    def accumulate(self, samples, pairs):
        for j, pair in enumerate(pairs):
            if pair is None:
                continue
            lane, offset = pair
            i, q = samples[lane]
            di, dq = derotate(i, q, PILOT[(self.word_count - offset) % SEQUENCE])
            self.acc_i[j] = wrap(self.acc_i[j] + di, 20)
            self.acc_q[j] = wrap(self.acc_q[j] + dq, 20)

    def clear_accumulators(self):
        self.acc_i = [0] * self.hypotheses
        self.acc_q = [0] * self.hypotheses

    def end_dwell(self, t, pairs, dwell):
        for j, pair in enumerate(pairs):
            cycle = t + 10 + 2 * self.position + j
            if pair is None:
                self.readouts[cycle] = Readout(0, 0, 0, 0, dwell, j)
            else:
                energy = partial_energy(self.acc_i[j], self.acc_q[j])
                self.readouts[cycle] = Readout(1, pair[0], pair[1], energy, dwell, j)
        self.clear_accumulators()

    def sweep_word(self, t, samples):
        dwells = SEQUENCE * self.passes
        index = self.word_count // self.dwell
        offset = index % SEQUENCE
        lanes = self.sweep_lanes(index // SEQUENCE)
        pairs = [(lane, offset) if lane < LANES else None for lane in lanes]
        if self.word_count % self.dwell == 0:
            self.current_dwell = Dwell(False, index, t, self.epoch, last=index == dwells - 1)
        self.accumulate(samples, pairs)
        if self.word_count % self.dwell == self.dwell - 1:
            self.end_dwell(t, pairs, self.current_dwell)
            if index == dwells - 1:
                self.state = SWEEP_DONE

    def track_word(self, t, samples):
        slip = None
        if self.pending_slip is not None and t >= self.pending_slip[0]:
            _, slip, new_pair = self.pending_slip
            self.pending_slip = None
            self.pair = new_pair
            self.eligible_from = t
            self.clear_accumulators()
            self.dwell_words = 0

        if self.dwell_words == 0:
            self.current_dwell = Dwell(True, self.dwell_index, t, self.epoch, pair=self.pair)
            self.dwell_index += 1
        pairs = self.tracking_pairs()
        self.accumulate(samples, pairs)
        self.buffer.push(samples, t, slip)
        self.dwell_words += 1
        if self.dwell_words == self.dwell:
            self.end_dwell(t, pairs, self.current_dwell)
            self.dwell_words = 0

    def word(self, t, samples):
        if self.state == SWEEP:
            self.sweep_word(t, samples)
        elif self.state == TRACK:
            self.track_word(t, samples)
        if self.state != IDLE:
            self.word_count += 1

    # DECISIONS

    def apply(self, t, decision):
        if decision.kind in (SWEEP_START, UNLOCK):
            self.state = SWEEP
            self.epoch += 1
            self.word_count = 0
            self.dwell = self.config.active_dwell
            self.depth = self.config.active_depth
            self.latency = self.config.active_latency
            self.clear_accumulators()
            self.pending_slip = None
            self.pair = None
            self.buffer = None
            if self.head:
                self.stop_pending = False
                self.peak = 0
                self.peak_pair = (0, 0)
        elif decision.kind == LOCK and self.state != TRACK:
            self.state = TRACK
            self.pair = unpack_pair(decision.pair)
            self.dwell_words = 0
            self.clear_accumulators()
            self.eligible_from = t + 1
            first_index = (self.word_count - self.pair[1]) % SEQUENCE
            self.buffer = ElasticBuffer(self.pair[0], first_index, self.depth)
            self.buffers.append(self.buffer)
        elif decision.kind == LOCK:
            self.eligible_from = t + 1
        elif decision.kind == SLIP:
            self.pending_slip = (t + 1 + self.latency, decision.direction,
                                 unpack_pair(decision.pair))
            self.eligible_from = None

        self.rsm_phase = decision.phase
        slip = int(decision.kind == SLIP)
        return ResamplerPins(1, slip, decision.direction if slip else 0, decision.phase)

    def head_decide(self, t, bus):
        readout = self.readouts.get(t)
        if readout is None:
            return
        dwell = readout.dwell
        if dwell.epoch != self.epoch or self.stop_pending:
            return

        if not dwell.tracking:
            if bus.valid:
                self.peak, self.peak_pair = update_peak(self.peak, self.peak_pair, bus.energy,
                                                        (bus.lane, bus.offset))
            if readout.hypothesis == self.hypotheses - 1 and dwell.last:
                self.last_peak = self.peak
                if self.peak >= self.config.threshold:
                    self.phase = 0
                    self.integ = 0
                    decision = Decision(1, LOCK, pack_pair(self.peak_pair), 0, 0)
                else:
                    decision = Decision(1, SWEEP_START, 0, 0, 0)
                self.scheduled[t + 8] = decision
            return

        if bus.valid:
            self.tracking_sums.setdefault((dwell.epoch, dwell.index), {})[bus.lane] = bus.energy
        if readout.hypothesis != self.hypotheses - 1:
            return
        sums = self.tracking_sums.pop((dwell.epoch, dwell.index), {})
        if self.eligible_from is None or dwell.start < self.eligible_from:
            return

        decision, self.phase, self.integ = tracking_decision(
            sums, dwell.pair, self.phase, self.integ, self.config)
        self.scheduled[t + 8] = decision

    # CLOCK EDGE AT THE END OF CYCLE t

    def update(self, t, valid, samples, sum_pin=NO_SUM, dec_pin=NO_DECISION):
        bus = self.sum_out(t)

        # sum bus and resync
        if self.position == 0:
            sum_pin = NO_SUM
        own = self.readouts.get(t + 2)
        own_tag = (own.valid, own.lane, own.offset) if own else (0, 0, 0)
        pin_tag = (sum_pin.valid, sum_pin.lane, sum_pin.offset) if sum_pin.valid else (0, 0, 0)
        mismatch = self.position > 0 and own_tag != pin_tag
        if mismatch:
            self.tag_errors += 1
        self.sum_pins[t] = sum_pin

        clear = self.arrival.valid and self.arrival.kind in (SWEEP_START, UNLOCK)
        next_request = int((self.request and not clear) or mismatch)
        next_resync_out = self.resync_in | self.request
        next_resync_in = sum_pin.resync if self.position > 0 else 0

        # samples
        if valid:
            self.word(t, samples)

        # apply
        self.arrivals[t] = self.arrival
        applied = self.arrivals.get(t - 2 * self.position, NO_DECISION)
        next_rsm = ResamplerPins(0, 0, 0, self.rsm_phase)
        if applied.valid:
            next_rsm = self.apply(t, applied)

        # next arrival
        if self.head:
            self.head_decide(t, bus)
            next_arrival = self.scheduled.pop(t + 1, NO_DECISION)
            window = self.last_issue is not None and t + 1 <= self.last_issue + 4 * self.length + 8
            if self.resync_out and not window:
                next_arrival = Decision(1, SWEEP_START, 0, 0, 0)
            if next_arrival.valid and next_arrival.kind in (SWEEP_START, UNLOCK):
                self.last_issue = t + 1
                self.stop_pending = True
                self.scheduled.clear()
        else:
            next_arrival = dec_pin if dec_pin.valid else NO_DECISION

        self.dec_out = self.arrival
        self.arrival = next_arrival
        self.request = next_request
        self.resync_out = next_resync_out
        self.resync_in = next_resync_in
        self.rsm = next_rsm

        for table in (self.sum_pins, self.arrivals, self.readouts, self.sum_cache):
            for old in [c for c in table if c < t - 20]:
                del table[old]


# COLUMN OF N COPIES

class Column:
    def __init__(self, configs, hypotheses=32):
        self.copies = [Copy(config, hypotheses) for config in configs]
        self.length = len(configs)

    def outputs(self, t):
        return [copy.outputs(t) for copy in self.copies]

    def update(self, t, outputs, valid, words):
        for p, copy in enumerate(self.copies):
            sum_pin = outputs[p - 1][0] if p > 0 else NO_SUM
            dec_pin = outputs[p + 1][1] if p < self.length - 1 else NO_DECISION
            copy.update(t, valid, words[p] if valid else None, sum_pin, dec_pin)
