import argparse
import os
import re
import sys
from collections import Counter

import odb

CLOCK_PORTS = ("clk", "pclk")
SCAN_PINS = ("SI", "SE")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
VT_CLASSES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# Buffers that the flow adds off the clock tree, by the names that its tools give them
NAMED_BUFFERS = [
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(place|wire|rebuffer|split|max_cap|max_length|load_slew)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("test control buffers", re.compile(r"(scan_en|test_mode|scan_in|scan_out)_buffer_")),
]


def fail(message):
    sys.exit(f"POWER GROUPS FAIL {message}")


def read_power(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or fields[0] in rows:
                    raise ValueError
                rows[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return rows


# Synthesis names a register after one of the nets that it drives. That can be a top-level signal or a
# unit's input port, so every signal is mapped to the unit that drives it.
def read_units(rtl):
    with open(os.path.join(rtl, "tadley_pfs.sv")) as stream:
        top = stream.read()
    units = {}
    owners = {}
    for module, unit, body in re.findall(r"\b(pfs_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.S):
        with open(os.path.join(rtl, module + ".sv")) as stream:
            ports = dict((name, direction) for direction, name in
                         re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", stream.read()))
        units[unit] = {}
        for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)", body):
            if ports.get(port) == "output":
                owners[signal] = unit
            elif ports.get(port) == "input":
                units[unit][port] = signal
    for port, signal in re.findall(r"assign\s+(\w+)\s*=\s*(\w+)\s*;", top):
        if signal in owners:
            owners[port] = owners[signal]
    return units, owners


def name_of(inst):
    return inst.getName().replace("\\", "")


def majority(keys):
    counts = Counter(keys)
    return max(sorted(counts), key=counts.get) if counts else None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def driver(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_buffer(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and len([iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]) == 1


def table(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        text.append("  ".join(cells))
    return text + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="per-instance power (instances.tsv)")
    parser.add_argument("odb", help="database that the power was computed on")
    parser.add_argument("table", help="output table")
    parser.add_argument("--run", default="", help="run and database named in the table's first line")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    args = parser.parse_args()

    power = read_power(args.power)
    units, owners = read_units(args.rtl)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    insts = {name_of(inst): inst for inst in block.getInsts()}
    banks = [name for name, inst in insts.items() if inst.getMaster().isBlock()]

    def unit_of(name):
        unit, _, below = name.partition(".")
        if unit not in units:
            return owners.get(re.match(r"\w*", name).group(), "top level")
        port = re.match(r"\w*", below).group()
        if port in units[unit]:
            return owners.get(units[unit][port], "top level")
        return unit

    # CLOCK TREE
    clock = {}
    queue = [block.findBTerm(port).getNet() for port in CLOCK_PORTS if block.findBTerm(port)]
    while queue:
        for iterm in loads(queue.pop()):
            inst = iterm.getInst()
            if name_of(inst) in clock:
                continue
            if is_gate(inst) and iterm.getMTerm().getName() == "CLK" or is_buffer(inst):
                clock[name_of(inst)] = inst
                queue.extend(outputs(inst))

    def sinks_of(inst):
        found = []
        for iterm in [iterm for net in outputs(inst) for iterm in loads(net)]:
            name = name_of(iterm.getInst())
            found += sinks_of(iterm.getInst()) if name in clock else [name]
        return found

    group = {}
    gate_units = {}
    for name, inst in clock.items():
        sinks = sinks_of(inst)
        if is_gate(inst):
            group[name] = "clock gates"
            gate_units[name] = majority(unit_of(sink) for sink in sinks)
        elif sinks and all(sink in banks for sink in sinks):
            group[name] = "bank clock buffers"
        else:
            group[name] = "clock tree buffers"

    # BANKS, BUFFERS AND REGISTERS
    registers = set()
    logic = []
    for name, inst in insts.items():
        if name in group:
            continue
        master = inst.getMaster()
        kind = next((label for label, pattern in NAMED_BUFFERS if pattern.match(name)), None)
        if master.isBlock():
            group[name] = "SRAM banks"
        elif master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            group[name] = "physical cells"
        elif kind:
            group[name] = kind
        elif REGISTER.match(master.getName()):
            group[name] = f"{unit_of(name)} registers"
            registers.add(name)
        else:
            logic.append(inst)

    # FORWARD REACH
    # The endpoints are registers, clock gates, bank pins and output ports. The scan pins of registers are
    # left out, as the chains would tie each register to its neighbour in the chain.
    stops = registers | set(gate_units) | set(banks)
    reach = {}
    sys.setrecursionlimit(100000)

    def reach_of(net):
        if net.getId() not in reach:
            reach[net.getId()] = frozenset()
            found = set(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
            for iterm in loads(net):
                name = name_of(iterm.getInst())
                if name in registers and iterm.getMTerm().getName() in SCAN_PINS:
                    continue
                if name in banks:
                    found.add(f"{name}/{iterm.getMTerm().getName()}")
                elif name in stops:
                    found.add(name)
                else:
                    found = found.union(*[reach_of(below) for below in outputs(iterm.getInst())])
            reach[net.getId()] = frozenset(found)
        return reach[net.getId()]

    # ROTATORS
    # Each lane rotator ends in a result register. The write rotator is the logic that ends at the banks'
    # wdata_in pins or at the registers that drive them, and the read rotator is the logic that ends at the
    # registers loaded by rdata_out or at the registers that these feed. The result registers themselves are
    # counted with the elastic buffer's registers.
    write_ends = set()
    read_sources = set()
    for bank in banks:
        for iterm in insts[bank].getITerms():
            pin = iterm.getMTerm().getName()
            if pin.startswith("wdata_in"):
                write_ends.add(f"{bank}/{pin}")
                source = driver(iterm.getNet())
                while source and is_buffer(source) and name_of(source) not in stops:
                    source = driver(next(i.getNet() for i in source.getITerms() if i.isInputSignal()))
                if source and name_of(source) in registers:
                    write_ends.add(name_of(source))
            if pin.startswith("rdata_out"):
                queue = [iterm.getNet()]
                while queue:
                    for load in loads(queue.pop()):
                        if name_of(load.getInst()) in registers:
                            read_sources.add(name_of(load.getInst()))
                        elif is_buffer(load.getInst()):
                            queue.extend(outputs(load.getInst()))
    read_ends = set(end for source in read_sources for net in outputs(insts[source]) for end in reach_of(net))
    read_ends = (read_ends & registers) | read_sources

    # ROWS
    rows = ["clock tree buffers", "bank clock buffers", "clock gates"]
    for unit in ["top level", *units]:
        rows += [f"{unit} registers", f"{unit} logic"]
        if unit == "u_elastic_buffer":
            rows += ["write rotator", "read rotator"]
    rows += [label for label, pattern in NAMED_BUFFERS] + ["SRAM banks", "physical cells"]

    # LOGIC BY UNIT
    # A tie goes to the unit whose registers drive the cell, where only one unit's do, and otherwise to the
    # first tied row. Most ties are inverters on a register output that loads two units.
    keys = {name: "write rotator" for name in write_ends}
    keys.update({name: "read rotator" for name in read_ends})
    keys.update({name: f"{unit} logic" for name, unit in gate_units.items()})
    mixed = []
    tied = []
    for inst in logic:
        ends = set().union(*[reach_of(net) for net in outputs(inst)])
        votes = Counter(keys.get(end, f"{unit_of(end)} logic") for end in ends)
        leaders = [row for row in rows if votes[row] and votes[row] == max(votes.values())]
        sources = set(name_of(driver(iterm.getNet())) for iterm in inst.getITerms()
                      if iterm.isInputSignal() and driver(iterm.getNet()))
        source_units = set(f"{unit_of(source)} logic" for source in sources & registers)
        if len(leaders) > 1 and len(source_units) == 1:
            group[name_of(inst)] = source_units.pop()
        elif leaders:
            group[name_of(inst)] = leaders[0]
        if len(votes) > 1:
            mixed.append(name_of(inst))
        if len(leaders) > 1:
            tied.append(name_of(inst))

    # SUMS
    sums = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in rows}
    vt_sums = {}
    unclassified = []
    for name, (cell, values) in power.items():
        row = group.get(name)
        if row not in sums:
            unclassified.append(name)
            continue
        sums[row] = [sums[row][0] + 1] + [sum(pair) for pair in zip(sums[row][1:], values)]
        vt = row if row in ("SRAM banks", "physical cells") else VT_CLASSES.get(cell.rsplit("_", 1)[-1], "other")
        count, vt_total = vt_sums.get(vt, (0, 0.0))
        vt_sums[vt] = (count + 1, vt_total + values[3])
    if unclassified:
        fail(f"{len(unclassified)} of {len(power)} instances fall in no group, first {unclassified[0]}")

    # CHECKS
    total = sum(values[3] for cell, values in power.values())
    grouped = [sum(values[column] for values in sums.values()) for column in range(5)]
    if abs(grouped[4] - total) > TOLERANCE_MW or abs(sum(grouped[1:4]) - total) > TOLERANCE_MW:
        fail(f"groups add up to {grouped[4]:.3f} mW, or {sum(grouped[1:4]):.3f} mW by component, "
             f"against {total:.3f} mW in {args.power}")

    # TABLES
    def share(value):
        return f"{100 * value / total:.1f}" if total else "0.0"

    lines = [[row, str(count)] + [f"{value:.3f}" for value in values] + [share(values[3])]
             for row, (count, *values) in sums.items()]
    lines.append(["total", str(grouped[0])] + [f"{value:.3f}" for value in grouped[1:]] + [share(grouped[4])])
    order = ["LVT", "RVT", "SLVT", "other", "SRAM banks", "physical cells"]
    vt_lines = [[vt, str(vt_sums[vt][0]), f"{vt_sums[vt][1]:.3f}", share(vt_sums[vt][1])]
                for vt in order if vt in vt_sums]
    origin = f"{os.path.basename(args.power)} and {os.path.basename(args.odb)}"
    if args.run:
        origin += f" ({args.run})"
    text = [f"Generated by scripts/power_groups.py from {origin}", ""]
    text += table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"], lines)
    text += [""] + table(["Vt class", "Cells", "Total mW", "Share %"], vt_lines)
    with open(args.table, "w") as stream:
        stream.write("\n".join(text) + "\n")

    # SUMMARY
    def power_of(names):
        return sum(power[name][1][3] for name in names if name in power)

    print(f"{len(power)} instances, {total:.3f} mW, rotator result registers {len(write_ends & registers)} write "
          f"and {len(read_ends - read_sources)} read", file=sys.stderr)
    print(f"logic cells with endpoints in more than one group: {len(mixed)} ({power_of(mixed):.3f} mW), "
          f"{len(tied)} of them tied ({power_of(tied):.3f} mW)", file=sys.stderr)


main()
