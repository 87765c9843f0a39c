#!/usr/bin/env python3
# Abstract and GDS against the routed block

import argparse
import re
import sys

import klayout.db as db

BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
PAD = 16.0
# The GDS's pin and label datatypes, from the kit's KLayout layer map
GDS_LAYERS = {"M4": 40, "M5": 50, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def fail(message):
    print(f"views_layout: FAIL: {message}")
    sys.exit(1)


def read_def_pins(path):
    """Return the die and {pin: (layer, box in um)} of the DEF's signal pins."""
    die = None
    units = 1000.0
    pins = {}
    supplies = 0
    section = False
    name = layer = box = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section and words[0] == "-":
                name, layer, box = words[1].replace("\\", ""), None, None
                if "SPECIAL" in words:
                    supplies += 1
                    name = None
            elif section and name and words[:2] == ["+", "LAYER"] and layer is None:
                layer = words[2]
                box = [float(v) / units for v in re.findall(r"-?\d+", line.split(layer, 1)[1])]
            elif section and name and re.search(r"\b(FIXED|PLACED)\b", line):
                x, y = [float(v) / units for v in re.findall(r"-?\d+", line)]
                orient = words[-2] if words[-1] == ";" else words[-1]
                if orient != "N" or layer is None or len(box) != 4:
                    fail(f"{path}: pin {name} is not a single rectangle in orientation N, which this check reads")
                pins[name] = (layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    if die is None or not pins or supplies != 2:
        fail(f"{path}: read a die of {die}, {len(pins)} signal pins and {supplies} supply pins")
    return die, pins


def read_feed_points(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    points = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^sources\.{net} = (\[.*\])\s*$", text, re.M)
        if not match:
            fail(f"no feed points of {net} in {path}")
        points[net] = [(float(x), float(y)) for layer, x, y in
                       re.findall(r'\["(M\d)", (-?[\d.]+), (-?[\d.]+)\]', match.group(1))]
        if not points[net]:
            fail(f"{path}: unparsed feed points of {net}")
    return points


def read_lef(path):
    """Return the macro's name, outline, {pin: [(layer, box)]} and {layer: region} of its obstructions."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_obstructions = True
    config.produce_pins = True
    config.produce_pin_props = True
    config.pin_property_name = 1
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"KLayout cannot read {path}: {error}")
    cells = [cell for cell in layout.each_cell() if not cell.name.startswith("VIA")]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} macros, not one")
    cell = cells[0]
    pins = {}
    obstructions = {}
    outline = None
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name == "OUTLINE":
            outline = cell.bbox_per_layer(index).to_dtype(layout.dbu)
        elif name.endswith(".PIN"):
            for shape in cell.shapes(index).each():
                pin = shape.property(1)
                if pin is None:
                    fail(f"{path}: a {name} shape belongs to no pin")
                pins.setdefault(str(pin), []).append((name[:-4], shape.dbbox()))
        elif name.endswith(".OBS"):
            obstructions[name[:-4]] = db.Region(cell.shapes(index))
    if outline is None:
        fail(f"{path} gives no outline")
    return cell.name, outline, pins, obstructions, layout.dbu


def same_box(box, values):
    return all(abs(a - b) < 1e-6 for a, b in zip((box.left, box.bottom, box.right, box.top), values))


def check_lef(args, die, pins, feed_points):
    name, outline, lef_pins, obstructions, dbu = read_lef(args.lef)
    faults = []
    if name != "davangere_map":
        faults.append(f"the macro is {name}, not davangere_map")
    if not same_box(outline, die):
        faults.append(f"the outline {outline} is not the die {die}")

    # Signal pins: same name, layer and rectangle as in the DEF
    signals = set(lef_pins) - {"VDD", "VSS"}
    missing = sorted(set(pins) - signals)
    extra = sorted(signals - set(pins))
    if missing:
        faults.append(f"{len(missing)} pins of the DEF are missing from the LEF: {missing[:5]}")
    if extra:
        faults.append(f"{len(extra)} pins of the LEF are not in the DEF: {extra[:5]}")
    for pin, (layer, box) in sorted(pins.items()):
        found = lef_pins.get(pin)
        if found and (len(found) != 1 or found[0][0] != layer or not same_box(found[0][1], box)):
            faults.append(f"pin {pin}: the LEF has {found}, the DEF {layer} {box}")

    # Supply pins: every feed point on an M9 shape of its net, each shape over one pad
    shapes = 0
    for net, points in feed_points.items():
        boxes = [box for layer, box in lef_pins.get(net, []) if layer == "M9"]
        others = [(layer, box) for layer, box in lef_pins.get(net, []) if layer != "M9"]
        if not boxes or others:
            faults.append(f"{net} has {len(boxes)} M9 pin shapes and {len(others)} on other layers")
            continue
        shapes += len(boxes)
        outside = [point for point in points if not any(box.contains(db.DPoint(*point)) for box in boxes)]
        if outside:
            faults.append(f"{len(outside)} {net} feed points lie on no {net} pin: {outside[:3]}")
        empty = [box for box in boxes if not any(box.contains(db.DPoint(*point)) for point in points)]
        if empty:
            faults.append(f"{len(empty)} {net} pin shapes hold no feed point of {net}: {empty[:3]}")
        tall = [box for box in boxes if box.height() > PAD + 1e-6]
        if tall:
            faults.append(f"{len(tall)} {net} pin shapes are taller than a {PAD} um pad: {tall[:3]}")

    # Obstructions: M1 to M7 blocked over the whole outline
    whole = db.Region(db.DBox(*die).to_itype(dbu))
    for layer in BLOCKED_LAYERS:
        if not (whole - obstructions.get(layer, db.Region())).is_empty():
            faults.append(f"{layer} is not blocked over the whole outline")
    print(f"views_layout: {args.lef}: outline {outline.width():.3f} x {outline.height():.3f} um, "
          f"{len(signals)} signal pins, {shapes} M9 supply pin shapes, "
          f"obstructions on {', '.join(sorted(obstructions, key=lambda n: (len(n), n)))}")
    return faults


def check_gds(args, die, pins):
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"KLayout cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    faults = []
    if [cell.name for cell in tops] != ["davangere_map"]:
        return [f"the GDS's top cells are {[cell.name for cell in tops]}, not davangere_map alone"]
    top = tops[0]
    extent = top.dbbox()
    if not same_box(extent, die):
        faults.append(f"the GDS's extent {extent} is not the die {die}")

    # Every signal pin: one label of its name on its layer, over a pin shape that matches the DEF
    labels = {}
    pin_shapes = {}
    for layer, number in GDS_LAYERS.items():
        label_index = layout.find_layer(number, LABEL_DATATYPE)
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append(
                        (layer, db.DPoint(shape.text.x * layout.dbu, shape.text.y * layout.dbu)))
        if pin_index is not None:
            pin_shapes[layer] = [shape.dbbox() for shape in top.shapes(pin_index).each() if shape.is_box()]
    for pin, (layer, box) in sorted(pins.items()):
        wanted = db.DBox(*box)
        found = labels.get(pin, [])
        if len(found) != 1 or found[0][0] != layer or not wanted.contains(found[0][1]):
            faults.append(f"pin {pin}: the GDS labels are {found}, the DEF's pin {layer} {box}")
            continue
        if not any(same_box(shape, box) for shape in pin_shapes.get(layer, [])):
            faults.append(f"pin {pin}: no {layer} pin shape of the GDS matches the DEF's {box}")
    extra = sorted(set(labels) - set(pins) - {"VDD", "VSS"})
    if extra:
        faults.append(f"{len(extra)} GDS labels name no DEF pin: {extra[:5]}")
    print(f"views_layout: {args.gds}: top cell {top.name}, extent {extent.width():.3f} x {extent.height():.3f} um, "
          f"{sum(len(v) for v in labels.values())} pin labels")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()

    die, pins = read_def_pins(args.def_file)
    print(f"views_layout: {args.def_file}: die {die}, {len(pins)} signal pins")
    feed_points = read_feed_points(args.bumps)
    faults = check_lef(args, die, pins, feed_points) + check_gds(args, die, pins)
    if faults:
        for fault in faults[:20]:
            print(f"views_layout: {fault}")
        fail(f"{len(faults)} differences between the views and the routed block")
    print("views_layout: PASS: the abstract and the GDS have the DEF's outline and pins, and the supply pins "
          "hold every feed point of the bump map")


if __name__ == "__main__":
    main()
