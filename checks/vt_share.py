#!/usr/bin/env python3
# SLVT share of the instances

import argparse
import sys

from layout_views import Layout, ReadError, read_lef_cells

FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, default=32.0)
    args = parser.parse_args()

    try:
        cells = read_lef_cells(args.lef)
        layout = Layout(args.def_file)
    except ReadError as error:
        print(f"vt_share: FAIL: {error}")
        return 1
    print(f"vt_share: read {args.def_file}, {len(layout.components)} components")

    # Count logic cells by threshold voltage; taps, fill, decaps and macros are not logic
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    left_out = 0
    for name, master in layout.components.items():
        if master not in cells:
            print(f"vt_share: FAIL: {name} is a {master}, which no LEF holds")
            return 1
        if cells[master][2] != "CORE":
            left_out += 1
            continue
        suffix = "_" + master.rsplit("_", 1)[-1]
        if suffix not in FLAVOURS:
            print(f"vt_share: FAIL: {name} is a {master}, whose threshold voltage is not known")
            return 1
        counts[FLAVOURS[suffix]] += 1
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL: no logic cells found")
        return 1

    share = 100.0 * counts["SLVT"] / total
    print(f"vt_share: {total} logic instances ({left_out} taps, fill, decaps and macros left out)")
    print("vt_share: " + ", ".join(f"{flavour} {count}" for flavour, count in counts.items()))
    print(f"vt_share: SLVT share {share:.2f}%, limit {args.limit_pct:.1f}%")
    if share > args.limit_pct:
        print(f"vt_share: FAIL: SLVT cells are {share:.2f}% of the instances, over {args.limit_pct:.1f}%")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
