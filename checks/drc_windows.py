#!/usr/bin/env python3
# DRC windows covered by the sign-off's draws

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
DIE_AREA = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACED = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def fail(text):
    print(f"drc_windows: FAIL: {text}")
    return 1


def def_sections(path):
    """Components and nets of a DEF, each as its whole statement"""
    components, nets = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = components
                continue
            if text.startswith("NETS "):
                section = nets
                continue
            if text.startswith("END "):
                section = None
                statement = []
                continue
            if section is None:
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and text.endswith(";"):
                whole = " ".join(statement)
                section[whole.split()[1]] = whole
                statement = []
    return components, nets


def changed_boxes(base_path, path, scale):
    """Boxes in um of every cell and route that differ between two layouts"""
    base_components, base_nets = def_sections(base_path)
    components, nets = def_sections(path)
    # A cell counts by its master and place, not its name, since fill that
    # is placed again takes new names where nothing moved
    def placements(table):
        found = set()
        for text in table.values():
            match = PLACED.match(text)
            if match:
                found.add((match.group(2), int(match.group(3)), int(match.group(4))))
        return found
    boxes = []
    changed = placements(components) ^ placements(base_components)
    cells = len(changed)
    for master, x, y in changed:
        boxes.append((x / scale, y / scale, x / scale + 2.0, y / scale + 0.27))
    routes = 0
    for name in set(nets) | set(base_nets):
        if nets.get(name) == base_nets.get(name):
            continue
        routes += 1
        for text in (nets.get(name), base_nets.get(name)):
            if not text:
                continue
            for path_text in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
                last = None
                for x_text, y_text in POINT.findall(path_text):
                    x = last[0] if x_text == "*" and last else int(x_text) if x_text != "*" else None
                    y = last[1] if y_text == "*" and last else int(y_text) if y_text != "*" else None
                    if x is None or y is None:
                        continue
                    point = (x, y)
                    start = last or point
                    boxes.append((min(start[0], x) / scale, min(start[1], y) / scale,
                                  max(start[0], x) / scale, max(start[1], y) / scale))
                    last = point
    return boxes, cells, routes


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", type=int, action="append",
                        help="GDS via layer that locates a window (default V2 to V7; cells hold no V5 to V7, "
                             "and a black-box macro no V2)")
    parser.add_argument("--margin-um", type=float, default=1.0, help="how far a window's shapes reach past its box")
    parser.add_argument("--gap-um", type=float, default=0.1, help="how much better the chosen position must fit")
    parser.add_argument("--changed-from", help="a start layout's DEF: only the windows that hold a cell or a route "
                        "that differs from it must be checked")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError as error:
        return fail(f"cannot load the klayout module: {error}")

    # Read the die from the layout that the draws must have judged
    try:
        head = open(args.def_file).read(200000)
    except OSError as error:
        return fail(f"cannot read {args.def_file}: {error}")
    units = UNITS.search(head)
    area = DIE_AREA.search(head)
    if not units or not area:
        return fail(f"no UNITS or DIEAREA in {args.def_file}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    width, height = x1 - x0, y1 - y0
    columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
    pitch_x, pitch_y = width / columns, height / rows
    layout_sha = sha256(args.def_file)
    print(f"drc_windows: die {width:.3f} x {height:.3f} um, {columns} x {rows} windows of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um, layout {layout_sha[:12]}")

    # Windows that must be checked: every one, or those that an ECO changed
    required = {(column, row) for column in range(columns) for row in range(rows)}
    if args.changed_from:
        try:
            boxes, cells, routes = changed_boxes(args.changed_from, args.def_file, scale)
        except OSError as error:
            return fail(f"cannot read {args.changed_from}: {error}")
        if not boxes:
            return fail(f"no cell or route differs from {args.changed_from}")
        required = set()
        for left, bottom, right, upper in boxes:
            for column in range(max(0, math.floor((left - x0) / pitch_x)), min(columns, math.floor((right - x0) / pitch_x) + 1)):
                for row in range(max(0, math.floor((bottom - y0) / pitch_y)), min(rows, math.floor((upper - y0) / pitch_y) + 1)):
                    required.add((column, row))
        print(f"drc_windows: {cells} cells and {routes} nets differ from {args.changed_from}, "
              f"in {len(required)} windows")

    checked = {}
    status = 0
    for draw in args.draws:
        name = os.path.basename(os.path.normpath(draw))

        # Take only a passing drc run on the same layout
        try:
            report = json.load(open(os.path.join(draw, "report.json")))
        except (OSError, ValueError) as error:
            return fail(f"{name}: cannot read report.json: {error}")
        drc = report.get("checks", {}).get("drc")
        if drc is None:
            return fail(f"{name}: the report holds no drc check")
        if drc.get("status") != "pass":
            print(f"drc_windows: FAIL: {name}: drc is {drc.get('status')}, not pass")
            status = 1
        inputs = report.get("inputs", {})
        # An ECO's run also reads its start layout, so match the DEF by its path
        judged = {key: value for key, value in inputs.items() if key.endswith(".def")}
        if judged.get(os.path.normpath(args.def_file)) != layout_sha:
            return fail(f"{name}: judged another layout ({', '.join(v[:12] for v in judged.values()) or 'no DEF'})")
        notes = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
        notes = [note for note in notes if note]
        if len(notes) != 1:
            return fail(f"{name}: no note says how many windows the deck ran on")
        drawn, total = int(notes[0].group(1)), int(notes[0].group(2))
        if total != columns * rows:
            return fail(f"{name}: the die has {total} windows, not {columns} x {rows}")

        # Place each window on the grid position whose box its vias fit best
        files = glob.glob(os.path.join(draw, "drc", "window*.gds"))
        if len(files) != drawn:
            return fail(f"{name}: {len(files)} window files, but the deck ran on {drawn}")
        placed = set()
        for path in sorted(files):
            layout = kdb.Layout()
            layout.read(path)
            top = layout.top_cell()
            box = kdb.Box()
            for layer in args.layer or [21, 25, 35, 45, 55, 65, 75]:
                index = layout.find_layer(layer, 0)
                if index is not None:
                    box += kdb.Region(top.begin_shapes_rec(index)).bbox()
            if box.empty():
                return fail(f"{name}: {os.path.basename(path)} has no via to locate it by")
            left, bottom = box.left * layout.dbu - x0, box.bottom * layout.dbu - y0
            right, upper = box.right * layout.dbu - x0, box.top * layout.dbu - y0
            # Rank the positions by how far the vias reach past each box
            reach = sorted((max(column * pitch_x - left, right - (column + 1) * pitch_x,
                                row * pitch_y - bottom, upper - (row + 1) * pitch_y), column, row)
                           for column in range(columns) for row in range(rows))
            fits = [(column, row) for over, column, row in reach if over <= args.margin_um]
            if not fits or (len(reach) > 1 and reach[1][0] - reach[0][0] < args.gap_um):
                return fail(f"{name}: {os.path.basename(path)} spans ({left:.2f}, {bottom:.2f}) to "
                            f"({right:.2f}, {upper:.2f}) um, and no grid position holds it clearly "
                            f"(reach {reach[0][0]:.2f} and {reach[1][0]:.2f} um)")
            fits = [reach[0][1:]]
            placed.add(fits[0])
        if len(placed) != drawn:
            return fail(f"{name}: {drawn} windows place on only {len(placed)} grid positions")
        new = placed - set(checked)
        for window in placed:
            checked.setdefault(window, name)
        print(f"drc_windows: {name}: drc {drc.get('status')}, {drawn} windows, {len(new)} new, "
              f"{len(checked)} checked so far")

    # Draw the map, north row first: # checked, + required and not checked, . neither
    for row in reversed(range(rows)):
        print("drc_windows: " + "".join("#" if (column, row) in checked else "+" if (column, row) in required else "."
                                        for column in range(columns)))
    missing = required - set(checked)
    if missing:
        print(f"drc_windows: FAIL: {len(missing)} of {len(required)} windows were not checked: "
              + " ".join(f"({column},{row})" for column, row in sorted(missing)))
        return 1
    if status:
        return status
    if args.changed_from:
        print(f"drc_windows: PASS: all {len(required)} changed windows checked by {len(args.draws)} draws")
    else:
        print(f"drc_windows: PASS: all {columns * rows} windows checked by {len(args.draws)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
