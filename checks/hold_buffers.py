#!/usr/bin/env python3
# Hold-buffer share of the standard-cell area

import argparse
import re
import sys

from layout_views import Layout, ReadError, read_lef_cells

INSERTED = re.compile(r"Inserted (\d+) hold buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--log", action="append", default=[], help="a repair log that reports its insertions")
    parser.add_argument("--limit-pct", type=float, default=8.0)
    args = parser.parse_args()

    try:
        cells = read_lef_cells(args.lef)
        layout = Layout(args.def_file)
    except ReadError as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1
    print(f"hold_buffers: read {args.def_file}, {len(layout.components)} components")

    # Sum the area of the logic cells, leaving out taps, fill and decaps
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in layout.components.items():
        if master not in cells:
            print(f"hold_buffers: FAIL: {name} is a {master}, which no LEF holds")
            return 1
        width, height, kind = cells[master]
        if kind != "CORE":
            continue
        cell_area += width * height
        if name.startswith(args.prefix):
            hold_area += width * height
            hold_count += 1
    if cell_area == 0.0:
        print("hold_buffers: FAIL: no standard cells found")
        return 1

    # Compare with what the repair steps say they inserted
    logged = 0
    for log in args.log:
        try:
            text = open(log).read()
        except OSError as error:
            print(f"hold_buffers: FAIL: cannot read the repair log {log}: {error}")
            return 1
        counts = [int(n) for n in INSERTED.findall(text)]
        print(f"hold_buffers: {log} reports {sum(counts)} hold buffers inserted in {len(counts)} repair steps")
        logged += sum(counts)
    if not args.log:
        print("hold_buffers: no repair log given, so the count is not compared with one")

    share = 100.0 * hold_area / cell_area
    print(f"hold_buffers: hold buffers are the cells named {args.prefix}*, as the hold repair names them")
    print(f"hold_buffers: {hold_count} hold buffers, {hold_area:.2f} um2 of {cell_area:.2f} um2 standard-cell area "
          f"(taps, fill and decaps left out)")
    print(f"hold_buffers: share {share:.2f}%, limit {args.limit_pct:.1f}%")
    failures = []
    if hold_count == 0 and logged > 0:
        failures.append(f"no cell is named {args.prefix}*, though the repair logs report {logged} inserted")
    if share > args.limit_pct:
        failures.append(f"hold buffers take {share:.2f}% of the standard-cell area, over {args.limit_pct:.1f}%")
    for failure in failures:
        print(f"hold_buffers: FAIL: {failure}")
    if failures:
        return 1
    print("hold_buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
