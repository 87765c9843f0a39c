#!/usr/bin/env python3
# Bump map as supply feed points on the M9 straps

import argparse
import json
import math
import re
import sys

PAD = 16.0
PAD_GAP = 2.0
FEED_OFFSETS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def read_straps(def_path, layer):
    """Return {net: [(x0, y0, x1, y1)]} for the STRIPE shapes of a layer, in um."""
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net and layer in words and "STRIPE" in words:
                index = words.index(layer)
                width = float(words[index + 1]) / units
                points = point.findall(line)
                if len(points) != 2:
                    continue
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
                if x0 == x1:
                    box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
                straps.setdefault(net, []).append(box)
    return straps


def feed_points(bump, straps):
    """Feed points on the bump's net straps that lie under its pad."""
    x, y, net = bump
    half = PAD / 2
    points = []
    for x0, y0, x1, y1 in straps.get(net, []):
        centre = (x0 + x1) / 2
        if x1 < x - half or x0 > x + half:
            continue
        for offset in FEED_OFFSETS:
            feed_y = y + offset
            if y0 <= feed_y <= y1:
                points.append((round(centre, 3), round(feed_y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--svg")
    parser.add_argument("--south-pitch", type=float, default=32.0)
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    straps = read_straps(args.def_file, "M9")
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_map: no M9 straps of {net} in {args.def_file}")

    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    half = PAD / 2

    # Put a VDD and a VSS bump over each macro, one above the other and in
    # turn between the two macros of a pair. With one rail's bump over each
    # macro, the other rail's drop at that macro was 2.2% and 2.6%.
    bumps = []
    macro_row = None
    for lane in range(4):
        pair = {m["half"]: m for m in plan["macros"] if m["lane"] == lane}
        for half_name, nets in (("west", ("VDD", "VSS")), ("east", ("VSS", "VDD"))):
            x0, y0, x1, y1 = pair[half_name]["box"]
            macro_row = (y0 + y1) / 2
            for net, shift in zip(nets, (half + 1.0, -half - 1.0)):
                bumps.append(((x0 + x1) / 2, macro_row + shift, net))

    # Give the register file a pair in the macro row. Keep it a full gap west
    # of lane 0's pads, which the derivative's narrower column brings within
    # touching distance of the column's centre.
    die_x0 = plan["die"][0]
    lane_x = min(x for x, _, _ in bumps)
    register_x = min(max(core_x0 + half, core_x0 + plan["register_file_width"] / 2), lane_x - PAD - PAD_GAP)
    if register_x < die_x0 + half:
        sys.exit(f"bump_map: the register file's pads at x = {register_x:.2f} would reach past the die's west edge")
    bumps.append((register_x, macro_row + half + 2.0, "VSS"))
    bumps.append((register_x, macro_row - half - 2.0, "VDD"))

    # Spread the rest at an even pitch along the south band
    south_y = max(core_y0 + half, (core_y0 + min(m["box"][1] for m in plan["macros"])) / 2)
    count = max(2, round((core_x1 - core_x0) / args.south_pitch))
    pitch = (core_x1 - core_x0) / count
    for index in range(count):
        net = "VSS" if index % 2 == 0 else "VDD"
        bumps.append((core_x0 + (index + 0.5) * pitch, south_y, net))

    # Check that every two pads keep the gap
    for i, (xa, ya, _) in enumerate(bumps):
        for xb, yb, _ in bumps[i + 1:]:
            if abs(xa - xb) < PAD + PAD_GAP and abs(ya - yb) < PAD + PAD_GAP:
                sys.exit(f"bump_map: pads at ({xa:.2f}, {ya:.2f}) and ({xb:.2f}, {yb:.2f}) are less than "
                         f"{PAD_GAP:.1f} um apart")

    sources = {"VDD": [], "VSS": []}
    for bump in bumps:
        points = feed_points(bump, straps)
        if len(points) < 2:
            sys.exit(f"bump_map: the {bump[2]} bump at ({bump[0]:.1f}, {bump[1]:.1f}) covers {len(points)} feed points")
        sources[bump[2]].extend(points)

    with open(args.out, "w") as out:
        out.write("# Generated by flow/bump_map.py from the floorplan; do not edit\n")
        out.write(f"# {len(bumps)} bumps with {PAD:.0f} um pads, fed at points on the M9 straps under each pad\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            items = ", ".join(f'["M9", {x}, {y}]' for x, y in sources[net])
            out.write(f"sources.{net} = [{items}]\n")

    for net in ("VDD", "VSS"):
        pads = sum(1 for bump in bumps if bump[2] == net)
        print(f"bump_map: {net}: {pads} bumps, {len(sources[net])} feed points")

    if args.svg:
        die = plan["die"]
        scale = 4.0
        height = die[3] * scale
        lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{die[2] * scale:.0f}" height="{height:.0f}">',
                 f'<rect x="0" y="0" width="{die[2] * scale:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
        for macro in plan["macros"]:
            x0, y0, x1, y1 = macro["box"]
            lines.append(f'<rect x="{x0 * scale:.1f}" y="{height - y1 * scale:.1f}" width="{(x1 - x0) * scale:.1f}" '
                         f'height="{(y1 - y0) * scale:.1f}" fill="#dddddd" stroke="gray"/>')
        for net, colour in (("VDD", "#c03030"), ("VSS", "#3050c0")):
            for x0, y0, x1, y1 in straps[net]:
                lines.append(f'<rect x="{x0 * scale:.1f}" y="{height - y1 * scale:.1f}" width="{(x1 - x0) * scale:.1f}" '
                             f'height="{(y1 - y0) * scale:.1f}" fill="{colour}" opacity="0.25"/>')
        for x, y, net in bumps:
            colour = "#c03030" if net == "VDD" else "#3050c0"
            lines.append(f'<rect x="{(x - half) * scale:.1f}" y="{height - (y + half) * scale:.1f}" width="{PAD * scale:.1f}" '
                         f'height="{PAD * scale:.1f}" fill="none" stroke="{colour}" stroke-width="2"/>')
        for net, points in sources.items():
            for x, y in points:
                lines.append(f'<circle cx="{x * scale:.1f}" cy="{height - y * scale:.1f}" r="3" fill="black"/>')
        lines.append("</svg>")
        with open(args.svg, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
