import argparse
import fnmatch
import re
import sys

import odb

WEST = ("smp_in_*", "rsm_*", "apb_*", "clk", "pclk", "rst_n", "presetn", "scan_*", "test_mode")
EAST = ("smp_out_*",)
NORTH = ("casc_sum_in_*", "casc_dec_out_*")
SOUTH = ("casc_sum_out_*", "casc_dec_in_*")
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5"}, "south": {"M5"}}
REQUIRED_ORIENT = {"west": "R0", "east": "MY"}
BANK = "fakeregfile_128x64"
UTILIZATION_TOLERANCE = 0.01
MIN_PIN_HALO_UM = 3.5
MIN_ROW_UM = 14.0


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


class Checker:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, ok, item, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failed += 1


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def start_utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            continue
        used += area(inst)
    return used / (core.dx() * core.dy())


def inside(box, keep_out):
    return (box.xMax() > keep_out.xMin() and box.xMin() < keep_out.xMax()
            and box.yMax() > keep_out.yMin() and box.yMin() < keep_out.yMax())


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_shape(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def source_port(net):
    # Follow a net back through repair buffers to the port that drives it.
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def lane_of(name, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
    return int(match.group(1)) // 16 if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--start", help="floorplan database for the start utilization")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_settings(args.config)
    block = load(args.odb)
    start = load(args.start) if args.start else block
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    result = Checker()

    # UTILIZATION
    target = float(settings["START_UTILIZATION"])
    measured = start_utilization(start)
    result.check(abs(measured - target) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{measured:.4f} at start, target {target} +/- {UTILIZATION_TOLERANCE}")
    # The die is what the chip places, so its aspect must be exact, to the database unit.
    aspect = float(settings["DIE_ASPECT"])
    result.check(die.dy() == round(aspect * die.dx()), "die aspect",
                 f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {die.dy() / die.dx():.4f}:1, must be {aspect:g}:1")
    site = round(0.054 * dbu)
    row = round(0.27 * dbu)
    result.check(die.dx() % site == 0 and die.dy() % row == 0, "die grid",
                 f"die {die.dx()} x {die.dy()} dbu on a {site} x {row} dbu grid")
    result.check(die.dx() * die.dy() / dbu / dbu <= float(settings["DIE_AREA_MAX"]), "die area",
                 f"{die.dx() * die.dy() / dbu / dbu:.1f} um2, at most {settings['DIE_AREA_MAX']} um2")

    # BANK PLACEMENT
    for side, orient in REQUIRED_ORIENT.items():
        key = f"MACRO_{side.upper()}_ORIENT"
        result.check(settings.get(key) == orient, "settings", f"{key} = {settings.get(key)}, must be {orient}")
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK]
    result.check(len(banks) == 8, "banks", f"{len(banks)} instances of {BANK}")
    if banks:
        xs = sorted({inst.getBBox().xMin() for inst in banks})
        result.check(len(xs) == 2, "columns", f"{len(xs)} distinct x positions")
        top = max(inst.getBBox().yMax() for inst in banks)
        bottom = min(inst.getBBox().yMin() for inst in banks)
        offset = ((top + bottom) - (core.yMin() + core.yMax())) / 2 / dbu
        result.check(abs(offset) <= 0.27, "centring", f"bank block centre {offset:+.3f} um from the core centre")
        for inst in sorted(banks, key=lambda item: item.getName()):
            side = "west" if inst.getBBox().xMin() == xs[0] else "east"
            expected = settings.get(f"MACRO_{side.upper()}_ORIENT")
            orient = inst.getOrient()
            result.check(orient == expected == REQUIRED_ORIENT[side], "orientation",
                         f"{inst.getName()} {side} column {orient}, settings {expected}")
            # A halo is held in master coordinates, where the bank pins are on the left for both columns.
            halo = inst.getHalo()
            pin_halo = halo.xMin() / dbu if halo is not None else 0.0
            result.check(pin_halo >= MIN_PIN_HALO_UM, "halo", f"{inst.getName()} {pin_halo:.2f} um on the {side} pin side")

        # Rows and cells must stay out of the keep-out on the pin sides.
        box = odb.Rect(xs[0] - int(MIN_PIN_HALO_UM * dbu), bottom,
                       max(inst.getBBox().xMax() for inst in banks) + int(MIN_PIN_HALO_UM * dbu), top)
        intruders = [inst.getName() for inst in block.getInsts()
                     if inst.getMaster().getName() != BANK and inst.isPlaced() and inside(inst.getBBox(), box)]
        result.check(not intruders, "keep-out", f"{len(intruders)} cells inside the bank keep-out {intruders[:3]}")
        short_rows = [row.getName() for row in block.getRows() if row.getBBox().dx() < MIN_ROW_UM * dbu]
        result.check(not short_rows, "rows", f"{len(short_rows)} rows narrower than {MIN_ROW_UM} um")

    # PINS
    lanes = {"smp_in_data": [], "smp_out_data": []}
    expected_sides = [(WEST, "west"), (EAST, "east"), (NORTH, "north"), (SOUTH, "south")]
    wrong = []
    top_layer = settings["ROUTING_LAYERS"].split()[-1]
    supply_layer = settings["TOP_SUPPLY_LAYER"]
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        shape = pin_shape(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            result.check(layers == {supply_layer}, "supply pins", f"{name} on {sorted(layers)}")
            continue
        if shape is None:
            wrong.append(f"{name} unplaced")
            continue
        side = edge_of(shape, die)
        layer = shape.getTechLayer().getName()
        want = next((edge for patterns, edge in expected_sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if want != side or layer not in EDGE_LAYERS[side]:
            wrong.append(f"{name} {side} {layer}")
        positions[name] = ((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2, layer)
        for bus in lanes:
            lane = lane_of(name, bus)
            if lane is not None:
                lanes[bus].append((lane, positions[name][1]))
    result.check(not wrong, "pin sides", f"{len(wrong)} pins off their edge or layer {wrong[:4]}")
    for bus, points in lanes.items():
        order = [max(y for lane, y in points if lane == index) for index in range(32)] if points else []
        ok = bool(order) and all(a > b for a, b in zip(order, order[1:]))
        result.check(ok, "lane order", f"{bus} lanes 0 to 31 north to south")
    mismatched = []
    for name, (x, y, layer) in positions.items():
        partner = None
        if name.startswith("casc_sum_out_"):
            partner = name.replace("casc_sum_out_", "casc_sum_in_")
        elif name.startswith("casc_dec_in_"):
            partner = name.replace("casc_dec_in_", "casc_dec_out_")
        if partner and (partner not in positions or positions[partner][0] != x or positions[partner][2] != layer):
            mismatched.append(name)
    result.check(not mismatched, "cascade partners", f"{len(mismatched)} south pins off their north partner {mismatched[:4]}")

    # ROUTING LAYERS
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    result.check(settings["ROUTING_LAYERS"].split() == ["M1", "M7"], "routing layers", f"signals {settings['ROUTING_LAYERS']}")
    result.check(supply_layer == "M7", "supply layer", f"TOP_SUPPLY_LAYER {supply_layer}")
    high = [name for name, (x, y, layer) in positions.items() if tech_layers.index(layer) > tech_layers.index(top_layer)]
    result.check(not high, "pin layers", f"{len(high)} signal pins above {top_layer}")

    # SCAN
    patterns = settings.get("NON_SCAN_FLOPS", "").split()
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    unlisted = [name for name in plain if not any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    result.check(not unlisted and scan > 0, "scan swap",
                 f"{scan} SDFH flops, {len(plain)} DFFHQN left, {len(unlisted)} not listed {unlisted[:3]}")
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    tied = [inst.getName() for inst in gates if source_port(inst.findITerm("SE").getNet()) != "test_mode"]
    result.check(not tied, "clock gates", f"{len(gates)} gates, {len(tied)} without test_mode on SE {tied[:3]}")

    text = "\n".join(result.lines + [f"{'FAIL' if result.failed else 'PASS'} {result.failed} failed"])
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if result.failed else 0)


main()
