#!/usr/bin/env python3
"""Cell counts and areas of a flat gate netlist"""

import argparse
import collections
import gzip
import re
import sys


def read_library(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", body, re.M)
        if match.group(1) in cells:
            continue
        if re.search(r"clock_gating_integrated_cell", body):
            kind = "clock_gate"
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            kind = "flop"
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            kind = "latch"
        elif re.search(r"^\s*memory\s*\(|is_macro_cell|^\s*bus\s*\(", body, re.M):
            kind = "macro"
        else:
            kind = "logic"
        cells[match.group(1)] = (float(area.group(1)) if area else 0.0, kind)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+\\?%s\b.*?^\s*endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        sys.exit(f"cell_report: module {top} not found in {path}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", module.group(0), flags=re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    instances = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def module_of(name, depth):
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--depth", type=int, default=2, help="levels of the module table")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    print(f"cell_report: reading {options.netlist}")
    cells = {}
    for path in options.libs.split():
        read_library(path, cells)
    instances = read_netlist(options.netlist, options.top)
    if not instances:
        sys.exit("cell_report: the netlist has no instances")
    unknown = sorted({kind for kind, _ in instances if kind not in cells})
    if unknown:
        sys.exit("cell_report: cells without a Liberty view: " + " ".join(unknown))

    # Sum the whole netlist
    totals = collections.Counter()
    areas = collections.Counter()
    by_cell = collections.Counter()
    by_module = collections.defaultdict(collections.Counter)
    for kind, name in instances:
        area, role = cells[kind]
        by_cell[kind] += 1
        totals[role] += 1
        areas[role] += area
        if kind.endswith("_ASAP7_75t_SL"):
            totals["slvt"] += 1
        if re.match(r"(BUF|INV|HB)", kind):
            totals["buffer"] += 1
            areas["buffer"] += area
        for path in {module_of(name, depth) for depth in range(1, options.depth + 1)}:
            module = by_module[path]
            module["cells"] += 1
            module[role] += 1
            module["area"] += area
    standard = len(instances) - totals["macro"]
    standard_area = sum(areas.values()) - areas["macro"] - areas["buffer"]

    lines = [
        f"netlist            {options.netlist}",
        f"cells              {len(instances)}",
        f"standard cells     {standard}",
        f"flip-flops         {totals['flop']}",
        f"latches            {totals['latch']}",
        f"clock gates        {totals['clock_gate']}",
        f"macros             {totals['macro']}",
        f"buffers, inverters {totals['buffer']}",
        f"SLVT cells         {totals['slvt']} ({100.0 * totals['slvt'] / max(standard, 1):.1f}% of standard cells)",
        f"standard area um2  {standard_area:.2f}",
        f"macro area um2     {areas['macro']:.2f}",
        "",
        f"{'module':40s} {'cells':>8s} {'flops':>8s} {'area um2':>10s}",
    ]
    for module in sorted(by_module):
        counts = by_module[module]
        lines.append(f"{module:40s} {counts['cells']:8d} {counts['flop']:8d} {counts['area']:10.2f}")
    lines += ["", f"{'cell':40s} {'count':>8s}"]
    for kind, count in by_cell.most_common():
        lines.append(f"{kind:40s} {count:8d}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cell_report: {len(instances)} cells, {totals['flop']} flip-flops, written to {options.out}")


if __name__ == "__main__":
    main()
