#!/usr/bin/env python3
# Core utilization at each stage

import argparse
import json
import os
import re
import sys

from layout_views import Layout, ReadError, read_lef_cells

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from spare_plan import PlanError, island_cells, islands, is_spare, read_plan  # noqa: E402

CELL_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def planned_spare_area(path, cells):
    """Area of every spare island that the plan asks for, in um2."""
    plan_cells, regions = read_plan(path)
    island = 0.0
    for _, master, _ in island_cells(plan_cells):
        if master not in cells:
            raise ReadError(f"spare cell {master} is in no LEF")
        island += cells[master][0] * cells[master][1]
    return island * len(islands(regions))


def stage_figures(layout, cells):
    figures = {"cells": 0.0, "sized_cells": 0.0, "spares": 0.0, "taps": 0.0, "macros": 0.0}
    for name, master in layout.components.items():
        if master not in cells:
            raise ReadError(f"{name} is a {master}, which no LEF holds")
        width, height, kind = cells[master]
        if kind == "CORE WELLTAP":
            figures["taps"] += width * height
        elif kind.startswith("BLOCK"):
            figures["macros"] += width * height
        elif kind in CELL_CLASSES:
            figures["cells"] += width * height
            if is_spare(name):
                figures["spares"] += width * height

            # Count a plain flip-flop at the size of its scan twin, as the floorplan was sized
            twin = re.sub(r"^DFFHQNx(\d+)_", r"SDFHx\1_", master)
            if twin not in cells:
                raise ReadError(f"{name} is a {master}, whose scan twin {twin} no LEF holds")
            figures["sized_cells"] += cells[twin][0] * cells[twin][1]
    x0, y0, x1, y1 = layout.core(cells)
    figures["core"] = (x1 - x0) * (y1 - y0)
    figures["core_box"] = (x0, y0, x1, y1)
    return figures


def kept_outline(size_path):
    """The frozen outline that the floorplan kept, or an empty string."""
    try:
        with open(size_path) as handle:
            size = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReadError(f"cannot read {size_path}: {error}")
    if "outline" not in size:
        raise ReadError(f"{size_path} does not say whether the outline was kept")
    return size["outline"] or ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target-stage", default="floorplan")
    parser.add_argument("--target-pct", type=float, required=True, help="utilization that sized the floorplan")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--ceiling", type=float, required=True,
                        help="highest utilization as sized in a kept outline, the placement ceiling, as a fraction")
    parser.add_argument("--size", help="the floorplan's size record, by default the one beside its DEF")
    parser.add_argument("--spares", required=True, help="spare-cell plan, whose islands the outline was sized for")
    args = parser.parse_args()

    try:
        cells = read_lef_cells(args.lef)
        planned_spares = planned_spare_area(args.spares, cells)
    except (ReadError, PlanError) as error:
        print(f"utilization: FAIL: {error}")
        return 1

    failures = []
    target_seen = False
    print(f"utilization: {'stage':<14} {'core um2':>10} {'cells':>9} {'spares':>7} {'taps':>7} {'macros':>8} {'util':>7}")
    for item in args.stage:
        stage, _, path = item.partition("=")
        try:
            figures = stage_figures(Layout(path), cells)
        except ReadError as error:
            print(f"utilization: FAIL: {stage}: {error}")
            return 1
        used = figures["cells"] + figures["taps"] + figures["macros"]
        share = 100.0 * used / figures["core"]
        print(f"utilization: {stage:<14} {figures['core']:10.1f} {figures['cells']:9.1f} {figures['spares']:7.1f} "
              f"{figures['taps']:7.1f} {figures['macros']:8.1f} {share:6.2f}%   {path}")
        if figures["spares"] and abs(figures["spares"] - planned_spares) > 0.01:
            failures.append(f"{stage} holds {figures['spares']:.3f} um2 of spare cells, the plan {planned_spares:.3f} um2")
        if stage != args.target_stage:
            continue

        # Hold the outline to its target with the cell area after the scan swap and the
        # planned spares, which a stage before the spare stage does not hold yet
        target_seen = True
        try:
            outline = kept_outline(args.size or os.path.join(os.path.dirname(path), "floorplan_size.json"))
        except ReadError as error:
            print(f"utilization: FAIL: {stage}: {error}")
            return 1
        missing_spares = 0.0 if figures["spares"] else planned_spares
        sized = 100.0 * (figures["sized_cells"] + missing_spares + figures["taps"] + figures["macros"]) / figures["core"]
        x0, y0, x1, y1 = figures["core_box"]
        print(f"utilization: {stage} core {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um, "
              f"cells after the scan swap {figures['sized_cells'] - figures['spares']:.1f} um2, "
              f"spares {figures['spares'] + missing_spares:.1f} um2 ({'placed' if figures['spares'] else 'planned'})")
        # A kept outline was sized for an earlier netlist, so a grown netlist may fill it up to the ceiling
        if outline:
            print(f"utilization: {stage} as sized {sized:.2f}% in the outline kept from {outline}, "
                  f"from {args.target_pct - args.tolerance_pct:.1f}% to the ceiling of {100 * args.ceiling:.1f}%")
            if sized < args.target_pct - args.tolerance_pct or sized > 100 * args.ceiling:
                failures.append(f"{stage} gives {sized:.2f}% with the scan flip-flops and spare cells in the kept "
                                f"outline, not from {args.target_pct - args.tolerance_pct:.1f}% to "
                                f"{100 * args.ceiling:.1f}%")
        else:
            print(f"utilization: {stage} as sized {sized:.2f}%, target {args.target_pct:.1f}% "
                  f"within {args.tolerance_pct:.1f} points")
            if abs(sized - args.target_pct) > args.tolerance_pct:
                failures.append(f"{stage} gives {sized:.2f}% with the scan flip-flops and spare cells, not "
                                f"{args.target_pct:.1f}% within {args.tolerance_pct:.1f} points")
    if not target_seen:
        failures.append(f"no {args.target_stage} stage given, which holds the target")
    for failure in failures:
        print(f"utilization: FAIL: {failure}")
    if failures:
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
