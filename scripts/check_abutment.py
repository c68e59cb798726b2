#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import traceback
from xml.etree import ElementTree

import klayout.db as kdb
import klayout.rdb as krdb

PAIR_CELL = "tadley_pfs_pair"
DECK_END = "abutment check: end of DRC deck"
CASCADE = re.compile(r"^casc_(sum|dec)_(in|out)_(.+)$")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} is empty: {path}")


def partner_name(name):
    match = CASCADE.match(name)
    direction = "out" if match.group(2) == "in" else "in"
    return f"casc_{match.group(1)}_{direction}_{match.group(3)}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# LAYER MAP
# The platform technology file holds the map that def2stream writes the GDS with.
def read_layer_map(tech):
    require_file(tech, "KLayout technology file")
    text = open(tech).read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        layers[name.strip()] = (int(layer), int(datatype))
    for needed in ("DIEAREA", "M1", "M1.PIN", "M1.LABEL"):
        if needed not in layers:
            raise CheckError(f"layer {needed} missing from the layer map in {tech}")
    return layers


# DEF PINS
def read_def_pins(path):
    require_file(path, "DEF")
    units = die = declared = None
    statements = []
    current = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    if len(numbers) != 4:
                        raise CheckError(f"DIEAREA is not a rectangle in {path}: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word.endswith(";") and word != ";":
                    current.append(word[:-1])
                    word = ";"
                if word == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(word)
        else:
            raise CheckError(f"no complete PINS section in {path}")
    if units is None or die is None:
        raise CheckError(f"UNITS or DIEAREA missing in {path}")
    if current:
        raise CheckError(f"unterminated pin statement in {path}: {' '.join(current[:6])}")
    pins = {}
    for tokens in statements:
        name, ports = parse_def_pin(tokens, path)
        pins[name] = ports
    if len(pins) != declared:
        raise CheckError(f"{path} declares {declared} pins and lists {len(pins)}")
    return units, die, pins


def parse_def_pin(tokens, path):
    orient = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"unparsed pin statement in {path}: {' '.join(tokens[:6])}")
    name = tokens[1].replace("\\", "")
    ports = []
    port = None
    i = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise CheckError(f"unparsed point in pin {name} of {path}")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while i < len(tokens):
        if tokens[i] != "+":
            raise CheckError(f"unparsed token '{tokens[i]}' in pin {name} of {path}")
        keyword = tokens[i + 1]
        i += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            i += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[i]
            i += 1
            while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            low, high = point(i), point(i + 4)
            port["shapes"].append((layer, low, high))
            i += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise CheckError(f"placement before any shape in pin {name} of {path}")
            x, y = point(i)
            if tokens[i + 4] not in orient:
                raise CheckError(f"unknown orientation {tokens[i + 4]} in pin {name} of {path}")
            port["place"] = (x, y, orient[tokens[i + 4]])
            i += 5
        else:
            raise CheckError(f"unparsed keyword {keyword} in pin {name} of {path}")

    rects = []
    for port in ports:
        if port["place"] is None:
            raise CheckError(f"pin {name} of {path} is not placed")
        x, y, turn = port["place"]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = [x + c[0] for c in corners]
            ys = [y + c[1] for c in corners]
            rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return name, rects


# BLOCK PINS FROM THE GDS
# Pin shapes are taken from the Mx.PIN layers and named by the Mx.LABEL text that lies inside them.
def read_gds_pins(layout, cell, layers):
    metals = sorted({name.split(".")[0] for name in layers if name.endswith(".PIN")})
    pins = {}
    unlabelled = []
    for metal in metals:
        if f"{metal}.LABEL" not in layers:
            raise CheckError(f"no label layer for {metal} in the layer map")
        pin_index = layout.find_layer(*layers[f"{metal}.PIN"])
        label_index = layout.find_layer(*layers[f"{metal}.LABEL"])
        boxes = []
        if pin_index is not None:
            for shape in cell.shapes(pin_index).each():
                if shape.is_text():
                    continue
                polygon = shape.polygon
                if not polygon.is_box():
                    raise CheckError(f"pin shape on {metal}.PIN is not a rectangle: {polygon}")
                boxes.append(polygon.bbox())
        used = [False] * len(boxes)
        if label_index is not None:
            for shape in cell.shapes(label_index).each(kdb.Shapes.STexts):
                text = shape.text
                if not CASCADE.match(text.string):
                    continue
                inside = [i for i, box in enumerate(boxes) if box.contains(text.trans.disp.to_p())]
                if len(inside) != 1:
                    raise CheckError(f"label {text.string} on {metal} lies in {len(inside)} pin shapes")
                if text.string in pins:
                    raise CheckError(f"label {text.string} appears twice in the GDS")
                pins[text.string] = (metal, boxes[inside[0]])
                used[inside[0]] = True
        unlabelled += [(metal, box) for box, taken in zip(boxes, used) if not taken]
    return pins, unlabelled


def die_box(layout, cell, layers):
    index = layout.find_layer(*layers["DIEAREA"])
    if index is None:
        raise CheckError("the GDS has no DIEAREA layer")
    boxes = [shape.bbox() for shape in cell.shapes(index).each()]
    if len(boxes) != 1:
        raise CheckError(f"the GDS has {len(boxes)} DIEAREA shapes, expected one")
    return boxes[0]


# PAIR LAYOUT
def write_pair(gds, pair_path, layers, offset):
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells, expected one")
    block = tops[0]
    die = die_box(layout, block, layers)
    shift_x = round(offset[0] / layout.dbu)
    shift_y = round(offset[1] / layout.dbu)
    pair = layout.create_cell(PAIR_CELL)
    pair.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(0, 0)))
    pair.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(shift_x, die.height() + shift_y)))

    # The timestamp is left out so the same input always gives the same file and the same hash.
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(pair_path, options)


def load_pair(pair_path, layers):
    layout = kdb.Layout()
    layout.read(pair_path)
    top = layout.top_cell()
    instances = list(top.each_inst())
    if top.name != PAIR_CELL or len(instances) != 2:
        raise CheckError(f"{pair_path} does not hold two copies under {PAIR_CELL}")
    if instances[0].cell_index != instances[1].cell_index:
        raise CheckError(f"the two copies in {pair_path} are different cells")
    for instance in instances:
        if instance.trans.rot != 0 or instance.trans.is_mirror() or instance.is_complex() or instance.is_regular_array():
            raise CheckError(f"copy {instance} is not a plain R0 placement")
    lower, upper = sorted(instances, key=lambda instance: instance.trans.disp.y)
    return layout, top, lower.cell, lower.trans, upper.trans


# PIN JOIN
def check_pins(layout, block, lower, upper, layers, def_data, report):
    failures = []
    dbu = layout.dbu
    units, def_die, def_pins = def_data
    die = die_box(layout, block, layers)

    die_def = [round(value * units * dbu) for value in (die.left, die.bottom, die.right, die.top)]
    if die_def != def_die:
        failures.append(f"GDS die {die_def} differs from DEF DIEAREA {def_die} (DEF units)")

    lower_die = die.transformed(lower)
    upper_die = die.transformed(upper)

    gds_pins, unlabelled = read_gds_pins(layout, block, layers)
    expected = {name: rects for name, rects in def_pins.items() if CASCADE.match(name)}
    report.append(f"cascade pins in DEF        {len(expected)}")
    report.append(f"cascade pins in GDS        {len(gds_pins)} (from the Mx.PIN and Mx.LABEL layers)")

    # GDS against DEF
    for name in sorted(expected, key=natural):
        rects = expected[name]
        if len(rects) != 1:
            failures.append(f"{name}: {len(rects)} shapes in the DEF, expected one")
            continue
        if name not in gds_pins:
            failures.append(f"{name}: in the DEF, missing from the GDS")
            continue
        metal, box = gds_pins[name]
        gds_rect = tuple(round(v * units * dbu) for v in (box.left, box.bottom, box.right, box.top))
        if (metal, gds_rect) != (rects[0][0], rects[0][1]):
            failures.append(f"{name}: GDS {metal} {gds_rect} differs from DEF {rects[0][0]} {rects[0][1]}")
    for name in sorted(set(gds_pins) - set(expected)):
        failures.append(f"{name}: labelled in the GDS, not a DEF pin")

    # EDGE OF EVERY PIN
    north, south = {}, {}
    for name, (metal, box) in gds_pins.items():
        if box.top == die.top and box.bottom > die.bottom:
            north[name] = (metal, box)
        elif box.bottom == die.bottom and box.top < die.top:
            south[name] = (metal, box)
        else:
            failures.append(f"{name}: not on the north or south die edge ({metal} {box.to_dtype(dbu)})")
    report.append(f"north edge                 {len(north)} pins")
    report.append(f"south edge                 {len(south)} pins")

    # PARTNERS ACROSS THE SHARED EDGE
    pairs = [(name, partner_name(name)) for name in sorted(south, key=natural)]
    occupant = {(metal, box.transformed(lower).left, box.transformed(lower).right): name
                for name, (metal, box) in north.items()}
    claimed = {lower_name for _, lower_name in pairs}
    lonely = sorted(set(north) - claimed, key=natural)
    joined = missing = 0
    shared = []
    for upper_name, lower_name in pairs:
        upper_metal, upper_box = south[upper_name]
        upper_box = upper_box.transformed(upper)
        if lower_name not in north:
            failures.append(f"{upper_name} (upper copy, south edge): partner {lower_name} is not on the north edge")
            missing += 1
            continue
        lower_metal, lower_box = north[lower_name]
        lower_box = lower_box.transformed(lower)
        if upper_metal != lower_metal:
            failures.append(f"{upper_name} on {upper_metal} meets {lower_name} on {lower_metal}")
            continue
        if (upper_box.left, upper_box.right, upper_box.bottom) != (lower_box.left, lower_box.right, lower_box.top):
            other = occupant.get((upper_metal, upper_box.left, upper_box.right))
            landing = f", lands on {other}" if other and other != lower_name else ""
            failures.append(
                f"{upper_name} (upper, x {um(upper_box.left * dbu)} to {um(upper_box.right * dbu)}, "
                f"y {um(upper_box.bottom * dbu)}) does not meet {lower_name} "
                f"(lower, x {um(lower_box.left * dbu)} to {um(lower_box.right * dbu)}, y {um(lower_box.top * dbu)}) "
                f"on {upper_metal}{landing}")
            continue
        joined += 1
        shared.append((upper_metal, upper_box.left, upper_box.right, upper_box.height(), upper_name))
    for name in lonely:
        failures.append(f"{name} (lower copy, north edge): no partner on the south edge of the upper copy")

    # UNLABELLED PINS AT THE EDGES
    for metal, box in unlabelled:
        if box.top == die.top or box.bottom == die.bottom:
            failures.append(f"unlabelled pin shape on {metal} at the die edge: {box.to_dtype(dbu)}")

    counts = {
        "checked": len(pairs) + len(lonely),
        "joined": joined,
        "missing": missing + len(lonely),
        "misaligned": len(pairs) - joined - missing,
    }
    report.append(f"pairs checked              {counts['checked']}")
    report.append(f"pairs joined               {counts['joined']}")
    report.append(f"pins missing a partner     {counts['missing']}")
    report.append(f"pairs misaligned           {counts['misaligned']}")
    return failures, shared, counts, lower_die, upper_die


# OTHER SHAPES AT THE SHARED EDGE
# Every drawn, pin or blockage layer is probed in a band one database unit either side of each copy's
# edge. Only the joined cascade pins may reach it. DIEAREA and BOUNDARY outline the die and are skipped.
def check_edge_crossings(layout, top, layers, shared, lower_die, upper_die):
    skip = {layers["DIEAREA"], layers.get("BOUNDARY")}
    number_of = {name: layer for name, (layer, _) in layers.items() if re.fullmatch(r"M\d+", name)}
    crossings = []
    edges = {lower_die.top, upper_die.bottom}
    left = min(lower_die.left, upper_die.left)
    right = max(lower_die.right, upper_die.right)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in skip:
            continue
        allowed = kdb.Region()
        for metal, x_low, x_high, _, _ in shared:
            if number_of[metal] == info.layer:
                for y in edges:
                    allowed.insert(kdb.Box(x_low, y - 1, x_high, y + 1))
        for y in edges:
            band = kdb.Box(left - 1000, y - 1, right + 1000, y + 1)
            found = kdb.Region(top.begin_shapes_rec_touching(index, band)) & kdb.Region(band)
            for polygon in (found - allowed).each_merged():
                box = polygon.bbox().to_dtype(layout.dbu)
                crossings.append(f"{info.layer}/{info.datatype} x {um(box.left)} to {um(box.right)} at y {um(y * layout.dbu)}")
    return crossings


# DRAWN METAL ACROSS THE EDGE
# The streamed GDS carries the block pins on the Mx.PIN datatype only, and the DRC deck reads the drawn
# datatype only. A joined pair therefore also needs drawn metal of its layer that crosses the shared edge
# inside the two pin footprints, or the copies meet in the pin shapes alone.
def check_drawn_metal(layout, top, layers, shared, edge):
    dbu = layout.dbu
    crossing = 0
    details = []
    for metal, left, right, depth, name in shared:
        index = layout.find_layer(*layers[metal])
        probe = kdb.Box(left, edge - depth, right, edge + depth)
        region = kdb.Region()
        if index is not None:
            region = (kdb.Region(top.begin_shapes_rec_touching(index, probe)) & kdb.Region(probe)).merged()
        boxes = [polygon.bbox() for polygon in region.each()]
        if any(box.bottom < edge < box.top for box in boxes):
            crossing += 1
            continue
        below = [edge - box.top for box in boxes if box.top <= edge]
        above = [box.bottom - edge for box in boxes if box.bottom >= edge]
        lower_end = f"ends {um(min(below) * dbu)} um below the edge" if below else "is absent"
        upper_end = f"starts {um(min(above) * dbu)} um above it" if above else "is absent"
        details.append(f"{name}: no drawn {metal} across the shared edge, in the lower copy it {lower_end}, "
                       f"in the upper copy it {upper_end}")
    return crossing, details


# DRC RUNS
# Rule names are read from the Ruby text of the deck. A few rules pass two adjacent string literals,
# which Ruby joins into one name, so the literals are joined here too.
def deck_categories(deck):
    try:
        source = ElementTree.parse(deck).getroot().findtext("text")
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse DRC deck {deck}: {error}")
    if not source:
        raise CheckError(f"DRC deck {deck} has no rule text")
    names = set()
    for line in source.splitlines():
        if line.lstrip().startswith("#"):
            continue
        for literals in re.findall(r'\.output\(\s*((?:"[^"]*"\s*)+)', line):
            names.add("".join(re.findall(r'"([^"]*)"', literals)))
    return names


def write_deck(deck, out_dir, threads):
    require_file(deck, "DRC deck")
    text = open(deck, newline="").read()
    pattern = re.compile(r"^threads\(\d+\)(\r?)$", re.M)
    if len(pattern.findall(text)) != 1:
        raise CheckError(f"{deck} does not set threads exactly once, so the thread count cannot be limited")

    # The platform deck asks for eight threads. The copy runs on the thread limit of this check.
    text = pattern.sub(lambda match: f"threads({threads}){match.group(1)}", text)
    newline = "\r\n" if "\r\n" in text else "\n"
    text = text.replace("<text>", f"<text>{newline}# Generated by scripts/check_abutment.py from {deck} with threads({threads})", 1)

    # A line at the end of the deck shows in the log that every rule was reached.
    if text.count("</text>") != 1:
        raise CheckError(f"{deck} is not a single KLayout macro")
    text = text.replace("</text>", f'{newline}info("{DECK_END}"){newline}</text>')
    local_deck = os.path.join(out_dir, f"asap7_threads{threads}.lydrc")
    with open(local_deck, "w", newline="") as stream:
        stream.write(text)
    return local_deck, hashlib.sha256(text.encode()).hexdigest()


def run_drc(gds, local_deck, deck_hash, out_dir, tag, timeout):
    report = os.path.join(out_dir, f"drc_{tag}.lyrdb")
    record = os.path.join(out_dir, f"drc_{tag}.json")
    log = os.path.join(out_dir, f"drc_{tag}.log")
    key = {"gds_sha256": sha256(gds), "deck_sha256": deck_hash}

    # An earlier report is taken only when the GDS and the deck hash the same as for that run.
    if os.path.isfile(record) and os.path.isfile(report):
        previous = json.load(open(record))
        if all(previous.get(k) == v for k, v in key.items()) and previous.get("returncode") == 0:
            return report, previous["seconds"], True

    for stale in (report, record):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}", "-r", local_deck]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("klayout is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"DRC on {tag} exceeded {timeout} s (log {log})")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise CheckError(f"DRC on {tag} exited with {result.returncode} (log {log})")
    if not os.path.isfile(report):
        raise CheckError(f"DRC on {tag} wrote no report (log {log})")
    if DECK_END not in open(log, errors="replace").read():
        raise CheckError(f"DRC on {tag} stopped before the end of the deck (log {log})")
    key.update(seconds=round(seconds, 1), returncode=0, generator="scripts/check_abutment.py")
    json.dump(key, open(record, "w"), indent=1)
    return report, seconds, False


def read_markers(report, gds, top_name, categories):
    database = krdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        raise CheckError(f"cannot read DRC report {report}: {error}")
    if database.top_cell_name != top_name:
        raise CheckError(f"DRC report {report} is for {database.top_cell_name}, expected {top_name}")
    found = {category.name() for category in database.each_category()}
    if not found or found - categories:
        raise CheckError(f"DRC report {report} has rule categories that are not in the deck: {sorted(found - categories)[:5]}")

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{gds} has no cell {top_name}")

    # MARKER PLACEMENTS
    # Deep mode keeps a marker in the cell where it occurs, and the report names one example placement of
    # that cell. Every placement is taken from the layout instead. A cell reported as an orientation
    # variant gets only the placements with the orientation of its example.
    layout_placements = {}

    def every_placement(index):
        if index == top.cell_index():
            return [kdb.ICplxTrans()]
        if index not in layout_placements:
            result = []
            for parent in layout.cell(index).each_parent_inst():
                array = parent.child_inst().cell_inst
                for outer in every_placement(parent.parent_cell_index()):
                    result += [outer * trans for trans in array.each_cplx_trans()]
            layout_placements[index] = result
        return layout_placements[index]

    def example(cell):
        trans = kdb.DCplxTrans()
        for _ in range(64):
            if cell.qname() == top_name:
                return trans
            references = [(reference.parent_cell_id, reference.trans) for reference in cell.each_reference()]
            if not references:
                break
            trans = references[0][1] * trans
            cell = database.cell_by_id(references[0][0])
        raise CheckError(f"cell {cell.qname()} in {report} is not placed under {top_name}")

    report_placements = {}

    def placements(cell_id):
        if cell_id in report_placements:
            return report_placements[cell_id]
        cell = database.cell_by_id(cell_id)
        if cell.qname() == top_name:
            result = [kdb.ICplxTrans()]
        else:
            layout_cell = layout.cell(cell.name())
            if layout_cell is None:
                raise CheckError(f"cell {cell.name()} of {report} is not in {gds}")
            result = every_placement(layout_cell.cell_index())
            sample = example(cell)
            if cell.variant():
                result = [trans for trans in result
                          if (round(trans.angle) % 360, trans.is_mirror()) == (round(sample.angle) % 360, sample.is_mirror())]
            origin = (round(sample.disp.x / layout.dbu), round(sample.disp.y / layout.dbu))
            if not any(abs(trans.disp.x - origin[0]) <= 1 and abs(trans.disp.y - origin[1]) <= 1 for trans in result):
                raise CheckError(f"the placements of {cell.qname()} in {gds} do not include the example of {report}")
        report_placements[cell_id] = result
        return result

    # One rule of the deck is output under a blank name, so it is shown by the rule in its description.
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id())
        category = rule.name() if rule.name().strip() else f"{rule.description.split(' :')[0]} (blank name)"
        shapes = []
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge():
                shapes.append(kdb.DBox(value.edge().p1, value.edge().p2))
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_path():
                shapes.append(value.path().bbox())
            else:
                raise CheckError(f"DRC marker of {category} in {report} has no geometry: {value.to_s()}")
        if not shapes:
            raise CheckError(f"DRC marker of {category} in {report} has no values")
        box = kdb.DBox()
        for shape in shapes:
            box += shape
        box = box.to_itype(layout.dbu)
        for trans in placements(item.cell_id()):
            placed = trans * box
            markers.append((category, (placed.left, placed.bottom, placed.right, placed.top)))
    return markers


def near(marker, y, window):
    return marker[1][1] <= y + window and marker[1][3] >= y - window


def compare_drc(reference, expected, pair, edge_y, window, report):
    found = collections.Counter(pair)
    wanted = collections.Counter(expected)
    new = found - wanted
    gone = wanted - found

    def by_rule(markers, only_edge=False):
        return collections.Counter(category for category, box in markers
                                   if not only_edge or near((category, box), edge_y, window))

    columns = [by_rule(reference), by_rule(expected, True), by_rule(pair), by_rule(pair, True),
               by_rule(new.elements()), by_rule(gone.elements())]
    report.append("")
    report.append(f"{'rule':<26}{'one copy':>9}{'at edge':>9}{'pair':>9}{'at edge':>9}{'new':>6}{'gone':>6}")
    for category in sorted(set(columns[0]) | set(columns[2]), key=natural):
        report.append(f"{category:<26}" + "".join(f"{column[category]:>{width}}"
                                                  for column, width in zip(columns, (9, 9, 9, 9, 6, 6))))
    report.append(f"{'total':<26}" + "".join(f"{sum(column.values()):>{width}}"
                                             for column, width in zip(columns, (9, 9, 9, 9, 6, 6))))
    return list(new.elements()), list(gone.elements())


def shifted(marker, dx, dy):
    category, (left, bottom, right, top) = marker
    return category, (left + dx, bottom + dy, right + dx, top + dy)


# DRC CLIPS
# The pair is clipped to a band around the shared edge. The reference holds the north strip of one copy
# and its south strip, cut at the same lines, so cut shapes give the same markers in both runs. The two
# strips are kept 100 um apart, beyond the 30 um reach of the latch-up rule, so they cannot interact.
STRIP_GAP_UM = 100.0


def write_clips(pair_path, layers, half_height, out_dir):
    layout = kdb.Layout()
    layout.read(pair_path)
    top = layout.top_cell()
    lower, upper = sorted(top.each_inst(), key=lambda instance: instance.trans.disp.y)
    block = lower.cell
    die = die_box(layout, block, layers)
    margin = round(half_height / layout.dbu)
    gap = round(STRIP_GAP_UM / layout.dbu)
    edge = die.transformed(lower.trans).top
    left = min(die.transformed(lower.trans).left, die.transformed(upper.trans).left)
    right = max(die.transformed(lower.trans).right, die.transformed(upper.trans).right)

    pair_clip = layout.cell(layout.clip(top.cell_index(), kdb.Box(left, edge - margin, right, edge + margin)))
    pair_clip.name = PAIR_CELL + "_clip"
    north = layout.clip(block.cell_index(), kdb.Box(die.left, die.top - margin, die.right, die.top))
    south = layout.clip(block.cell_index(), kdb.Box(die.left, die.bottom, die.right, die.bottom + margin))
    strips = layout.create_cell("tadley_pfs_strips")
    strips.insert(kdb.CellInstArray(north, lower.trans))
    strips.insert(kdb.CellInstArray(south, kdb.Trans(upper.trans.disp.x, upper.trans.disp.y + gap)))

    paths = {}
    for cell in (pair_clip, strips):
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        options.select_cell(cell.cell_index())
        paths[cell.name] = os.path.join(out_dir, f"{cell.name}.gds")
        layout.write(paths[cell.name], options)

    def place(markers):
        return [shifted(marker, 0, -gap) if marker[1][1] >= edge + gap // 2 else marker for marker in markers]

    return paths[strips.name], strips.name, paths[pair_clip.name], pair_clip.name, place


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--deck")
    parser.add_argument("--out", required=True)
    parser.add_argument("--offset", nargs=2, type=float, default=[0.0, 0.0], metavar=("DX", "DY"),
                        help="extra shift of the upper copy in um")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--drc-timeout", type=float, default=7200, help="seconds per DRC run")
    parser.add_argument("--edge-window", type=float, default=5.0, help="um either side of the shared edge")
    parser.add_argument("--drc-clip", type=float, default=6.0,
                        help="half height in um of the DRC band around the shared edge, 0 for the full pair")
    parser.add_argument("--no-drc", action="store_true", help="pin check only, which can never pass")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "check_abutment.txt")
    lines = ["Generated by scripts/check_abutment.py", ""]
    failures = []
    details = []
    start = time.monotonic()

    def emit(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        # INPUTS
        require_file(args.gds, "block GDS")
        layers = read_layer_map(args.tech)
        def_data = read_def_pins(args.def_file)
        emit(f"block GDS                  {args.gds}")
        emit(f"DEF                        {args.def_file}")
        emit(f"upper copy offset          dx {um(args.offset[0])} um, dy {um(args.offset[1])} um beyond one die height")

        # STACK
        pair_path = os.path.join(args.out, "pair.gds")
        write_pair(args.gds, pair_path, layers, args.offset)
        layout, top, block, lower, upper = load_pair(pair_path, layers)
        dbu = layout.dbu
        die = die_box(layout, block, layers)
        emit(f"pair GDS                   {pair_path} (top cell {PAIR_CELL})")
        emit(f"die                        {um(die.width() * dbu)} x {um(die.height() * dbu)} um")
        emit(f"upper copy placed at       ({um(upper.disp.x * dbu)}, {um(upper.disp.y * dbu)}) um, R0")

        # PINS
        report = []
        pin_details, shared, counts, lower_die, upper_die = check_pins(layout, block, lower, upper, layers, def_data, report)
        for text in report:
            emit(text)
        details += pin_details
        if upper_die.bottom != lower_die.top or upper_die.left != lower_die.left:
            failures.append(
                f"copies do not abut: the upper die starts at ({um(upper_die.left * dbu)}, {um(upper_die.bottom * dbu)}) um, "
                f"the lower die ends at ({um(lower_die.left * dbu)}, {um(lower_die.top * dbu)}) um")
        if counts["checked"] == 0:
            failures.append("no cascade pins found")
        elif counts["joined"] != counts["checked"]:
            failures.append(f"{counts['checked'] - counts['joined']} of {counts['checked']} cascade pairs not joined")
        elif pin_details:
            failures.append(f"{len(pin_details)} pin errors")

        drawn, drawn_details = check_drawn_metal(layout, top, layers, shared, lower_die.top)
        emit(f"joined in drawn metal      {drawn} of {len(shared)}")
        details += drawn_details
        if drawn != len(shared):
            failures.append(f"{len(shared) - drawn} of {len(shared)} joined pairs meet only in their pin shapes, "
                            f"with no drawn metal across the shared edge")

        crossings = check_edge_crossings(layout, top, layers, shared, lower_die, upper_die)
        emit(f"other shapes at the edge   {len(crossings)}")
        details += [f"at the shared edge: {text}" for text in crossings]
        if crossings:
            failures.append(f"{len(crossings)} shapes other than joined cascade pins reach the shared edge")

        # DRC
        if args.no_drc:
            emit("DRC                        not run (--no-drc)")
            failures.append("DRC not run")
        else:
            require_file(args.deck, "DRC deck")
            categories = deck_categories(args.deck)
            if args.drc_clip > 0:
                reference_gds, reference_top, pair_gds, pair_top, place = write_clips(
                    pair_path, layers, args.drc_clip, args.out)
                emit(f"DRC scope                  clip of {um(args.drc_clip)} um either side of the shared edge "
                     f"(y {um(lower_die.top * dbu - args.drc_clip)} to {um(lower_die.top * dbu + args.drc_clip)} um), "
                     f"full die width, against the same strips of one copy")
            else:
                reference_gds, reference_top, pair_gds, pair_top = args.gds, block.name, pair_path, PAIR_CELL

                def place(markers):
                    return [shifted(marker, trans.disp.x, trans.disp.y) for marker in markers for trans in (lower, upper)]

                emit("DRC scope                  full pair against one full copy")
            # On two threads the deck kept only 1.1 to 1.7 cores busy, so the two runs go side by side
            # on half the threads each.
            per_run = max(1, args.threads // 2)
            local_deck, deck_hash = write_deck(args.deck, args.out, per_run)
            runs = [(reference_gds, "one_copy"), (pair_gds, "pair")]
            with concurrent.futures.ThreadPoolExecutor(max_workers=2 if args.threads >= 2 else 1) as pool:
                futures = [pool.submit(run_drc, gds, local_deck, deck_hash, args.out, tag, args.drc_timeout)
                           for gds, tag in runs]
                results = [future.result() for future in futures]
            (reference_report, reference_seconds, reference_reused), (pair_report, pair_seconds, pair_reused) = results
            reference = read_markers(reference_report, reference_gds, reference_top, categories)
            pair = read_markers(pair_report, pair_gds, pair_top, categories)
            expected = place(reference)
            edge_y = lower_die.top
            window = round(args.edge_window / dbu)
            note = {True: ", reused from a run on the same GDS and deck", False: ""}
            plural = "s" if per_run > 1 else ""
            emit(f"DRC one copy               {len(reference)} markers, {reference_seconds:.0f} s on "
                 f"{per_run} thread{plural}{note[reference_reused]}")
            emit(f"DRC pair                   {len(pair)} markers, {pair_seconds:.0f} s on "
                 f"{per_run} thread{plural}{note[pair_reused]}, side by side")
            report = []
            new, gone = compare_drc(reference, expected, pair, edge_y, window, report)
            for text in report:
                emit(text)
            emit("")
            emit(f"DRC one copy at the edge   {sum(1 for m in expected if near(m, edge_y, window))} markers within "
                 f"{um(args.edge_window)} um of its north or south edge")
            emit(f"DRC pair at the edge       {sum(1 for m in pair if near(m, edge_y, window))} markers within "
                 f"{um(args.edge_window)} um of the shared edge")
            if args.drc_clip > 0:
                cuts = [edge_y - round(args.drc_clip / dbu), edge_y + round(args.drc_clip / dbu)]
                at_cut = sum(1 for m in expected if any(near(m, cut, round(0.1 / dbu)) for cut in cuts))
                emit(f"DRC one copy at the cuts   {at_cut} markers within 0.1 um of the cut lines of the band, "
                     f"where shapes are cut short")
            emit(f"DRC new in the pair        {len(new)} ({sum(1 for m in new if near(m, edge_y, window))} at the shared edge)")
            emit(f"DRC gone in the pair       {len(gone)}")
            for state, markers in (("new", new), ("gone", gone)):
                for category, box in markers:
                    details.append(f"DRC {state} in the pair: {category} at ({', '.join(um(v * dbu) for v in box)}) um")
            if new:
                failures.append(f"{len(new)} DRC markers in the pair that two single copies do not have")
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"check stopped: {type(error).__name__}: {error}")
        details += traceback.format_exc().splitlines()

    # Every detail goes to the summary file. The console shows the first 30.
    emit("")
    for number, text in enumerate(details):
        lines.append(f"  {text}")
        if number < 30:
            print(f"  {text}")
    if len(details) > 30:
        print(f"  and {len(details) - 30} more in {summary_path}")
    for text in failures:
        emit(f"FAIL {text}")
    emit(f"run time                   {time.monotonic() - start:.0f} s")
    emit("CHECK ABUTMENT FAIL" if failures else "CHECK ABUTMENT PASS")
    with open(summary_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
