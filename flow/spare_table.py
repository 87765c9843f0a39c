#!/usr/bin/env python3
# Spare-cell island table

import argparse
import hashlib
import re
import sys

from defread import Design
from lefsize import read_cells
from spare_plan import PlanError, island_cells, island_of, islands, is_spare, read_plan

TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV|CLKBUF)")
CLOCKED_ROLES = ("flop", "clock_gate")


class TableError(Exception):
    pass


def connections(design, cells):
    """Each pin's net and each net's driver; pins of instances that the DEF does not hold are left out."""
    pin_net, driver, loads = {}, {}, {}
    for net, record in design.nets.items():
        for inst, pin in record["connections"]:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
                continue
            component = design.components.get(inst)
            if component is None:
                continue
            pin_net[(inst, pin)] = net
            if cells[component["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return pin_net, driver, loads


def clock_trace(design, cells, pin_net, driver, inst):
    """The net on a cell's CLK, its driver, and the port that it comes from through buffers and inverters."""
    net = pin_net.get((inst, "CLK"))
    if net is None:
        raise TableError(f"{inst} has CLK open")
    first = driver.get(net)
    inversions = 0
    current = net
    for _ in range(256):
        source = driver.get(current)
        if source is None:
            raise TableError(f"{inst}/CLK is on net {net}, which reaches the undriven net {current}")
        if source[0] == "PIN":
            return net, first, source[1], inversions
        master = design.components[source[0]]["master"]
        inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "INPUT"]
        if not TREE_CELL.match(master) or len(inputs) != 1:
            raise TableError(f"{inst}/CLK is on net {net}, which reaches {source[0]}/{source[1]} ({master}) "
                             "before any clock port")
        inversions += 1 if master.startswith(("INV", "CKINV")) else 0
        current = pin_net.get((source[0], inputs[0]))
        if current is None:
            raise TableError(f"{inst}/CLK is on net {net}, which reaches {source[0]} with its input open")
    raise TableError(f"{inst}/CLK: the clock net runs through more than 256 cells")


def tie_faults(design, cells, pin_net, driver, loads, island, members):
    """Inputs but CLK off the island's tie cells, and outputs that drive anything but the island's inputs."""
    faults = []
    for name, master, role in members:
        for pin, direction in cells[master]["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT" and pin != "CLK":
                source = driver.get(net)
                if source is None or island_of(source[0]) != island \
                        or not design.components[source[0]]["master"].startswith("TIELO"):
                    faults.append(f"{name}/{pin} is not tied low by a tie cell of {island}")
            elif direction == "OUTPUT" and net is not None:
                strangers = [f"{inst}/{load}" for inst, load in loads.get(net, [])
                             if role != "tie" or island_of(inst) != island]
                if strangers:
                    faults.append(f"{name}/{pin} drives {', '.join(strangers[:3])}")
    return faults


def driver_text(design, source):
    if source[0] == "PIN":
        return f"port {source[1]}"
    return f"{source[0]} ({design.components[source[0]]['master']})"


def island_rows(design, cells, plan_path):
    plan_cells, regions = read_plan(plan_path)
    layout = island_cells(plan_cells)
    planned = islands(regions)
    names = {island for island, _ in planned}
    strays = sorted(name for name in design.components if is_spare(name) and island_of(name) not in names)
    if strays:
        raise TableError(f"{len(strays)} spare cells belong to no planned island, first {strays[:3]}")
    pin_net, driver, loads = connections(design, cells)

    rows, failures = [], []
    for island, domain in planned:
        members = [(f"{island}_{suffix}", master, role) for suffix, master, role in layout]
        present = [name for name, _, _ in members if name in design.components]
        if not present:
            failures.append(f"{island} is missing: none of its {len(members)} cells is in the DEF")
            continue
        missing = [name for name, _, _ in members if name not in design.components]
        wrong = [f"{name} is {design.components[name]['master']}" for name, master, _ in members
                 if name in design.components and design.components[name]["master"] != master]
        if missing or wrong:
            failures.append(f"{island} is incomplete: lacks {', '.join(missing[:4]) or 'nothing'}"
                            f"{'; ' + ', '.join(wrong[:4]) if wrong else ''}")
            continue

        faults = tie_faults(design, cells, pin_net, driver, loads, island, members)
        if faults:
            failures.append(f"{island} is not left spare: {'; '.join(faults[:3])}")
            continue

        # Find the clock of its flip-flops and clock gate
        nets = {}
        try:
            for name, _, role in members:
                if role not in CLOCKED_ROLES:
                    continue
                net, first, port, inversions = clock_trace(design, cells, pin_net, driver, name)
                if port != domain or inversions % 2:
                    raise TableError(f"{name} takes {port}{' inverted' if inversions % 2 else ''}, not {domain}, "
                                     "which its island's name gives")
                nets[net] = first
        except TableError as error:
            failures.append(f"{island}: {error}")
            continue

        statuses = sorted({str(design.components[name]["status"]) for name, _, _ in members})
        if statuses != ["FIXED"]:
            failures.append(f"{island} holds cells that are {', '.join(s for s in statuses if s != 'FIXED')}, not FIXED")
            continue
        x = min(design.components[name]["x"] for name, _, _ in members)
        y = min(design.components[name]["y"] for name, _, _ in members)
        kinds = {}
        for name, _, _ in members:
            kind = name[len(island) + 1:].rstrip("0123456789")
            kinds[kind] = kinds.get(kind, 0) + 1
        rows.append((island, f"{x:.3f}, {y:.3f}", ", ".join(f"{count} {kind}" for kind, count in kinds.items()),
                     domain, "; ".join(f"{net} from {driver_text(design, first)}" for net, first in sorted(nets.items()))))
    return rows, failures, layout


def write_table(path, def_path, digest, rows, layout):
    kinds = {}
    for suffix, master, role in layout:
        kind = suffix.rstrip("0123456789")
        kinds.setdefault(kind, [master, 0])[1] += 1
    lines = [f".. Generated by flow/spare_table.py from {def_path} (SHA-256 {digest}).",
             ".. Do not edit by hand.", "",
             "Spare cells", "===========", "",
             f"The layout holds {len(rows)} islands of spare cells for metal-only fixes, each of "
             f"{len(layout)} cells, every one fixed in place. Every input but CLK is tied low by one of the island's "
             "own tie cells, every output is open, and no spare flip-flop is on a scan chain. The lower "
             "left corner is in um from the die's origin. The clock is the port whose tree reaches the "
             "island's flip-flops and clock gate, given with the net on their CLK pins and the cell that "
             "drives it.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Kind", "     - Cell", "     - Per island"]
    for kind, (master, count) in kinds.items():
        lines += [f"   * - {kind}", f"     - ``{master}``", f"     - {count}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Island", "     - Lower left (um)", "     - Cells", "     - Clock", "     - Clock net and driver"]
    for island, corner, cells, clock, nets in rows:
        lines += [f"   * - ``{island}``", f"     - {corner}", f"     - {cells}", f"     - {clock}", f"     - {nets}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare-cell plan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        cells = read_cells(args.lef)
        print(f"spare_table: reading {args.def_file} (SHA-256 {digest})")
        design = Design(args.def_file)
        unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in cells})
        if unknown:
            raise TableError(f"cells without a LEF view: {unknown[:5]}")
        rows, failures, layout = island_rows(design, cells, args.spares)
    except (OSError, PlanError, TableError) as error:
        print(f"spare_table: FAIL: {error}")
        return 1
    for failure in failures:
        print(f"spare_table: FAIL: {failure}")
    if failures:
        print(f"spare_table: {len(failures)} islands refused, {args.out} not written")
        return 1
    write_table(args.out, args.def_file, digest, rows, layout)
    print(f"spare_table: PASS: {len(rows)} islands of {len(layout)} cells, each clocked from its own domain; "
          f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
