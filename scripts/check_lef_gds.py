#!/usr/bin/env python3
import argparse
import re
import sys
import time
import traceback

import klayout.db as kdb

SHOWN = 20


class CheckError(Exception):
    pass


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# LAYER MAP
# def2stream writes the GDS with the layer map of the KLayout technology file, and the die outline
# goes on DIEAREA, its cell outline layer.
def read_layer_map(tech):
    try:
        text = open(tech).read()
    except OSError as error:
        raise CheckError(f"cannot read the KLayout technology file: {error}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        layers[name.strip()] = (int(layer), int(datatype))
    if "DIEAREA" not in layers or "M1" not in layers:
        raise CheckError(f"no DIEAREA or M1 in the layer map of {tech}")
    return layers


# LEF
def lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the LEF: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.sub(r";", " ; ", text).split()


def read_lef(path):
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise CheckError(f"unterminated statement in {path}: {' '.join(tokens[position:position + 6])}")
        words = tokens[position:end]
        position = end + 1
        return words

    def closing(name):
        nonlocal position
        if tokens[position + 1:position + 2] != [name]:
            raise CheckError(f"expected END {name} in {path}, found {' '.join(tokens[position:position + 2])}")
        position += 2

    def read_pin(macro, pin):
        nonlocal position
        layer = None
        while position < len(tokens):
            word = tokens[position]
            if word == "END" and tokens[position + 1:position + 2] == [pin]:
                position += 2
                return
            if word == "PORT":
                position += 1
                layer = None
            elif word == "END":
                position += 1
            elif word in ("POLYGON", "VIA"):
                raise CheckError(f"pin {pin} has a {word} shape, which this check does not read")
            else:
                words = statement()
                if word == "LAYER":
                    layer = words[1]
                elif word == "RECT":
                    numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                    if layer is None or len(numbers) != 4:
                        raise CheckError(f"unparsed RECT in pin {pin}: {' '.join(words)}")
                    macro["pins"][pin].append((layer, tuple(float(value) for value in numbers)))
        raise CheckError(f"pin {pin} is not closed in {path}")

    macros = []
    while position < len(tokens):
        word = tokens[position]
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            block = word
            position += 1
            while tokens[position] != "END":
                statement()
            closing(block)
        elif word == "END":
            position += 2
        elif word == "MACRO":
            macro = {"name": tokens[position + 1], "size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}}
            macros.append(macro)
            position += 2
            while True:
                if position >= len(tokens):
                    raise CheckError(f"macro {macro['name']} is not closed in {path}")
                word = tokens[position]
                if word == "END":
                    closing(macro["name"])
                    break
                if word == "PIN":
                    pin = tokens[position + 1]
                    if pin in macro["pins"]:
                        raise CheckError(f"pin {pin} appears twice in {path}")
                    macro["pins"][pin] = []
                    position += 2
                    read_pin(macro, pin)
                elif word == "OBS":
                    position += 1
                    while tokens[position] != "END":
                        statement()
                    position += 1
                else:
                    words = statement()
                    if word == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise CheckError(f"unparsed SIZE: {' '.join(words)}")
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif word == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif word == "FOREIGN":
                        macro["foreign"] = (words[1], tuple(float(value) for value in words[2:4]))
        else:
            statement()
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, expected one")
    if macros[0]["size"] is None:
        raise CheckError(f"macro {macros[0]['name']} in {path} has no SIZE")
    if not macros[0]["pins"]:
        raise CheckError(f"macro {macros[0]['name']} in {path} has no pins")
    return macros[0]


# GDS
def read_gds(path, name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read the GDS: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    if tops[0].name != name:
        raise CheckError(f"the GDS top cell is {tops[0].name}, the LEF macro is {name}")
    return layout, tops[0]


def die_box(layout, top, layers):
    index = layout.find_layer(*layers["DIEAREA"])
    boxes = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        raise CheckError(f"the top cell has {len(boxes)} shapes on DIEAREA {layer_text(layers['DIEAREA'])}, expected one")
    return boxes[0]


def layer_text(pair):
    return f"{pair[0]}/{pair[1]}"


def to_dbu(value, dbu, what):
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        raise CheckError(f"{what} {value} um is off the {dbu} um database grid")
    return round(units)


# Nets are extracted over the drawn metals and their vias, and named by the top cell's labels.
def extract_nets(layout, top, layers, threads):
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads
    metals = {}
    numbers = sorted(int(name[1:]) for name in layers if re.fullmatch(r"M\d+", name))
    for number in numbers:
        metals[f"M{number}"] = l2n.make_layer(layout.layer(*layers[f"M{number}"]), f"M{number}")
        l2n.connect(metals[f"M{number}"])
    for number in numbers:
        via = f"V{number}"
        upper = f"M{number + 1}"
        if via in layers and upper in metals:
            region = l2n.make_layer(layout.layer(*layers[via]), via)
            l2n.connect(region)
            l2n.connect(metals[f"M{number}"], region)
            l2n.connect(region, metals[upper])

    # Only the top cell's labels name nets. The bank abstract of the hand-off GDS labels its own pins on the
    # same layers, so the top labels are copied to a layer that no other cell uses.
    for name, region in metals.items():
        index = layout.find_layer(*layers[f"{name}.LABEL"]) if f"{name}.LABEL" in layers else None
        if index is None:
            continue
        top_labels = layout.insert_layer(kdb.LayerInfo(f"{name}.TOP_LABEL"))
        top.shapes(top_labels).insert(top.shapes(index))
        l2n.connect(region, l2n.make_text_layer(top_labels, f"{name}.LABEL"))
    l2n.extract_netlist()
    return l2n, metals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the stream layer map")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    lines = ["Generated by scripts/check_lef_gds.py", ""]
    start = time.monotonic()
    results = []

    def emit(text=""):
        lines.append(text)
        print(text, flush=True)

    def result(name, failures, passed_text):
        results.append(not failures)
        if failures:
            emit(f"FAIL {name}: {len(failures)} {'error' if len(failures) == 1 else 'errors'}")
            for text in failures[:SHOWN]:
                emit(f"  {text}")
            if len(failures) > SHOWN:
                emit(f"  and {len(failures) - SHOWN} more")
        else:
            emit(f"PASS {name}: {passed_text}")

    try:
        # INPUTS
        layers = read_layer_map(args.tech)
        macro = read_lef(args.lef)
        layout, top = read_gds(args.gds, macro["name"])
        dbu = layout.dbu
        pins = macro["pins"]
        shapes = sum(len(rects) for rects in pins.values())
        emit(f"LEF                 {args.lef}")
        emit(f"GDS                 {args.gds}")
        emit(f"macro               {macro['name']}, {len(pins)} pins, {shapes} pin shapes")
        emit(f"die layer           DIEAREA {layer_text(layers['DIEAREA'])}")
        emit("")

        # SIZE
        die = die_box(layout, top, layers)
        width, height = macro["size"]
        failures = []

        # The stream puts the die corner at the cell origin, so the LEF must have its origin there too.
        if macro["origin"] != (0.0, 0.0):
            failures.append(f"ORIGIN {' '.join(um(v) for v in macro['origin'])}, expected 0 0")
        expected = kdb.Box(0, 0, to_dbu(width, dbu, "SIZE x"), to_dbu(height, dbu, "SIZE y"))
        if die != expected:
            failures.append(f"LEF SIZE {um(width)} x {um(height)} um against GDS DIEAREA {die.to_dtype(dbu)}")
        if macro["foreign"] is not None:
            name, offset = macro["foreign"]
            if name != top.name or any(value != 0 for value in offset):
                failures.append(f"FOREIGN {name} {' '.join(um(v) for v in offset)} does not name the top cell at 0 0")
        result("size", failures, f"LEF SIZE {um(width)} x {um(height)} um equals the GDS DIEAREA {die.to_dtype(dbu)}")

        # PIN NAMES
        labels = {}
        for name in layers:
            if not re.fullmatch(r"M\d+", name) or f"{name}.LABEL" not in layers:
                continue
            index = layout.find_layer(*layers[f"{name}.LABEL"])
            if index is None:
                continue
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                labels.setdefault(shape.text.string, set()).add(name)
        failures = []
        for pin in sorted(pins):
            pin_layers = {layer for layer, _ in pins[pin]}
            if pin not in labels:
                failures.append(f"{pin}: no label in the GDS")
            elif not pin_layers & labels[pin]:
                failures.append(f"{pin}: labelled on {', '.join(sorted(labels[pin]))}, LEF shapes on {', '.join(sorted(pin_layers))}")
        for text in sorted(set(labels) - set(pins)):
            failures.append(f"{text}: labelled in the GDS on {', '.join(sorted(labels[text]))}, not a LEF pin")
        result("pin names", failures, f"{len(pins)} LEF pins labelled on their layers in the GDS, no other labels")

        # PIN SHAPES, DRAWN METAL AND NETS
        # Each LEF rectangle must be covered by the stream's pin datatype and by drawn metal of its layer.
        boxes = []
        failures = []
        for pin in sorted(pins):
            for layer, rect in pins[pin]:
                if layer not in layers or f"{layer}.PIN" not in layers:
                    failures.append(f"{pin}: layer {layer} is not in the layer map")
                    continue
                left, bottom, right, top_y = (to_dbu(value, dbu, f"pin {pin}") for value in rect)
                boxes.append((pin, layer, kdb.Box(left, bottom, right, top_y)))
        result("pin layers", failures, "every LEF pin shape is on a layer of the stream's map")

        def uncovered(layer_pair, box):
            index = layout.find_layer(*layer_pair)
            area = kdb.Region(box)
            if index is not None:
                area -= kdb.Region(top.begin_shapes_rec_overlapping(index, box))
            return area

        for title, suffix in (("pin shapes", ".PIN"), ("drawn metal", "")):
            failures = []
            for pin, layer, box in boxes:
                missing = uncovered(layers[layer + suffix], box)
                if not missing.is_empty():
                    failures.append(f"{pin}: {layer} {box.to_dtype(dbu)} um, {um(missing.area() * dbu * dbu)} um2 "
                                    f"not on {layer}{suffix} {layer_text(layers[layer + suffix])}")
            result(title, failures, f"{len(boxes)} LEF pin shapes lie on {'the pin datatype' if suffix else 'drawn metal'}")

        extract_start = time.monotonic()
        l2n, metals = extract_nets(layout, top, layers, args.threads)
        emit(f"nets extracted      {sum(1 for _ in l2n.netlist().circuit_by_name(top.name).each_net())} "
             f"in the top cell, {time.monotonic() - extract_start:.0f} s")
        failures = []
        for pin, layer, box in boxes:
            net = l2n.probe_net(metals[layer], box.center())
            found = net.expanded_name() if net is not None else ""
            if found != pin:
                failures.append(f"{pin}: {layer} {box.to_dtype(dbu)} um lies on "
                                f"{'net ' + found if found else 'no labelled net'}")
        result("nets", failures, f"{len(boxes)} LEF pin shapes lie on drawn metal of their own net")
    except CheckError as error:
        emit(f"FAIL inputs: {error}")
        results.append(False)
    except Exception as error:
        emit(f"FAIL inputs: check stopped: {type(error).__name__}: {error}")
        lines.extend(traceback.format_exc().splitlines())
        results.append(False)

    emit(f"run time            {time.monotonic() - start:.0f} s")
    passed = bool(results) and all(results)
    emit("CHECK LEF GDS PASS" if passed else "CHECK LEF GDS FAIL")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
