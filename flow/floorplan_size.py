#!/usr/bin/env python3
# Core outline from the netlist's area, or a frozen one

import argparse
import json
import math
import re
import sys

from lefsize import netlist_instances, read_cells

FLIP_FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")


def scan_twin(cell):
    match = FLIP_FLOP.match(cell)
    if not match:
        return None
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def snap(value, step):
    return round(value / step) * step


def tap_area(width, height, args, tap):
    # Taps stand every tap distance along a row, plus an end cap at each end
    rows = round(height / args.row)
    per_row = math.ceil(width / args.tap_distance) + 2
    return rows * per_row * tap["width"] * tap["height"]


def spare_area(path, cells):
    """Area of the spare-cell islands that the spare stage inserts."""
    island = 0.0
    islands = {}
    with open(path) as plan:
        for line in plan:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) == 4:
                if words[1] not in cells:
                    sys.exit(f"floorplan_size: spare cell {words[1]} is in no LEF file")
                size = cells[words[1]]
                island += size["width"] * size["height"] * int(words[2])
            elif words[0] == "islands" and len(words) == 3:
                islands[words[1]] = int(words[2])
            else:
                sys.exit(f"floorplan_size: unparsed line in {path}: {line.strip()}")
    lanes = 4
    count = (islands.get("register_file", 0) + islands.get("shared", 0)
             + lanes * (islands.get("lane_north", 0) + islands.get("lane_south", 0)))
    if not count or not island:
        sys.exit(f"floorplan_size: {path} plans no spare island")
    return count, island


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--row", type=float, default=0.27)
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--spares", help="spare-cell plan whose islands the flow inserts")
    parser.add_argument("--outline", help="DEF of a frozen outline whose rows and sites the core keeps")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lef)
    counts = netlist_instances(args.netlist, cells)
    if not counts:
        sys.exit(f"floorplan_size: no library cells found in {args.netlist}")

    # Sum the netlist's cells
    standard_area = 0.0
    macro_area = 0.0
    flip_flops = 0
    growth = 0.0
    for cell, count in counts.items():
        size = cells[cell]
        area = size["width"] * size["height"] * count
        if size["class"].startswith("BLOCK"):
            macro_area += area
            continue
        standard_area += area
        twin = scan_twin(cell)
        if twin:
            if twin not in cells:
                sys.exit(f"floorplan_size: no scan twin {twin} for {cell} in the LEF files")
            twin_size = cells[twin]
            flip_flops += count
            growth += (twin_size["width"] * twin_size["height"] - size["width"] * size["height"]) * count

    # Add the spare-cell islands, which the flow inserts after the scan swap
    spares = 0.0
    islands = 0
    if args.spares:
        islands, island_area = spare_area(args.spares, cells)
        spares = islands * island_area

    # Iterate on the taps, which depend on the outline
    tap = cells[args.tap_cell]
    taps = 0.0
    for _ in range(20):
        area = (standard_area + growth + spares + taps + macro_area) / args.utilization
        side = math.sqrt(area / args.aspect)
        width = snap(side * args.aspect, args.site)
        height = snap(side, args.row)
        new_taps = tap_area(width, height, args, tap)
        if abs(new_taps - taps) < 1e-6:
            break
        taps = new_taps

    # Keep a frozen outline's rows and sites, and report the utilization that it gives
    if args.outline:
        rows = {}
        with open(args.outline) as handle:
            for line in handle:
                match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
                if match:
                    x, y, count, step = (int(value) for value in match.groups())
                    rows.setdefault(y, []).append((x, x + count * step))
        if not rows:
            sys.exit(f"floorplan_size: no rows in {args.outline}")
        spans = [span for row in rows.values() for span in row]
        left = min(x0 for x0, _ in spans) / 1000.0
        right = max(x1 for _, x1 in spans) / 1000.0
        width = right - left
        height = len(rows) * args.row
        taps = tap_area(width, height, args, tap)
        area = width * height
        print(f"floorplan_size: outline of {args.outline} kept, {len(rows)} rows of {width:.3f} um, "
              f"{100.0 * (standard_area + growth + spares + taps + macro_area) / area:.2f}% utilization as sized")

    result = {
        "netlist": args.netlist,
        "standard_cell_area_um2": round(standard_area, 3),
        "scan_flip_flops": flip_flops,
        "scan_swap_growth_um2": round(growth, 3),
        "spare_islands": islands,
        "spare_area_um2": round(spares, 3),
        "tap_area_estimate_um2": round(taps, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization_target": args.utilization,
        "outline": args.outline,
        "core_area_target_um2": round(area, 3),
        "core_width_um": round(width, 4),
        "core_height_um": round(height, 4),
        "core_rows": round(height / args.row),
        "core_sites": round(width / args.site),
    }
    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/floorplan_size.py from the synthesized netlist\n")
        for key in ("core_width_um", "core_height_um", "core_rows", "core_sites",
                    "standard_cell_area_um2", "scan_swap_growth_um2", "spare_area_um2", "macro_area_um2",
                    "utilization_target"):
            out.write(f"set floorplan_{key} {result[key]}\n")

    print(f"floorplan_size: cells {standard_area:.1f} um2, scan growth {growth:.1f} um2 "
          f"({flip_flops} flip-flops), spares {spares:.1f} um2 ({islands} islands), taps {taps:.1f} um2, macros {macro_area:.1f} um2")
    print(f"floorplan_size: core {width:.3f} x {height:.3f} um "
          f"({result['core_sites']} sites, {result['core_rows']} rows)")


if __name__ == "__main__":
    main()
