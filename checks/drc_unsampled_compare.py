#!/usr/bin/env python3
# The unsampled-window stand-in against the sign-off's own draws, on the
# windows that hold a macro's pins

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_unsampled import COMPONENT, DIE_AREA, UNITS, marker_box, read_macro_pins  # noqa: E402

STAND_IN_LINE = re.compile(r"^drc_unsampled: window_(\d+)_(\d+) .* (\d+) markers in unjudged rules, (\d+) on a macro's LEF pins$")
STAND_IN_FAIL = re.compile(r"^drc_unsampled: FAIL: window_(\d+)_(\d+): (\d+) markers of (\S+)$")


def fail(text):
    print(f"drc_unsampled_compare: FAIL: {text}")
    return 1


def rule_counts(path, box):
    """Markers of a deck report that reach into a window, by rule."""
    left, bottom, right, upper = box
    root = ElementTree.parse(path).getroot()
    rules = {}
    for category in root.findall("categories/category"):
        key = (category.findtext("name") or "").strip("'")
        rules[key] = key.strip() or (category.findtext("description") or "").split(" :")[0].strip()
    counts = {}
    for item in root.findall("items/item"):
        rule = rules[(item.findtext("category") or "").strip("'")]
        boxes = [marker_box(value.text or "") for value in item.iter("value")]
        if None in boxes:
            raise ValueError(f"{path}: cannot read a marker of {rule}")
        if any(b[0] < right and b[2] > left and b[1] < upper and b[3] > bottom for b in boxes):
            counts[rule] = counts.get(rule, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stand-in", required=True, help="the stand-in's command line, without --window, --gds and --work")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("draws", nargs="+", help="sign-off output folders of passing drc runs on the same layout")
    args = parser.parse_args()

    import klayout.db as kdb

    text = open(args.def_file).read()
    scale = int(UNITS.search(text).group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in DIE_AREA.search(text).groups())
    columns, rows = math.ceil((x1 - x0) / 10.0), math.ceil((y1 - y0) / 10.0)
    pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows

    # Windows that hold a pin of a macro drawn from its LEF
    macros = {}
    for path in args.macro_lef:
        macros.update(read_macro_pins(path))
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    pin_windows = set()
    for statement in text[start:end].split(";"):
        match = COMPONENT.match(statement.replace("\n", " "))
        if match and match.group(2) in macros:
            _, master, x, y, orientation = match.groups()
            width, height = macros[master]["size"]
            for layer, px0, py0, px1, py1 in macros[master]["pins"]:
                if px0 > 0.1 and px1 < width - 0.1:
                    continue  # a supply strap across the macro, not a pin at its edge
                if orientation in ("FN", "S"):
                    px0, px1 = width - px1, width - px0
                if orientation in ("FS", "S"):
                    py0, py1 = height - py1, height - py0
                cx, cy = int(x) / scale + (px0 + px1) / 2, int(y) / scale + (py0 + py1) / 2
                pin_windows.add((int((cx - x0) // pitch_x), int((cy - y0) // pitch_y)))
    print(f"drc_unsampled_compare: {len(pin_windows)} windows hold a macro's edge pins")

    # Find each in a draw, placing the draw's window files by their vias as checks/drc_windows.py does
    found = {}
    for draw in args.draws:
        for path in sorted(glob.glob(os.path.join(draw, "drc", "window*.gds"))):
            layout = kdb.Layout()
            layout.read(path)
            top, dbu, box = layout.top_cell(), layout.dbu, kdb.Box()
            for number in (25, 35, 45, 55, 65, 75):
                index = layout.find_layer(number, 0)
                if index is not None:
                    box += kdb.Region(top.begin_shapes_rec(index)).bbox()
            if box.empty():
                return fail(f"{path}: no via to place it by")
            left, bottom, right, upper = box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
            reach = sorted((max(x0 + c * pitch_x - left, right - (x0 + (c + 1) * pitch_x),
                                y0 + r * pitch_y - bottom, upper - (y0 + (r + 1) * pitch_y)), c, r)
                           for c in range(columns) for r in range(rows))
            window = reach[0][1:]
            if window in pin_windows and window not in found:
                found[window] = (draw, path)
    missing = sorted(pin_windows - set(found))
    print(f"drc_unsampled_compare: {len(found)} of them drawn; not drawn: {missing}")

    # Run the stand-in on the drawn ones, in parallel batches
    windows = sorted(found)
    batches = [windows[i::args.jobs] for i in range(args.jobs)]
    runs = []
    for number, batch in enumerate(batches):
        if not batch:
            continue
        work = os.path.join(args.work, f"batch{number}")
        os.makedirs(work, exist_ok=True)
        command = args.stand_in.split() + ["--gds", args.gds, "--work", work]
        for column, row in batch:
            command += ["--window", f"{column},{row}"]
        runs.append((work, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)))
    stand_in = {}
    judged = {}
    for work, process in runs:
        output, _ = process.communicate()
        for line in output.splitlines():
            match = STAND_IN_LINE.match(line)
            if match:
                column, row, unjudged, on_pins = (int(value) for value in match.groups())
                stand_in[(column, row)] = (work, unjudged, on_pins)
            match = STAND_IN_FAIL.match(line)
            if match:
                window = (int(match.group(1)), int(match.group(2)))
                judged[window] = judged.get(window, 0) + int(match.group(3))

    # Compare, window by window: every marker of the deck by rule, and the markers that each lists
    status = 0
    print(f"{'window':>8} {'draw':>12} {'deck':>6} {'stand-in':>8} {'listed':>6} {'stand-in':>8} {'on pins':>7}")
    for window in windows:
        draw, path = found[window]
        if window not in stand_in:
            status = fail(f"the stand-in reported nothing for window {window}")
            continue
        work, unjudged, on_pins = stand_in[window]
        column, row = window
        box = (x0 + column * pitch_x, y0 + row * pitch_y, x0 + (column + 1) * pitch_x, y0 + (row + 1) * pitch_y)
        deck = rule_counts(path.replace(".gds", ".lyrdb"), box)
        own = rule_counts(os.path.join(work, f"window_{column}_{row}.lyrdb"), box)
        listed = 0
        for line in open(os.path.join(draw, "drc", "violations.txt")):
            rule, a, b, c, d = line.split()
            if float(a) < box[2] and float(c) > box[0] and float(b) < box[3] and float(d) > box[1]:
                listed += 1
        own_listed = unjudged + judged.get(window, 0)
        same = deck == own and listed == own_listed
        print(f"{column:>4},{row:<3} {os.path.basename(draw):>12} {sum(deck.values()):>6} {sum(own.values()):>8} "
              f"{listed:>6} {own_listed:>8} {on_pins:>7} {'same' if same else 'DIFFERENT'}")
        if not same:
            for rule in sorted(set(deck) | set(own)):
                if deck.get(rule, 0) != own.get(rule, 0):
                    print(f"drc_unsampled_compare:   {rule}: draw {deck.get(rule, 0)}, stand-in {own.get(rule, 0)}")
            status = 1
    if status == 0 and windows:
        print(f"drc_unsampled_compare: PASS: the stand-in found the draws' markers in all {len(windows)} windows")
    elif not windows:
        status = fail("no window to compare")
    else:
        print("drc_unsampled_compare: FAIL: the stand-in differs from the draws")
    return status


if __name__ == "__main__":
    sys.exit(main())
