#!/usr/bin/env python3
# Outline, macros and pins of a final layout

import argparse
import hashlib
import re
import sys

EDGES = ("north", "east", "south", "west")


def pin_edges(pin_blocks, die, def_file):
    # Sort every signal pin onto the die edge that its shape touches
    die_box = [int(value) for value in re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", die).groups()]
    edges = {edge: [] for edge in EDGES}
    for block in pin_blocks:
        name = block[0].split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", " ".join(block)):
            continue
        boxes = [tuple(int(value) for value in match) for line in block
                 for match in re.findall(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)]
        placed = [re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line) for line in block]
        placed = [match for match in placed if match]
        if len(boxes) != 1 or len(placed) != 1:
            sys.exit(f"frozen_extract: {def_file}: pin {name} has {len(boxes)} shapes and {len(placed)} placements, not one of each")
        if placed[0].group(4) != "N":
            sys.exit(f"frozen_extract: {def_file}: pin {name} is placed in orientation {placed[0].group(4)}; only N is read")
        x, y = int(placed[0].group(2)), int(placed[0].group(3))
        left, bottom, right, top = boxes[0][0] + x, boxes[0][1] + y, boxes[0][2] + x, boxes[0][3] + y
        touched = [edge for edge, hit in zip(EDGES, (top == die_box[3], right == die_box[2],
                                                     bottom == die_box[1], left == die_box[0])) if hit]
        if len(touched) != 1:
            sys.exit(f"frozen_extract: {def_file}: pin {name} touches {len(touched)} die edges, not one")
        along = (left + right) if touched[0] in ("north", "south") else (bottom + top)
        edges[touched[0]].append((along / 2, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="Write the die, macros, pins and, for an outline, rows of a DEF as a DEF of their own")
    parser.add_argument("--macro", default="fakeram7_256x34", help="master of the fixed macros to keep")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--release", required=True, help="release name for the header")
    parser.add_argument("--keep", choices=("outline", "pins"), default="outline",
                        help="outline: die, rows, macros and pins; pins: die, macros and pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"frozen_extract: cannot read {args.def_file}: {error.strerror}")
    digest = hashlib.sha256(text.encode()).hexdigest()
    lines = text.splitlines()

    # Keep the header, the die, the rows, the macros and the pins
    # The pins extract drops the rows but keeps the macros, because the
    # sign-off refuses a start whose netlist holds no cell.
    kept = []
    macros = []
    pin_blocks = []
    die = None
    in_pins = False
    in_components = False
    counts = {"DIEAREA": 0, "ROW": 0, "PINS": 0}
    for line in lines:
        word = line.split(" ", 1)[0]
        if in_components:
            fields = line.split()
            if line.startswith("END COMPONENTS"):
                in_components = False
                kept.append(f"COMPONENTS {len(macros)} ;")
                kept.extend(macros)
                kept.append(line)
            elif len(fields) > 2 and fields[0] == "-" and fields[2] == args.macro:
                macros.append(line)
            continue
        if word == "COMPONENTS":
            in_components = True
            continue
        if in_pins:
            kept.append(line)
            if line.lstrip().startswith("- "):
                pin_blocks.append([])
            if line.startswith("END PINS"):
                in_pins = False
            elif pin_blocks:
                pin_blocks[-1].append(line)
            continue
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
            kept.append(line)
        elif word == "DIEAREA":
            kept.append(line)
            die = line
            counts[word] += 1
        elif word == "ROW":
            counts[word] += 1
            if args.keep == "outline":
                kept.append(line)
        elif word == "PINS":
            kept.append(line)
            counts["PINS"] = int(re.match(r"PINS (\d+) ;", line).group(1))
            in_pins = True

    # Refuse a DEF without its outline or pins
    pin_lines = len(pin_blocks)
    rows_missing = args.keep == "outline" and counts["ROW"] == 0
    if counts["DIEAREA"] != 1 or rows_missing or not macros or pin_lines != counts["PINS"] or not pin_lines:
        sys.exit(f"frozen_extract: {args.def_file} has {counts['DIEAREA']} DIEAREA, {counts['ROW']} rows, "
                 f"{len(macros)} macros, {pin_lines} of {counts['PINS']} pins")

    if args.keep == "outline":
        header = [
            f"# Outline, macros and pins of release {args.release}'s final layout, generated by flow/frozen_extract.py",
            f"# from a DEF with SHA-256 {digest}; do not edit",
        ]
    else:
        edges = pin_edges(pin_blocks, die, args.def_file)
        header = [
            f"# Die, macros and pins of release {args.release}'s final layout, generated by flow/frozen_extract.py --keep pins",
            f"# from a DEF with SHA-256 {digest}; do not edit",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + kept + ["END DESIGN", ""]))

    if args.keep == "outline":
        print(f"frozen_extract: {counts['ROW']} rows, {len(macros)} macros and {counts['PINS']} pins of {args.def_file} (SHA-256 {digest[:12]}) in {args.out}")
        return

    # Report each edge's signal pins, west to east and south to north
    for edge in EDGES:
        names = edges[edge]
        ends = f", {names[0]} to {names[-1]}" if names else ""
        print(f"frozen_extract: {edge} edge, {len(names)} signal pins{ends}")
    print(f"frozen_extract: die, {len(macros)} macros and {counts['PINS']} pins of {args.def_file} (SHA-256 {digest[:12]}) in {args.out}")


if __name__ == "__main__":
    main()
