import math

from pfs_model import LANES, PILOT, SEQUENCE

MASK64 = (1 << 64) - 1


def mix(*values):
    state = 0
    for value in values:
        state = (state ^ (value & MASK64)) & MASK64
        state = (state + 0x9E3779B97F4A7C15) & MASK64
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        state = z ^ (z >> 31)
    return state


def round_sqrt2(amplitude):
    floor = math.isqrt(2 * amplitude * amplitude)
    return floor + 1 if 8 * amplitude * amplitude >= (2 * floor + 1) ** 2 else floor


# TRANSMITTER

class Transmitter:
    def __init__(self, amplitude, h0, k0, seed):
        self.amplitude = amplitude
        self.pilot_amplitude = round_sqrt2(amplitude)
        self.h0 = h0
        self.k0 = k0
        self.seed = seed

    def symbol(self, n):
        m, lane = divmod(n - self.h0, LANES)
        if lane == 0:
            code = PILOT[(m - self.k0) % SEQUENCE]
            a = self.pilot_amplitude
            return ((a, 0), (0, a), (-a, 0), (0, -a))[code]
        bits = mix(self.seed, n)
        i = self.amplitude if bits & 1 else -self.amplitude
        q = self.amplitude if bits & 2 else -self.amplitude
        return i, q


# CHANNEL OF ONE COPY

class Channel:
    """Carrier phase, timing offset and noise, all in integer arithmetic.

    Slot s is sampled at symbol position s + phase - tau(s), with the phase in
    2^-16 symbol and tau(s) = tau0 + drift * s held in 2^-32 symbol.
    """

    ROTATION_BITS = 14

    def __init__(self, transmitter, degrees, tau0=0.0, drift=0.0, noise=0, seed=0):
        self.transmitter = transmitter
        scale = 1 << self.ROTATION_BITS
        self.cos = round(math.cos(math.radians(degrees)) * scale)
        self.sin = round(math.sin(math.radians(degrees)) * scale)
        self.tau0 = round(tau0 * (1 << 32))
        self.drift = round(drift * (1 << 32))
        self.noise = noise
        self.seed = seed
        self.cache = {}

    def symbol(self, n):
        value = self.cache.get(n)
        if value is None:
            value = self.transmitter.symbol(n)
            self.cache[n] = value
            if len(self.cache) > 4096:
                for old in sorted(self.cache)[:2048]:
                    del self.cache[old]
        return value

    def sample(self, slot, phase):
        position = (slot << 32) + (phase << 16) - (self.tau0 + self.drift * slot)
        n = position >> 32
        frac = (position >> 16) & 0xFFFF
        i0, q0 = self.symbol(n)
        i1, q1 = self.symbol(n + 1)
        vi = (0x10000 - frac) * i0 + frac * i1
        vq = (0x10000 - frac) * q0 + frac * q1

        ri = vi * self.cos - vq * self.sin
        rq = vi * self.sin + vq * self.cos
        shift = 16 + self.ROTATION_BITS
        if self.noise:
            bits = mix(self.seed, slot)
            span = 2 * self.noise + 1
            ri += ((bits & 0xFFFF) % span - self.noise) << shift
            rq += (((bits >> 16) & 0xFFFF) % span - self.noise) << shift

        half = 1 << (shift - 1)
        i = max(-128, min(127, (ri + half) >> shift))
        q = max(-128, min(127, (rq + half) >> shift))
        return i, q

    def word(self, index, phase):
        return [self.sample(LANES * index + lane, phase) for lane in range(LANES)]


# RESAMPLER

class Resampler:
    """Applies each rsm_* pulse to the first valid word at least L cycles later."""

    def __init__(self, latency):
        self.latency = latency
        self.phase = 0
        self.queue = []
        self.drops = 0
        self.idle_next = False
        self.slips = []

    def command(self, cycle, rsm):
        if rsm.phase_valid:
            self.queue.append((cycle + self.latency, rsm))

    def next_word(self, cycle, wanted):
        """Returns the phase for a word sent in this cycle, or None for idle."""
        if not wanted:
            return None
        if self.idle_next:
            self.idle_next = False
            return None
        while self.queue and self.queue[0][0] <= cycle:
            _, rsm = self.queue.pop(0)
            self.phase = rsm.phase - 0x10000 if rsm.phase & 0x8000 else rsm.phase
            if rsm.slip_req:
                self.slips.append((cycle, rsm.slip_dir))
                if rsm.slip_dir == 0:
                    self.drops += 1
                    # one spare input cycle for the extra output word of every 32 drops
                    self.idle_next = self.drops % 32 == 0
        return self.phase
