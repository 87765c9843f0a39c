#!/usr/bin/env python3
# Kit DRC deck on windows that the sign-off never draws

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DIE_AREA = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
MARKER_BOX = re.compile(r"^box:\s*\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)$")
MARKER_POLYGON = re.compile(r"^(?:polygon|edge-pair|edge):\s*\((.*)\)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER_MAP_ENTRY = re.compile(r"'(\w+)\s*:\s*(\d+)/(\d+)'")


def fail(text):
    print(f"drc_unsampled: FAIL: {text}")
    return 1


def marker_box(value):
    """Bounding box of a report marker in um, or None if its form is unknown."""
    text = value.strip()
    match = MARKER_BOX.match(text)
    if match:
        return tuple(float(number) for number in match.groups())
    match = MARKER_POLYGON.match(text)
    if match:
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", match.group(1))]
        if len(numbers) >= 2 and len(numbers) % 2 == 0:
            xs, ys = numbers[0::2], numbers[1::2]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def read_macro_pins(path):
    """Size and pin rectangles (layer, x0, y0, x1, y1 in um) of each macro in a LEF file."""
    macros = {}
    name = pin = layer = None
    in_port = in_obs = in_properties = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO" and len(words) >= 2:
            name = words[1]
            macros[name] = {"size": None, "pins": []}
        elif name is None:
            continue
        elif words[0] == "SIZE" and pin is None and not in_obs:
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "PORT" and pin is not None:
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            values = [word for word in words[1:] if word != ";"]
            if len(values) != 4 or layer is None:
                raise ValueError(f"{path}:{number}: cannot read the pin shape '{line.strip()}'")
            macros[name]["pins"].append((layer, *(float(value) for value in values)))
        elif words[0] in ("POLYGON", "VIA") and in_port:
            raise ValueError(f"{path}:{number}: a pin shape of a kind that this check does not read")
        elif words[0] == "END" and len(words) >= 2:
            if in_port:
                raise ValueError(f"{path}:{number}: END {words[1]} inside a PORT")
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
                in_obs = False
        elif words[0] == "END" and in_port:
            in_port = False
            layer = None
        elif words[0] == "END" and in_obs:
            in_obs = False
    return macros


def place_rect(rect, origin, orientation, size):
    """A macro's rectangle placed in the die, in um, for the DEF orientations N, FN, S and FS."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orientation not in ("N", "FN", "S", "FS"):
        raise ValueError(f"orientation {orientation} is not read by this check")
    return origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--window", action="append", required=True, help="COLUMN,ROW of the 10 um grid")
    parser.add_argument("--stock-from", action="append", required=True,
                        help="a passing sign-off drc folder, whose markers name the rules it does not judge")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro that has no GDS: its pins are drawn into each window, as the "
                             "sign-off's draws hold them")
    parser.add_argument("--lyt", help="KLayout technology whose layer map names the pins' GDS layers")
    parser.add_argument("--margin-um", type=float, default=1.0)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError as error:
        return fail(f"cannot load the klayout module: {error}")

    # Read the die and its window grid
    try:
        head = open(args.def_file).read(200000)
    except OSError as error:
        return fail(f"cannot read {args.def_file}: {error}")
    units, area = UNITS.search(head), DIE_AREA.search(head)
    if not units or not area:
        return fail(f"no UNITS or DIEAREA in {args.def_file}")
    def_units = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / def_units for value in area.groups())
    columns, rows = math.ceil((x1 - x0) / 10.0), math.ceil((y1 - y0) / 10.0)
    pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows

    # Collect the rules that the sign-off leaves unjudged
    stock = set()
    for folder in args.stock_from:
        path = os.path.join(folder, "drc", "violations.txt")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            return fail(f"cannot read {path}: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) != 5:
                return fail(f"{path}: cannot parse the line '{line}'")
            stock.add(fields[0])
    print(f"drc_unsampled: {len(stock)} rules unjudged by the sign-off: {', '.join(sorted(stock))}")

    # Place the pins of the macros that have no GDS
    macro_pins = []
    pin_boxes = {}
    if args.macro_lef:
        if not args.lyt:
            return fail("--macro-lef needs --lyt for the pins' GDS layers")
        try:
            layer_map = {name: (int(layer), int(datatype))
                         for name, layer, datatype in LAYER_MAP_ENTRY.findall(open(args.lyt).read())}
        except OSError as error:
            return fail(f"cannot read {args.lyt}: {error}")
        macros = {}
        for path in args.macro_lef:
            try:
                found = read_macro_pins(path)
            except (OSError, ValueError, IndexError) as error:
                return fail(f"cannot read {path}: {error}")
            if not found:
                return fail(f"{path} defines no macro")
            for name, macro in found.items():
                if macro["size"] is None or not macro["pins"]:
                    return fail(f"{path}: macro {name} has no SIZE or no pin shape")
            macros.update(found)
        try:
            text = open(args.def_file).read()
        except OSError as error:
            return fail(f"cannot read {args.def_file}: {error}")
        start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
        if start < 0 or end < start:
            return fail(f"no COMPONENTS section in {args.def_file}")
        placed = {}
        for statement in text[start:end].split(";"):
            match = COMPONENT.match(statement.replace("\n", " "))
            if match and match.group(2) in macros:
                instance, master, x, y, orientation = match.groups()
                placed.setdefault(master, []).append((instance, int(x) / def_units, int(y) / def_units, orientation))
        for name, macro in sorted(macros.items()):
            if name not in placed:
                return fail(f"macro {name} of the LEF files is placed nowhere in {args.def_file}")
            for instance, x, y, orientation in placed[name]:
                if orientation not in ("N", "FN", "S", "FS"):
                    return fail(f"{instance}: orientation {orientation} is not read by this check")
                for layer, *rect in macro["pins"]:
                    if layer not in layer_map:
                        return fail(f"the pin layer {layer} of {name} is not in the layer map of {args.lyt}")
                    try:
                        box = place_rect(rect, (x, y), orientation, macro["size"])
                    except ValueError as error:
                        return fail(f"{instance}: {error}")
                    macro_pins.append((layer_map[layer], box))
                    pin_boxes.setdefault(layer, []).append(box)
        print(f"drc_unsampled: {len(macro_pins)} pin shapes of "
              f"{sum(len(instances) for instances in placed.values())} macros drawn from their LEF")

    # Cut each window with whole shapes, as the sign-off's draws hold them
    os.makedirs(args.work, exist_ok=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    status = 0
    for window in args.window:
        try:
            column, row = (int(part) for part in window.split(","))
        except ValueError:
            return fail(f"cannot read the window '{window}'")
        if not (0 <= column < columns and 0 <= row < rows):
            return fail(f"window {window} lies outside the {columns} x {rows} grid")
        left, bottom = x0 + column * pitch_x, y0 + row * pitch_y
        right, upper = left + pitch_x, bottom + pitch_y
        grown = kdb.Box(round((left - args.margin_um) / dbu), round((bottom - args.margin_um) / dbu),
                        round((right + args.margin_um) / dbu), round((upper + args.margin_um) / dbu))
        clip = kdb.Layout()
        clip.dbu = dbu
        clip_top = clip.create_cell(top.name)
        shapes = 0
        for index in layout.layer_indexes():
            target = clip.layer(layout.get_info(index))
            region = kdb.Region(top.begin_shapes_rec_touching(index, grown))
            clip_top.shapes(target).insert(region)
            shapes += region.count()
        pins = 0
        for (gds_layer, gds_datatype), (px0, py0, px1, py1) in macro_pins:
            box = kdb.Box(round(px0 / dbu), round(py0 / dbu), round(px1 / dbu), round(py1 / dbu))
            if box.touches(grown):
                clip_top.shapes(clip.layer(gds_layer, gds_datatype)).insert(box)
                pins += 1
        name = f"window_{column}_{row}"
        # Hand the deck whole paths, since it reads its report path from its own folder
        gds = os.path.realpath(os.path.join(args.work, f"{name}.gds"))
        report = os.path.realpath(os.path.join(args.work, f"{name}.lyrdb"))
        clip.write(gds)

        # Run the kit's deck on it
        command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
        with open(os.path.join(args.work, f"{name}.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        if result.returncode != 0:
            return fail(f"{name}: the deck exited with {result.returncode} (log in {args.work})")
        try:
            database = ElementTree.parse(report).getroot()
        except (OSError, ElementTree.ParseError) as error:
            return fail(f"{name}: cannot read the deck's report: {error}")
        # Name each category by its rule, which a blank name leaves to the description
        rules = {}
        for category in database.findall("categories/category"):
            key = (category.findtext("name") or "").strip("'")
            rule = key.strip() or (category.findtext("description") or "").split(" :")[0].strip()
            if not rule:
                return fail(f"{name}: a category of the deck's report has neither name nor description")
            rules[key] = rule
        if not rules:
            return fail(f"{name}: the deck's report names no rule")

        # Count the markers inside the window itself, by rule. A marker of a
        # rule on the pins' layer whose every part touches a pin drawn from a
        # macro's LEF is between the abstract's own pins, which the sign-off's
        # list of markers leaves out (run record *DRC windows of the whole die*)
        counts = {}
        boxed = 0
        for item in database.findall("items/item"):
            key = (item.findtext("category") or "").strip("'")
            if key not in rules:
                return fail(f"{name}: a marker names the unknown category '{key}'")
            rule = rules[key]
            values = [value.text or "" for value in item.iter("value")]
            boxes = [marker_box(value) for value in values]
            if not values or None in boxes:
                return fail(f"{name}: cannot read a marker of {rule}: {values[:1]}")
            inside = any(box[0] < right and box[2] > left and box[1] < upper and box[3] > bottom for box in boxes)
            near = 0.0005
            on_pins = all(any(pin[0] - near <= box[2] and box[0] <= pin[2] + near and
                              pin[1] - near <= box[3] and box[1] <= pin[3] + near
                              for pin in pin_boxes.get(rule.split(".")[0], []))
                          for box in boxes)
            if inside and on_pins:
                boxed += 1
            elif inside:
                counts[rule] = counts.get(rule, 0) + 1
        judged = {rule: count for rule, count in counts.items() if rule not in stock}
        unjudged = sum(count for rule, count in counts.items() if rule in stock)
        print(f"drc_unsampled: {name} ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {upper:.3f}) um, "
              f"{shapes} shapes and {pins} macro pins, {len(rules)} rules run, {unjudged} markers in unjudged rules, "
              f"{boxed} on a macro's LEF pins")
        for rule, count in sorted(judged.items()):
            print(f"drc_unsampled: FAIL: {name}: {count} markers of {rule}")
            status = 1

    if status == 0:
        print(f"drc_unsampled: PASS: {len(args.window)} windows clean in every rule that the sign-off judges")
    return status


if __name__ == "__main__":
    sys.exit(main())
