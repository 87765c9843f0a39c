#!/usr/bin/env python3
# Power by part, unit and register group

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")

SPARE_PREFIX = "spare_"

LANE_UNITS = ["u_rx_front", "u_transcoder", "u_fifo", "u_buffer", "u_mapper", "u_gearbox"]
CONFIG_UNITS = {"u_rx_config", "u_otn_config", "u_rx_status", "u_otn_status"}
TOP_UNITS = ["u_calendar", "u_register_file"]


class Failure(Exception):
    pass


def mw(watts):
    return watts * 1e3


def read_instances(path):
    if not path.is_file():
        raise Failure(f"no instance list {path}")
    instances = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power is not a number: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: total {total} is not the sum of its parts")
            if fields[0] in instances:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_figures(path, names):
    if not path.is_file():
        raise Failure(f"no sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError):
        raise Failure(f"{path} has no figures")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_macro_limits(path):
    if not path.is_file():
        raise Failure(f"no limits file {path}")
    with path.open("rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise Failure(f"{path} gives no [power] macro_mw")
    return macro_mw


def read_clocks(path):
    if not path.is_file():
        raise Failure(f"no design description {path}")
    clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(path.read_text())["clocks"]}
    if not clocks:
        raise Failure(f"{path} lists no clock")
    return clocks


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = path.read_text()
    start = text.find(");")
    if not text.startswith("module") or start < 0:
        raise Failure(f"{path} does not start with a module header")
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    statement = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    cells = {}
    pins = {}
    for number, body in enumerate(text[start + 2:].split(";")):
        body = body.strip()
        if not body or body.split(None, 1)[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        match = statement.match(body)
        if not match:
            raise Failure(f"{path}: statement {number} is not an instance: {body[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {pin: net.lstrip("\\") for pin, net in connection.findall(connections) if net}
    return cells, pins


def trace_clocks(cells, pins, clocks):
    """Follow every clock port through buffers, inverters and clock gates."""
    sinks = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            sinks[net].append((name, pin))
    clock_of = {}
    tree = set()
    gates = set()
    driver = {}
    gated = set()
    pending = [(port, port, None, False) for port in clocks]
    visited = set()
    while pending:
        net, clock, source, behind_gate = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in sinks[net]:
            cell = cells[name]
            if BUFFER_CELL.match(cell) and pin == "A":
                tree.add(name)
                pending.append((pins[name]["Y"], clock, name, behind_gate))
            elif GATE_CELL.match(cell) and pin == "CLK":
                gates.add(name)
                if "GCLK" in pins[name]:
                    pending.append((pins[name]["GCLK"], clock, name, True))
            elif pin.lower() != "clk":
                continue
            clock_of[name] = clock
            driver[name] = source
            if behind_gate:
                gated.add(name)
    return clock_of, tree, gates, driver, gated


def macro_clock_energy(path, cell):
    """Energy in pJ of one clock edge at the macro's clock pin, from its Liberty."""
    if not path.is_file():
        raise Failure(f"no macro Liberty {path}")
    text = path.read_text()
    if not re.search(r"library\s*\(\s*%s\s*\)|cell\s*\(\s*%s\s*\)" % (cell, cell), text):
        raise Failure(f"{path} does not describe {cell}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not unit or unit.group(1).lower() != "pf" or not voltage:
        raise Failure(f"{path}: energy unit is not pJ (pF and V)")
    start = re.search(r"pin\s*\(\s*clk\s*\)", text)
    if not start:
        raise Failure(f"{path} has no pin(clk)")
    block = text[start.end():text.find("bus(", start.end())]
    groups = re.findall(r"internal_power\s*\(\s*\)", block)
    if len(groups) != 1:
        raise Failure(f"{path}: pin(clk) has {len(groups)} internal_power groups, not one")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block)
        if not table:
            raise Failure(f"{path}: pin(clk) has no {edge}")
        values = [float(value) for value in table.group(1).split(",")]
        energies[edge] = sum(values) / len(values)
    return energies["rise_power"], energies["fall_power"]


def clock_pin_capacitance(path, cell):
    if not path.is_file():
        raise Failure(f"no cell Liberty {path}")
    text = path.read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Failure(f"{path} does not describe {cell}")
    pin = text.find("pin (CLK)", start)
    match = re.compile(r"capacitance : ([\d.]+);").search(text, pin)
    if pin < 0 or not match:
        raise Failure(f"{path}: {cell} has no CLK capacitance")
    return float(match.group(1))


def unit_of(name):
    """Lane and unit of an instance, from the module path in its name."""
    if name.startswith(SPARE_PREFIX):
        return None, "spare cells"
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        lane = re.fullmatch(r"u_lane(\d)", part)
        if lane:
            inner = parts[index + 1] if index + 1 < len(parts) - 1 else ""
            if inner in LANE_UNITS:
                return int(lane.group(1)), inner
            if inner in CONFIG_UNITS:
                return int(lane.group(1)), "config and status"
            return int(lane.group(1)), "lane, other"
        if part in TOP_UNITS:
            return None, part
    return None, "top"


def print_table(title, header, rows, widths):
    print()
    print(title)
    line = "  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                     for index, (text, width) in enumerate(zip(header, widths)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                        for index, (text, width) in enumerate(zip(row, widths))))


def parts_and_units(arguments):
    power_dir = Path(arguments.power_dir)
    instances = read_instances(power_dir / "instances.tsv")
    print(f"power_parts: read {len(instances)} instances from {power_dir / 'instances.tsv'}")
    figure_names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    figures = read_figures(Path(arguments.report or power_dir.parent / "report.json"), figure_names)
    macro_mw = read_macro_limits(Path(arguments.limits))
    clocks = read_clocks(Path(arguments.design))
    cells, pins = read_netlist(Path(arguments.netlist))
    print(f"power_parts: read {len(cells)} instances from {arguments.netlist}")

    # Match the netlist to the report
    only_report = sorted(set(instances) - set(cells))
    only_netlist = sorted(set(cells) - set(instances))
    if only_report or only_netlist:
        raise Failure(f"netlist and report differ: {len(only_report)} instances only in the report "
                      f"({', '.join(only_report[:3])}), {len(only_netlist)} only in the netlist "
                      f"({', '.join(only_netlist[:3])})")
    for name, (cell, *_) in instances.items():
        if cells[name] != cell:
            raise Failure(f"{name} is {cell} in the report and {cells[name]} in the netlist")

    # Sum the report's own figures
    for index, name in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        summed = mw(sum(values[index + 1] for values in instances.values()))
        if abs(summed - figures[name]) > TOLERANCE_MW:
            raise Failure(f"instances sum to {summed:.4f} mW of {name}, the report gives {figures[name]:.4f}")

    clock_of, tree, gates, driver, gated = trace_clocks(cells, pins, clocks)
    print(f"power_parts: traced {len(tree)} clock-tree buffers and inverters and {len(gates)} clock gates "
          f"from {len(clocks)} clock ports")

    # Split each instance's power into its part
    macros = {name for name, (cell, *_) in instances.items() if not STANDARD_CELL.search(cell)}
    unknown = sorted({instances[name][0] for name in macros} - set(macro_mw))
    if unknown:
        raise Failure(f"the limits give no macro_mw for {', '.join(unknown)}")
    energy = {}
    for cell in sorted({instances[name][0] for name in macros}):
        energy[cell] = macro_clock_energy(Path(arguments.macro_lib), cell)
    parts = defaultdict(float)
    counts = defaultdict(int)
    macro_clock_mw = {}
    if macros & gated:
        print(f"power_parts: {len(macros & gated)} macros take a gated clock; their Liberty internal power "
              f"is counted as clock pin alone")
    for name, (cell, internal, switching, leakage) in instances.items():
        if name in macros:
            clock = clock_of.get(name)
            if clock is None:
                raise Failure(f"macro {name} has no traced clock")
            # A gated macro clock toggles at a rate that the report does not give, so
            # all of that macro's internal power is counted as its clock pin's
            edge_pj = sum(energy[cell])
            clock_part = mw(internal) if name in gated else min(mw(internal), edge_pj / clocks[clock])
            macro_clock_mw[name] = clock_part
            parts["macros, Liberty clock pin"] += clock_part
            parts["macros, Liberty other pins and read data nets"] += mw(internal + switching) - clock_part
            parts["macros, Liberty leakage"] += mw(leakage)
            parts["macros, specification's figure"] += macro_mw[cell]
            counts["macros, Liberty clock pin"] += 1
            counts["macros, specification's figure"] += 1
            continue
        # Keep a spare's leakage in its own part, which then gives the whole cost of the spares
        if name.startswith(SPARE_PREFIX):
            parts["spare cells"] += mw(internal + switching + leakage)
            counts["spare cells"] += 1
            continue
        if FLOP_CELL.match(cell):
            part = "flip-flops and their output nets"
        elif name in gates:
            part = "clock gates and their gated nets"
        elif name in tree:
            part = "clock-tree buffers and their nets"
        else:
            part = "other logic and its nets"
        parts[part] += mw(internal + switching)
        parts["standard-cell leakage"] += mw(leakage)
        counts[part] += 1
    order = ["macros, specification's figure", "macros, Liberty clock pin",
             "macros, Liberty other pins and read data nets", "macros, Liberty leakage",
             "flip-flops and their output nets", "clock gates and their gated nets",
             "clock-tree buffers and their nets", "other logic and its nets", "spare cells",
             "standard-cell leakage"]
    total = sum(parts.values())
    rows = [[part, str(counts[part]) if counts[part] else "", f"{parts[part]:.3f}",
             f"{100 * parts[part] / figures['power_mw']:.1f}"] for part in order]
    rows.append(["sum", "", f"{total:.3f}", f"{100 * total / figures['power_mw']:.1f}"])
    rows.append(["sign-off's power_mw", "", f"{figures['power_mw']:.3f}", "100.0"])
    print_table("Power by part (mW)", ["part", "cells", "mW", "%"], rows, [46, 7, 8, 6])
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"parts sum to {total:.4f} mW, the report's power_mw is {figures['power_mw']:.4f} mW")

    # Compare with the report's own groups
    for name, mine in (("clock_power_mw", parts["clock-tree buffers and their nets"]
                        + parts["clock gates and their gated nets"]),
                       ("sequential_power_mw", parts["flip-flops and their output nets"]),
                       ("macro_power_mw", parts["macros, specification's figure"] + parts["macros, Liberty clock pin"]
                        + parts["macros, Liberty other pins and read data nets"] + parts["macros, Liberty leakage"])):
        if isinstance(figures.get(name), (int, float)):
            print(f"power_parts: report's {name} {figures[name]:.3f} mW, these parts {mine:.3f} mW without leakage")

    # Sum by unit and lane
    units = defaultdict(float)
    for name, (cell, internal, switching, leakage) in instances.items():
        lane, unit = unit_of(name)
        if name in macros:
            unit = "u_buffer macros, Liberty"
            units[(lane, "macros, specification's figure")] += macro_mw[cell]
        elif name in tree:
            unit = "top, clock tree"
        elif lane is None and unit == "top" and name.startswith("u_reset"):
            unit = "top, reset synchronizers"
        elif lane is None and unit == "top":
            unit = "top, other cells"
        units[(lane, unit)] += mw(internal + switching + leakage)
    lane_rows = LANE_UNITS[:3] + ["u_buffer", "u_buffer macros, Liberty", "macros, specification's figure"] \
        + LANE_UNITS[4:] + ["config and status", "lane, other"]
    rows = []
    for unit in lane_rows:
        values = [units[(lane, unit)] for lane in range(4)]
        rows.append([unit] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    for unit in TOP_UNITS + ["top, clock tree", "top, reset synchronizers", "top, other cells", "spare cells"]:
        rows.append([unit, "", "", "", "", f"{units[(None, unit)]:.3f}"])
    unit_total = sum(units.values())
    rows.append(["sum", "", "", "", "", f"{unit_total:.3f}"])
    print_table("Power by unit and lane (mW, internal, switching and leakage)",
                ["unit", "lane 0", "lane 1", "lane 2", "lane 3", "all"], rows, [32, 8, 8, 8, 8, 8])
    if abs(unit_total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"units sum to {unit_total:.4f} mW, the report's power_mw is {figures['power_mw']:.4f} mW")

    return {
        "instances": instances, "figures": figures, "cells": cells, "pins": pins, "clocks": clocks,
        "clock_of": clock_of, "tree": tree, "gates": gates, "driver": driver, "gated": gated, "macros": macros,
        "macro_clock_mw": macro_clock_mw, "total": total,
    }


def read_rates(path):
    if not path.is_file():
        raise Failure(f"no load-rate log {path}")
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Failure(f"{path}: the workload run did not end with BENCH PASS")
    groups = []
    signals = []
    for number, line in enumerate(text.splitlines(), start=1):
        kind = line.split("\t", 1)[0]
        if kind not in ("load_rates", "signal_rates"):
            continue
        fields = {}
        for field in line.split("\t")[1:]:
            key, equals, value = field.partition("=")
            if not equals:
                raise Failure(f"{path}:{number}: field without a value: {field}")
            fields[key] = value
        numbers = ["cycles", "reset", "load", "enable", "change", "idle_misses", "hold_misses", "bits", "delay"] \
            if kind == "load_rates" else ["cycles", "reset", "high"]
        try:
            for key in numbers:
                fields[key] = int(fields[key])
            fields["period_ns"] = float(fields["period_ns"])
        except (KeyError, ValueError):
            raise Failure(f"{path}:{number}: unparsed {kind} line")
        match = re.search(r"\.dut\.(.+)\.u_load_rates\.", fields.get("path", ""))
        if not match or fields["cycles"] < 2:
            raise Failure(f"{path}:{number}: no unit path or no cycles")
        fields["unit"] = match.group(1)
        (groups if kind == "load_rates" else signals).append(fields)
    if not groups:
        raise Failure(f"{path} holds no load_rates line")
    for group in groups:
        if group["idle_misses"] or group["hold_misses"]:
            raise Failure(f"{group['unit']} {group['group']}: {group['idle_misses']} cycles left the idle value "
                          f"and {group['hold_misses']} changed behind a shut gate")
    return groups, signals


def clock_name(period_ns, clocks):
    names = sorted({re.sub(r"\d+$", "", port) for port, period in clocks.items()
                    if abs(period - period_ns) <= 0.01 * period})
    return "/".join(names) if names else f"{period_ns:.3f} ns"


def group_savings(arguments, design):
    instances = design["instances"]
    clocks = design["clocks"]
    groups, signals = read_rates(Path(arguments.rates))
    print()
    print(f"power_parts: read {len(groups)} register groups and {len(signals)} control signals from {arguments.rates}")

    # Index the flip-flops by unit path and register
    flops = defaultdict(list)
    for name, (cell, *_) in instances.items():
        if FLOP_CELL.match(cell) and not name.startswith(SPARE_PREFIX):
            base = name.split("$", 1)[0]
            flops[base.rsplit(".", 1)[0] if "." in base else ""].append((base.rsplit(".", 1)[-1], name))

    # Price a gate from the report's own gates
    reference = [name for name in design["gates"] if re.search(arguments.reference_gate, name)]
    if not reference:
        raise Failure(f"no clock gate of the report matches {arguments.reference_gate}")
    reference_cell = instances[reference[0]][0]
    reference_clock = clocks[design["clock_of"][reference[0]]]
    gate_dynamic = sum(mw(instances[name][1] + instances[name][2]) for name in reference) / len(reference)
    gate_leakage = sum(mw(instances[name][3]) for name in reference) / len(reference)
    print(f"power_parts: gate price from {len(reference)} {reference_cell} cells: {1e3 * gate_dynamic:.3f} uW "
          f"at {reference_clock} ns and {1e3 * gate_leakage:.4f} uW leakage")

    # Take the lowest figure of each cell and clock among the design's ungated flip-flops as clock-pin power alone
    floor = {}
    for name, (cell, internal, *_) in instances.items():
        if FLOP_CELL.match(cell) and name in design["clock_of"] and name not in design["gated"] \
                and not name.startswith(SPARE_PREFIX):
            key = (cell, clock_name(clocks[design["clock_of"][name]], clocks))
            floor[key] = min(floor.get(key, internal), internal)

    # Share each clock net's driver between its sinks
    sink_count = defaultdict(int)
    for name, source in design["driver"].items():
        if source is not None:
            sink_count[source] += 1

    def leaf_share(name):
        source = design["driver"].get(name)
        if source is None or source not in design["tree"]:
            return 0.0
        _, internal, switching, _ = instances[source]
        return mw(internal + switching) / sink_count[source]

    rows = []
    totals = defaultdict(float)
    summary = {}
    for group in groups:
        registers = group["registers"].split(",")
        members = [name for register, name in flops.get(group["unit"], [])
                   if any(register == wanted or register.startswith(wanted + "[") for wanted in registers)]
        for wanted in registers:
            if not any(register == wanted or register.startswith(wanted + "[")
                       for register, _ in flops.get(group["unit"], [])):
                raise Failure(f"{group['unit']}: no flip-flop of register {wanted} in the netlist")
        if len(members) > group["bits"]:
            raise Failure(f"{group['unit']} {group['group']}: {len(members)} flip-flops in the netlist, "
                          f"only {group['bits']} bits in the bench")
        if len(members) < group["bits"]:
            print(f"power_parts: {group['unit']} {group['group']}: {group['bits'] - len(members)} of "
                  f"{group['bits']} bits have no flip-flop in the netlist")
        internal = sum(mw(instances[name][1]) for name in members)
        flop_total = sum(mw(sum(instances[name][1:])) for name in members)
        cycles = group["cycles"]
        enable = group["enable"] / cycles
        period = group["period_ns"]
        if group["idle"] == "every":
            saving = 0.0
            floor_saving = 0.0
            tree_saving = 0.0
        else:
            gate = gate_dynamic * reference_clock / period + gate_leakage
            delay = group["delay"] * flop_total / len(members)
            saving = internal * (1 - enable) - gate - delay
            floor_saving = sum(mw(min(instances[name][1], floor[(instances[name][0], clock_name(period, clocks))]))
                               for name in members) * (1 - enable) - gate - delay
            tree_saving = sum(leaf_share(name) for name in members) * (1 - enable)
        key = (re.sub(r"u_lane\d", "u_laneN", group["unit"]), group["group"])
        if key not in summary:
            summary[key] = dict(group, flops=0, internal=0.0, saving=0.0, floor=0.0, tree=0.0, cycles=0, load=0,
                                enable_cycles=0, change=0, reset=0, instances=0)
        entry = summary[key]
        entry["flops"] += len(members)
        entry["internal"] += internal
        entry["saving"] += saving
        entry["floor"] += floor_saving
        entry["tree"] += tree_saving
        entry["instances"] += 1
        for count in ("cycles", "load", "change", "reset"):
            entry[count] += group[count]
        entry["enable_cycles"] += group["enable"]

    for (unit, name), entry in summary.items():
        after_reset = entry["cycles"] - entry["reset"]
        gained = entry["saving"] > 0
        if entry["idle"] == "constant":
            enable_text = "load or load late"
        elif entry["idle"] == "every":
            enable_text = "every cycle"
        elif entry["idle"] == "derived":
            enable_text = "inputs' load late"
        else:
            enable_text = "load"
        rows.append([f"{unit} {name}", clock_name(entry["period_ns"], clocks), str(entry["flops"]),
                     f"{100 * entry['load'] / after_reset:.2f}", f"{100 * entry['change'] / entry['cycles']:.2f}",
                     entry["idle"], enable_text, f"{100 * entry['enable_cycles'] / entry['cycles']:.2f}",
                     f"{entry['internal']:.4f}",
                     f"{entry['saving']:.4f}" if gained else "no gain",
                     f"{entry['tree']:.4f}" if gained else ""])
        if gained:
            totals["flops"] += entry["saving"]
            totals["floor"] += max(entry["floor"], 0.0)
            totals["tree"] += entry["tree"]
            totals["gated flops"] += entry["flops"]
            totals["gates"] += entry["instances"]
    print_table("Register groups, four lanes summed where per lane (rates in % of cycles, power in mW)",
                ["unit and group", "clock", "flops", "load", "change", "idle", "gate enable", "enable",
                 "ff int.", "saving", "tree"],
                rows, [44, 7, 6, 7, 7, 8, 17, 7, 8, 8, 7])
    for entry in summary.values():
        print(f"  {entry['unit'].split('.')[-1]} {entry['group']}: {entry['registers']}; load {entry['condition']}")

    # Gate the macros with sram_enable
    enables = {}
    for signal in signals:
        if signal["signal"] == "sram_enable":
            lane = re.match(r"u_lane(\d)\.", signal["unit"])
            enables[int(lane.group(1))] = signal["high"] / signal["cycles"]
    strong = clock_pin_capacitance(Path(arguments.cell_lib), arguments.strong_gate) \
        / clock_pin_capacitance(Path(arguments.cell_lib), reference_cell)
    macro_rows = []
    for name in sorted(design["macros"]):
        lane = unit_of(name)[0]
        if lane not in enables:
            raise Failure(f"no sram_enable rate for {name}")
        period = clocks[design["clock_of"][name]]
        gate = strong * (gate_dynamic * reference_clock / period + gate_leakage)
        clock_part = design["macro_clock_mw"][name]
        saving = clock_part * (1 - enables[lane]) - gate
        totals["macros"] += saving
        macro_rows.append([name, f"{100 * enables[lane]:.2f}", f"{clock_part:.4f}", f"{1e3 * gate:.2f}",
                           f"{saving:.4f}"])
    print_table(f"Macros gated by sram_enable ({arguments.strong_gate} priced at {strong:.2f} times "
                f"{reference_cell})", ["macro", "enable %", "clock mW", "gate uW", "saving"],
                macro_rows, [40, 9, 9, 8, 8])

    # Expected power of the next release
    power = design["figures"]["power_mw"]
    expected = power - totals["flops"] - totals["macros"]
    print()
    print(f"power_parts: {int(totals['gated flops'])} flip-flops behind {int(totals['gates'])} gates save "
          f"{totals['flops']:.3f} mW, the {len(design['macros'])} macro gates {totals['macros']:.3f} mW")
    lowest = ", ".join(f"{1e6 * value:.3f} uW for {cell.split('_')[0]} on {clock}"
                       for (cell, clock), value in sorted(floor.items()) if cell.startswith("SDFHx1_") and cell.endswith("_L"))
    print(f"power_parts: if only the report's lowest flip-flop figure of each cell and clock ({lowest}) were "
          f"clock-pin power, the flip-flops would save {totals['floor']:.3f} mW")
    print(f"power_parts: clock-tree cells and nets below the gates, an estimate from the leaf drivers: "
          f"{totals['tree']:.3f} mW more")
    print(f"power_parts: expected power_mw {expected:.3f} mW without the tree estimate, "
          f"{expected - totals['tree']:.3f} mW with it; goal at most {arguments.goal_mw:.1f} mW")
    return expected


def main():
    parser = argparse.ArgumentParser(description="Power by part, unit and register group")
    parser.add_argument("--power-dir", required=True, help="folder of the sign-off's instances.tsv")
    parser.add_argument("--report", help="sign-off report.json (default: beside the power folder)")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the report judged")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--design", default="design.json", help="design description with the clock periods")
    parser.add_argument("--macro-lib", required=True, help="Liberty of the macro as the power check read it")
    parser.add_argument("--rates", help="load-rate log of the workload run")
    parser.add_argument("--cell-lib", help="sequential cell Liberty, for the strong gate's price")
    parser.add_argument("--reference-gate", default=r"u_fifo\.gen_entry", help="gates whose figures price a gate")
    parser.add_argument("--strong-gate", default="ICGx8DC_ASAP7_75t_L", help="gate cell at each macro")
    parser.add_argument("--goal-mw", type=float, default=35.0, help="goal on power_mw")
    arguments = parser.parse_args()
    try:
        design = parts_and_units(arguments)
        if arguments.rates:
            if not arguments.cell_lib:
                raise Failure("--rates needs --cell-lib")
            group_savings(arguments, design)
    except Failure as failure:
        print(f"power_parts: FAIL: {failure}")
        return 1
    print()
    print(f"power_parts: PASS: parts and units sum to the report's power_mw {design['figures']['power_mw']:.3f} mW "
          f"within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
