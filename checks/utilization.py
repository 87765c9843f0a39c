#!/usr/bin/env python3
# Core utilization at each stage

import argparse
import re
import sys

from layout_views import Layout, ReadError, read_lef_cells


def stage_figures(layout, cells):
    figures = {"cells": 0.0, "sized_cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, master in layout.components.items():
        if master not in cells:
            raise ReadError(f"{name} is a {master}, which no LEF holds")
        width, height, kind = cells[master]
        if kind == "CORE WELLTAP":
            figures["taps"] += width * height
        elif kind.startswith("BLOCK"):
            figures["macros"] += width * height
        elif kind == "CORE":
            figures["cells"] += width * height

            # Count a plain flip-flop at the size of its scan twin, as the floorplan was sized
            twin = re.sub(r"^DFFHQNx(\d+)_", r"SDFHx\1_", master)
            if twin not in cells:
                raise ReadError(f"{name} is a {master}, whose scan twin {twin} no LEF holds")
            figures["sized_cells"] += cells[twin][0] * cells[twin][1]
    x0, y0, x1, y1 = layout.core(cells)
    figures["core"] = (x1 - x0) * (y1 - y0)
    figures["core_box"] = (x0, y0, x1, y1)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target-stage", default="floorplan")
    parser.add_argument("--target-pct", type=float, default=52.0)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    args = parser.parse_args()

    try:
        cells = read_lef_cells(args.lef)
    except ReadError as error:
        print(f"utilization: FAIL: {error}")
        return 1

    failures = []
    target_seen = False
    print(f"utilization: {'stage':<14} {'core um2':>10} {'cells':>9} {'taps':>7} {'macros':>8} {'util':>7}")
    for item in args.stage:
        stage, _, path = item.partition("=")
        try:
            figures = stage_figures(Layout(path), cells)
        except ReadError as error:
            print(f"utilization: FAIL: {stage}: {error}")
            return 1
        used = figures["cells"] + figures["taps"] + figures["macros"]
        share = 100.0 * used / figures["core"]
        print(f"utilization: {stage:<14} {figures['core']:10.1f} {figures['cells']:9.1f} {figures['taps']:7.1f} "
              f"{figures['macros']:8.1f} {share:6.2f}%   {path}")
        if stage != args.target_stage:
            continue

        # Hold the outline to the frozen target with the cell area after the scan swap
        target_seen = True
        sized = 100.0 * (figures["sized_cells"] + figures["taps"] + figures["macros"]) / figures["core"]
        x0, y0, x1, y1 = figures["core_box"]
        print(f"utilization: {stage} core {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um, "
              f"cells after the scan swap {figures['sized_cells']:.1f} um2")
        print(f"utilization: {stage} as sized {sized:.2f}%, target {args.target_pct:.1f}% "
              f"within {args.tolerance_pct:.1f} points")
        if abs(sized - args.target_pct) > args.tolerance_pct:
            failures.append(f"{stage} gives {sized:.2f}% with the scan flip-flops, not {args.target_pct:.1f}% "
                            f"within {args.tolerance_pct:.1f} points")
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
