#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, Resampler, Transmitter, mix  # noqa: E402
from pfs_model import LOCK, Column, Config, pack_samples  # noqa: E402

HYPOTHESES = 32
TERMINATOR_SUMS = "F" * 24
TERMINATOR_DECISIONS = "F" * 24
TERMINATOR_OUTPUT = "F" * 138


# CASES

@dataclass
class ColumnSetup:
    name: str
    length: int
    h0: int
    k0: int
    degrees: list
    amplitude: int = 40
    tau0: float = 0.0
    drift: float = 0.0
    noise: int = 0
    dwell: int = 64
    depth: int = 16
    threshold: int = 0x10000
    loop: int = 0x00060002
    slip_latency: int = 8
    idle_period: int = 0                  # 0 for continuous valid
    tracked_words: int = 0
    seed: int = 1
    views: list = field(default_factory=list)


@dataclass
class View:
    case: str
    position: int
    start_mode: int
    description: str


SETUPS = [
    ColumnSetup(
        name="workload", length=1, h0=21, k0=37, degrees=[30.0],
        tau0=1.17, drift=-1.2e-5, dwell=64, depth=16, threshold=0x8000,
        loop=0x00030000, tracked_words=5000, seed=11,
        views=[View("workload", 0, 0,
                    "workload: one copy, DWELL 64, DEPTH 16, pilots at h0 21 k0 37, "
                    "carrier 30 deg, A 40, no noise, slow timing drift giving drop slips")]),
    ColumnSetup(
        name="column", length=4, h0=5, k0=17, degrees=[10.0, 100.0, 200.0, 290.0],
        tau0=-0.45, drift=7e-6, noise=2, dwell=64, depth=16, threshold=0x20000,
        loop=0x00030002, idle_period=37, tracked_words=900, seed=23,
        views=[View("casc_first", 0, 1,
                    "casc_first: position 0 of a column of 4, pilots at h0 5 k0 17, "
                    "own carrier phase per copy, sweep start from the head on casc_dec_in"),
               View("casc_middle", 1, 1,
                    "casc_middle: position 1 of the casc_first column"),
               View("casc_head", 3, 0,
                    "casc_head: position 3 (head) of the casc_first column")]),
]


# CLOSED LOOP RUN

class ColumnRun:
    def __init__(self, setup):
        self.setup = setup
        n = setup.length
        self.configs = [Config(chain=(n << 8) | p, dwell=setup.dwell, depth=setup.depth,
                               threshold=setup.threshold, loop=setup.loop,
                               slip_latency=setup.slip_latency) for p in range(n)]
        self.column = Column(self.configs, HYPOTHESES)
        self.channels = []
        for p in range(n):
            transmitter = Transmitter(setup.amplitude, setup.h0, setup.k0,
                                      mix(setup.seed, 1000 + p))
            self.channels.append(Channel(transmitter, setup.degrees[p], setup.tau0,
                                         setup.drift, setup.noise, mix(setup.seed, 2000 + p)))
        self.resampler = Resampler(self.configs[0].active_latency)
        self.start = None
        self.records = []

    def wanted(self, cycle):
        if self.start is None or cycle < self.start:
            return False
        period = self.setup.idle_period
        if period and mix(self.setup.seed, 3000, cycle) % period == 0:
            return False
        return True

    def issued_words(self):
        head = self.column.copies[-1]
        return sum(len(buffer.issued()) for buffer in head.buffers)

    def simulate(self, limit=200000):
        word_index = 0
        tail = None
        for cycle in range(limit):
            outputs = self.column.outputs(cycle)
            rsm = outputs[0][2]
            for _, _, other in outputs[1:]:
                assert other == rsm, "copies disagree on rsm_*"
            if rsm.phase_valid and self.start is None:
                self.start = cycle + 1
            self.resampler.command(cycle, rsm)

            phase = self.resampler.next_word(cycle, self.wanted(cycle))
            valid = phase is not None
            words = None
            if valid:
                words = [channel.word(word_index, phase) for channel in self.channels]
                word_index += 1
            self.records.append((valid, [pack_samples(w) for w in words] if valid else None,
                                 outputs))
            self.column.update(cycle, outputs, valid, words)

            if tail is None and self.issued_words() >= self.setup.tracked_words:
                tail = cycle + 1
            if tail is not None and cycle >= tail:
                break
        for copy in self.column.copies:
            assert copy.tag_errors == 0, "tag mismatch in a consistent column"


# FILES

def sum_fields(bus):
    return (bus.valid << 79) | (bus.lane << 74) | (bus.offset << 68) | (bus.energy << 32) \
        | (bus.resync << 31)


def dec_fields(dec):
    return (dec.valid << 30) | (dec.kind << 28) | (dec.pair << 17) | (dec.phase << 1) \
        | dec.direction


def write_case(run, view, out_dir, command):
    setup = run.setup
    p = view.position
    n = setup.length
    offset = run.start if view.start_mode == 0 else 0
    records = run.records[offset:]
    copy = run.column.copies[p]
    head = run.column.copies[-1]
    folder = os.path.join(out_dir, view.case)
    os.makedirs(folder, exist_ok=True)
    origin = f"// {command}"

    head_decisions = (outputs[-1][1] for _, _, outputs in run.records)
    lock = next((d for d in head_decisions if d.valid and d.kind == LOCK), None)
    config = run.configs[p]
    config_lines = [
        config.chain, config.dwell, config.depth, config.threshold, config.loop,
        config.slip_latency, len(records), view.start_mode,
        lock.pair if lock else 0x7FF,
        (head.last_peak >> 4) & 0xFFFFFFFF if head.last_peak is not None else 0,
        HYPOTHESES, p, n, 0, 0, 0]
    with open(os.path.join(folder, "config.hex"), "w") as f:
        f.write(f"{origin}: {view.description}\n")
        f.write("// CHAIN DWELL DEPTH THRESHOLD LOOP SLIP_LATENCY cycles start_mode "
                "lock_pair peak_35_4 HYPOTHESES position length 0 0 0\n")
        for value in config_lines:
            f.write(f"{value:08x}\n")

    with open(os.path.join(folder, "input.hex"), "w") as f:
        f.write(f"{origin}\n")
        f.write("// one line per cycle, config word 6 lines: {7'b0, smp_in_valid, smp_in_data[511:0]}\n")
        for valid, words, _ in records:
            value = (1 << 512) | words[p] if valid else 0
            f.write(f"{value:0130x}\n")

    with open(os.path.join(folder, "casc_in.hex"), "w") as f:
        f.write(f"{origin}\n")
        f.write("// one line per cycle, config word 6 lines: [79] sum_valid [78:74] lane "
                "[73:68] offset [67:32] energy [31] sum_resync [30] dec_valid [29:28] kind "
                "[27:17] pair [16:1] phase [0] dir\n")
        for _, _, outputs in records:
            value = 0
            if p > 0:
                value |= sum_fields(outputs[p - 1][0])
            if p < n - 1:
                value |= dec_fields(outputs[p + 1][1])
            f.write(f"{value:020x}\n")

    with open(os.path.join(folder, "sums.hex"), "w") as f:
        f.write(f"{origin}\n")
        f.write("// casc_sum_out events in cycles 0 to (config word 6) - 1, then a line of F: "
                "[95:88] 0 [87:56] cycle [52:48] lane [45:40] offset [35:0] energy\n")
        for cycle, (_, _, outputs) in enumerate(records):
            bus = outputs[p][0]
            if bus.valid:
                value = (cycle << 56) | (bus.lane << 48) | (bus.offset << 40) | bus.energy
                f.write(f"{value:024x}\n")
        f.write(TERMINATOR_SUMS + "\n")

    with open(os.path.join(folder, "decisions.hex"), "w") as f:
        f.write(f"{origin}\n")
        f.write("// casc_dec_out and rsm_* events in cycles 0 to (config word 6) - 1, then a "
                "line of F: [95:64] cycle "
                "[59] dec_valid [58:57] kind [56] dir [50:40] pair [39:24] dec_phase "
                "[23] rsm_phase_valid [22] rsm_slip_req [21] rsm_slip_dir [15:0] rsm_phase\n")
        for cycle, (_, _, outputs) in enumerate(records):
            _, dec, rsm = outputs[p]
            if dec.valid or rsm.phase_valid or rsm.slip_req:
                value = (cycle << 64) | (dec.valid << 59) | (dec.kind << 57) \
                    | (dec.direction << 56) | (dec.pair << 40) | (dec.phase << 24) \
                    | (rsm.phase_valid << 23) | (rsm.slip_req << 22) | (rsm.slip_dir << 21) \
                    | rsm.phase
                f.write(f"{value:024x}\n")
        f.write(TERMINATOR_DECISIONS + "\n")

    with open(os.path.join(folder, "output.hex"), "w") as f:
        f.write(f"{origin}\n")
        f.write("// every output word of the input, in order, the last up to DEPTH + 10 cycles "
                "after the last input line, then a line of F: [551:548] 0 [547:516] in_cycle "
                "[515:513] 0 [512] smp_out_frame [511:0] smp_out_data\n")
        for buffer in copy.buffers:
            for word in buffer.issued():
                value = ((word.in_cycle - offset) << 516) | (word.frame << 512) | word.data
                f.write(f"{value:0138x}\n")
        f.write(TERMINATOR_OUTPUT + "\n")


def main():
    parser = argparse.ArgumentParser(description="tadley_pfs test vectors")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", help="write only this case")
    args = parser.parse_args()
    command = f"model/gen_vectors.py --out {args.out}"

    for setup in SETUPS:
        views = [v for v in setup.views if not args.case or v.case in args.case]
        if not views:
            continue
        run = ColumnRun(setup)
        run.simulate()
        for view in views:
            write_case(run, view, args.out, command)


if __name__ == "__main__":
    main()
