#!/usr/bin/env python3
# Pin positions of a layout

import argparse
import hashlib
import os
import re
import sys
import textwrap
from fractions import Fraction

from defread import TOKEN, unescape

# Edges in the order of the document, each with the coordinate that runs along it
EDGES = (("north", "x"), ("south", "x"), ("west", "y"), ("east", "y"))
DIRECTIONS = {"north": "from west to east", "south": "from west to east",
              "west": "from south to north", "east": "from south to north"}

# Pin shape corners under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_table: FAIL: {message}")


def read_layout(path):
    """Return the die, the signal pins and the supply pin names of one DEF."""
    units = None
    die = None
    declared = None
    ended = False
    lines = []
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            section = False
            for raw in handle:
                digest.update(raw)
                line = raw.decode()
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[:2] != ["END", "PINS"]:
                        lines.append(line)
                        continue
                    ended = True
                    for chunk in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(chunk)
                    break
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(n) for n in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        fail(f"{path}: the die is a polygon of {len(points) // 2} points, "
                             "and only a rectangle is read")
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "PINS":
                    declared = int(words[1])
                    section = True
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if units is None or die is None or declared is None:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    if not ended:
        fail(f"{path} ends inside its PINS section")

    # Split the section into its statements and each statement at its '+'
    statements = []
    for token in TOKEN.findall("".join(lines)):
        if token == "-" and (not statements or statements[-1][-1:] == [";"]):
            statements.append([])
        elif statements:
            statements[-1].append(token)
    if len(statements) != declared:
        fail(f"{path} declares {declared} pins and holds {len(statements)}")
    pins = {}
    supplies = []
    for tokens in statements:
        name = unescape(tokens[0])
        parts = []
        for token in tokens[1:]:
            if token == "+":
                parts.append([])
            elif token != ";" and parts:
                parts[-1].append(token)
        parts = [part for part in parts if part]
        keywords = [part[0] for part in parts]
        use = next((part[1] for part in parts if part[0] == "USE" and len(part) > 1), "SIGNAL")
        if "SPECIAL" in keywords or use in ("POWER", "GROUND"):
            supplies.append(name)
            continue

        # Read the one rectangle and the one placement of a signal pin
        shapes = [part for part in parts if part[0] in ("LAYER", "POLYGON", "VIA")]
        placements = [part for part in parts if part[0] in ("PLACED", "FIXED", "COVER")]
        if not placements:
            fail(f"{path}: pin {name} is unplaced")
        ports = max(keywords.count("PORT"), 1)
        if ports > 1 or len(shapes) != 1 or shapes[0][0] != "LAYER":
            fail(f"{path}: pin {name} has {len(shapes)} shapes in {ports} ports, and one rectangle is read")
        if len(placements) > 1:
            fail(f"{path}: pin {name} has {len(placements)} placements")
        numbers = [int(token) for token in shapes[0] if re.fullmatch(r"-?\d+", token)]
        corners = numbers[-4:]
        placement = placements[0]
        orient = placement[-1]
        if orient not in ORIENTATIONS:
            fail(f"{path}: pin {name} has the orientation {orient}")
        x, y = int(placement[2]), int(placement[3])
        turned = [ORIENTATIONS[orient](*corners[0:2]), ORIENTATIONS[orient](*corners[2:4])]
        left = x + min(point[0] for point in turned)
        right = x + max(point[0] for point in turned)
        bottom = y + min(point[1] for point in turned)
        top = y + max(point[1] for point in turned)

        # Sort the pin onto the die edge that its shape touches
        touched = [edge for edge, hit in (("north", top == die[3]), ("south", bottom == die[1]),
                                          ("west", left == die[0]), ("east", right == die[2])) if hit]
        if not touched:
            centre = ((left + right) / (2 * units), (bottom + top) / (2 * units))
            fail(f"{path}: pin {name} at ({centre[0]:.4f}, {centre[1]:.4f}) um touches no die edge")
        if len(touched) > 1:
            fail(f"{path}: pin {name} touches the {' and '.join(touched)} edges")
        pins[name] = {
            "layer": shapes[0][1], "edge": touched[0],
            "x": Fraction(left + right - 2 * die[0], 2 * units),
            "y": Fraction(bottom + top - 2 * die[1], 2 * units),
        }
    if not pins:
        fail(f"{path} has no signal pins")
    size = (Fraction(die[2] - die[0], units), Fraction(die[3] - die[1], units))
    return {"path": path, "sha": digest.hexdigest(), "size": size, "pins": pins, "supplies": supplies}


def edge_order(layout):
    """Return each edge's pins in order along it, refusing two at one position."""
    order = {}
    for edge, axis in EDGES:
        placed = sorted((pin[axis], name) for name, pin in layout["pins"].items() if pin["edge"] == edge)
        for (first, name), (second, other) in zip(placed, placed[1:]):
            if first == second:
                fail(f"{layout['path']}: pins {name} and {other} share the position {float(first)} um "
                     f"on the {edge} edge")
        order[edge] = [name for _, name in placed]
    return order


def compare(layout, order, reference, reference_order):
    """Return the differences of ports, edges and order against the reference."""
    problems = []
    names, reference_names = set(layout["pins"]), set(reference["pins"])
    for name in sorted(reference_names - names):
        problems.append(f"port {name} is in {reference['path']} but not in {layout['path']}")
    for name in sorted(names - reference_names):
        problems.append(f"port {name} is in {layout['path']} but not in {reference['path']}")
    for name in sorted(names & reference_names):
        edge, reference_edge = layout["pins"][name]["edge"], reference["pins"][name]["edge"]
        if edge != reference_edge:
            problems.append(f"{name} is on the {edge} edge here and on the {reference_edge} edge "
                            "in the reference")
    if problems:
        return problems

    # Compare order only once every pin is on its reference edge
    for edge, _ in EDGES:
        for index, (name, reference_name) in enumerate(zip(order[edge], reference_order[edge]), 1):
            if name != reference_name:
                where = reference_order[edge].index(name) + 1
                problems.append(f"{name} is pin {index} of the {edge} edge here and pin {where} "
                                "in the reference")
    return problems


def decimals(values):
    """Return the fewest decimals, at least three, that write every value exactly."""
    places = 3
    for value in values:
        while (value * 10 ** places).denominator != 1:
            places += 1
            if places > 9:
                fail(f"the coordinate {value} um has no exact decimal form")
    return places


def listed(words):
    words = list(words)
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


def layers(layout, names):
    return sorted({layout["pins"][name]["layer"] for name in names})


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Write the position of every signal pin of a DEF as reStructuredText tables")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--reference", help="DEF whose ports and pin edges and order the layout must keep")
    parser.add_argument("--release", help="release of the layout, for the text")
    parser.add_argument("--reference-release", help="release of the reference, for the text")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_layout(args.def_file)
    order = edge_order(layout)
    width, height = layout["size"]
    print(f"pin_table: {len(layout['pins'])} signal pins in {args.def_file} (SHA-256 {layout['sha'][:12]}), "
          f"die {float(width):.3f} x {float(height):.3f} um")

    # Check ports, edges and order against the reference
    reference = None
    if args.reference:
        reference = read_layout(args.reference)
        print(f"pin_table: {len(reference['pins'])} signal pins in the reference {args.reference} "
              f"(SHA-256 {reference['sha'][:12]})")
        problems = compare(layout, order, reference, edge_order(reference))
        for problem in problems:
            print(f"pin_table: {problem}", file=sys.stderr)
        if problems:
            plural = "s" if len(problems) > 1 else ""
            fail(f"{len(problems)} difference{plural} of ports, edge or order between {args.def_file} "
                 f"and {args.reference}")
    for edge, _ in EDGES:
        names = order[edge]
        ends = f", {names[0]} to {names[-1]}" if names else ""
        kept = ", edge and order as in the reference" if reference else ""
        print(f"pin_table: {edge} edge, {len(names)} pins{ends}{kept}")

    # Find the decimals that write every coordinate exactly
    layouts = [layout] + ([reference] if reference else [])
    places = decimals([pin[axis] for each in layouts for pin in each["pins"].values() for axis in ("x", "y")]
                      + [side for each in layouts for side in each["size"]])

    def um(value):
        scaled = int(abs(value) * 10 ** places)
        sign = "-" if value < 0 else ""
        return f"{sign}{scaled // 10 ** places}.{scaled % 10 ** places:0{places}d}"

    def paragraph(*sentences):
        joined = " ".join(sentence for sentence in sentences if sentence)
        return textwrap.fill(joined, width=79).splitlines() + [""]

    # Write the header, the title and the text
    own = f"release {args.release}" if args.release else "the layout"
    other = f"release {args.reference_release}" if args.reference_release else "the reference layout"
    sources = f"the layout DEF with SHA-256 {layout['sha']}"
    if reference:
        sources += f"\n   and the reference DEF with SHA-256 {reference['sha']}"
    text = [f".. Generated by flow/pin_table.py from {sources}.", "   Do not edit by hand.", ""]
    title = f"Pin positions of {own}" if args.release else "Pin positions"
    text += [title, "=" * len(title), ""]
    supplies = ""
    if layout["supplies"]:
        supplies = f"The supply pins ({listed(sorted(layout['supplies']))}) are not listed."
    text += paragraph(f"{own[0].upper()}{own[1:]} has {len(layout['pins'])} signal pins on "
                      f"{listed(layers(layout, layout['pins']))}.",
                      "Positions are pin centres in um from the lower-left corner of the die, which is "
                      f"{um(width)} x {um(height)} um in {own}.", supplies)
    if reference:
        moved = sorted(name for name, pin in layout["pins"].items()
                       if pin["layer"] != reference["pins"][name]["layer"])
        layer_note = (f"Every pin is also on the same layer as in {other}." if not moved
                      else f"These pins are on another layer than in {other}: {listed(moved)}.")
        text += paragraph(f"The generator checked that the ports are those of {other} and that every pin is "
                          f"on the same edge and in the same order along it as in {other}.", layer_note,
                          f"The {other} columns give each pin's position in the die of {other}, which is "
                          f"{um(reference['size'][0])} x {um(reference['size'][1])} um.")
    if not order["east"]:
        text += paragraph("No signal pin is on the east edge.")

    # List every bit on its own row, because the routing track grid makes the
    # pitch uneven within a bus and a run of equal pitch rarely spans a bus
    label = f"Release {args.reference_release}" if args.reference_release else "Reference"
    for edge, _ in EDGES:
        names = order[edge]
        if not names:
            continue
        heading = f"{edge.capitalize()} edge"
        text += [heading, "-" * len(heading), ""]
        text += paragraph(f"The {edge} edge holds {len(names)} pins on {listed(layers(layout, names))}, "
                          f"listed {DIRECTIONS[edge]}.")
        header = ["Pin", "Layer", "x (um)", "y (um)"]
        if reference:
            header += [f"{label} x (um)", f"{label} y (um)"]
        rows = []
        for name in names:
            pin = layout["pins"][name]
            row = [f"``{name}``", pin["layer"], um(pin["x"]), um(pin["y"])]
            if reference:
                row += [um(reference["pins"][name]["x"]), um(reference["pins"][name]["y"])]
            rows.append(row)
        text += simple_table(header, rows) + [""]

    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"pin_table: {args.out} written")


if __name__ == "__main__":
    main()
