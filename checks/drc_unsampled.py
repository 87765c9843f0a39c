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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--window", action="append", required=True, help="COLUMN,ROW of the 10 um grid")
    parser.add_argument("--stock-from", action="append", required=True,
                        help="a passing sign-off drc folder, whose markers name the rules it does not judge")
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
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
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

        # Count the markers inside the window itself, by rule
        counts = {}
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
            if inside:
                counts[rule] = counts.get(rule, 0) + 1
        judged = {rule: count for rule, count in counts.items() if rule not in stock}
        unjudged = sum(count for rule, count in counts.items() if rule in stock)
        print(f"drc_unsampled: {name} ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {upper:.3f}) um, "
              f"{shapes} shapes, {len(rules)} rules run, {unjudged} markers in unjudged rules")
        for rule, count in sorted(judged.items()):
            print(f"drc_unsampled: FAIL: {name}: {count} markers of {rule}")
            status = 1

    if status == 0:
        print(f"drc_unsampled: PASS: {len(args.window)} windows clean in every rule that the sign-off judges")
    return status


if __name__ == "__main__":
    sys.exit(main())
