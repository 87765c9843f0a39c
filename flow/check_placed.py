#!/usr/bin/env python3
# Placed design against the floorplan and scan targets

import argparse
import json
import re
import sys

from defread import Design
from lefsize import read_cells
from spare_plan import PlanError, island_cells, island_of, islands, is_spare, planned_cells, read_plan, read_used, \
    spare_chain

UTILIZATION_TOLERANCE = 0.005
SPARE_AREA_TOLERANCE = 0.01
CHANNEL_MIN = 14.0
CHAIN_COUNT = 10
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
LOW_SIGNAL_LAYER = "M2"

NORTH = re.compile(r"^(clk_rx[0-3]|rst_rx[0-3]_n|rx[0-3]_data\[\d+\]|rx[0-3]_los)$")
SOUTH = re.compile(r"^(clk_otn|rst_otn_n|otn_frame|otn_grant|otn_data\[\d+\]|otn_lane\[\d+\]|otn_valid)$")
WEST = re.compile(r"^(clk_cfg|rst_cfg_n|cfg_\w+(\[\d+\])?|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, group, message):
        if not condition:
            self.failures.append(f"{group}: {message}")
        return condition

    def report(self, group, message):
        print(f"check_placed: {group}: {message}")


def area(cells, master):
    cell = cells[master]
    return cell["width"] * cell["height"]


def check_utilization(check, design, cells, plan, size, target, ceiling):
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    check.expect(abs(size["utilization_target"] - target) < 1e-6, "utilization",
                 f"the floorplan was sized for {100 * size['utilization_target']:.1f}%, "
                 f"the specification's target is {100 * target:.1f}%")
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    taps = sum(area(cells, c["master"]) for c in design.components.values()
               if cells[c["master"]]["class"] == "CORE WELLTAP")
    macros = sum(area(cells, c["master"]) for c in design.components.values()
                 if cells[c["master"]]["class"].startswith("BLOCK"))
    placed = sum(area(cells, c["master"]) for c in design.components.values()
                 if not cells[c["master"]]["class"].startswith("BLOCK")
                 and cells[c["master"]]["class"] not in ("CORE WELLTAP", "CORE SPACER"))

    spares = sum(area(cells, c["master"]) for name, c in design.components.items() if is_spare(name))

    # Size as the floorplan was sized: cells of the netlist after the scan swap, spares, taps and macros
    planned_spares = size.get("spare_area_um2", 0.0)
    sized = (size["standard_cell_area_um2"] + size["scan_swap_growth_um2"] + planned_spares + taps + macros) / core_area
    check.report("utilization", f"{100 * sized:.2f}% as sized (target {100 * target:.1f}%), "
                 f"{100 * (placed + taps + macros) / core_area:.2f}% as placed, "
                 f"{spares:.1f} um2 of it spare cells (sized for {planned_spares:.1f} um2)")
    # A kept outline was sized for an earlier netlist, so a grown netlist may fill it up to the ceiling
    if size.get("outline"):
        check.expect(target - UTILIZATION_TOLERANCE <= sized <= ceiling, "utilization",
                     f"the outline kept from {size['outline']} gives {100 * sized:.2f}%, not from "
                     f"{100 * (target - UTILIZATION_TOLERANCE):.1f}% to the ceiling of {100 * ceiling:.1f}%")
    else:
        check.expect(abs(sized - target) <= UTILIZATION_TOLERANCE, "utilization",
                     f"the outline gives {100 * sized:.2f}%, not {100 * target:.1f}% within "
                     f"{100 * UTILIZATION_TOLERANCE:.1f} points")
    check.expect(abs(spares - planned_spares) <= SPARE_AREA_TOLERANCE, "utilization",
                 f"the design holds {spares:.3f} um2 of spare cells, the floorplan was sized for {planned_spares:.3f} um2")
    check.expect((placed + taps + macros) / core_area <= ceiling, "utilization",
                 f"the placed design fills {100 * (placed + taps + macros) / core_area:.1f}% of the core, "
                 f"over the ceiling of {100 * ceiling:.1f}%")
    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    check.expect(3.95 <= aspect <= 4.05, "outline", f"the core is {aspect:.3f}:1, not 4:1")


def macro_box(design, cells, name):
    component = design.components[name]
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(check, design, cells, plan):
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    found = {}
    for name, component in design.components.items():
        if not cells[component["master"]]["class"].startswith("BLOCK"):
            continue
        lane = re.search(r"u_lane([0-3])[./]", name)
        half = "west" if re.search(r"(^|[._])(low|lo|lower)([._\[]|$)", name) else \
            "east" if re.search(r"(^|[._])(high|hi|upper)([._\[]|$)", name) else None
        if not check.expect(lane and half, "macros", f"{name} names no lane and half"):
            continue
        found[(int(lane.group(1)), half)] = name
    check.expect(len(found) == 8, "macros", f"{len(found)} lane buffer macros found, not 8")

    pairs = []
    for lane in range(4):
        if (lane, "west") not in found or (lane, "east") not in found:
            check.expect(False, "macros", f"lane {lane} lacks a macro")
            continue
        west, east = found[(lane, "west")], found[(lane, "east")]
        west_box, east_box = macro_box(design, cells, west), macro_box(design, cells, east)
        check.expect(design.components[west]["orient"] == "FN", "orientation",
                     f"{west} is {design.components[west]['orient']}, not mirrored (FN, MY) to face east")
        check.expect(design.components[east]["orient"] == "N", "orientation",
                     f"{east} is {design.components[east]['orient']}, not upright (N, R0)")
        check.expect(design.components[west]["status"] in ("FIXED", "COVER"), "macros", f"{west} is not fixed")
        check.expect(design.components[east]["status"] in ("FIXED", "COVER"), "macros", f"{east} is not fixed")
        for name, box in ((west, west_box), (east, east_box)):
            check.expect(abs(box[3] - core_y1) < 0.001, "north edge",
                         f"{name} tops out at {box[3]:.3f} um, not flush with the core at {core_y1:.3f} um")
        channel = east_box[0] - west_box[2]
        check.expect(channel >= CHANNEL_MIN, "channel",
                     f"lane {lane} channel is {channel:.2f} um, under {CHANNEL_MIN} um")
        column_x0, column_x1 = plan["lane_columns"][lane]
        check.expect(west_box[0] >= column_x0 and east_box[2] <= column_x1, "columns",
                     f"lane {lane} macros lie outside the column {column_x0:.2f} to {column_x1:.2f} um")
        pairs.append((lane, west_box[0]))
        check.report("macros", f"lane {lane}: channel {channel:.2f} um, west {design.components[west]['orient']}, "
                     f"east {design.components[east]['orient']}")
    order = [lane for lane, _ in sorted(pairs, key=lambda pair: pair[1])]
    check.expect(order == sorted(order), "columns", f"lanes run {order} from west to east")
    return found


def check_keepouts(check, design, cells, plan, macros):
    expected = tuple(plan["macro_halo"])
    boxes = []
    for name in macros.values():
        halo = design.components[name]["halo"]
        check.expect(halo is not None and all(abs(a - b) < 0.001 for a, b in zip(halo, expected)), "keep-outs",
                     f"{name} has halo {halo}, not {expected}")
        x0, y0, x1, y1 = macro_box(design, cells, name)
        left, bottom, right, top = halo or expected
        boxes.append((name, x0 - left, y0 - bottom, x1 + right, y1 + top))
    intruders = []
    for name, component in design.components.items():
        cell = cells[component["master"]]
        if cell["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + cell["width"], y0 + cell["height"]
        for macro, bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - 1e-6 and bx0 < x1 - 1e-6 and y0 < by1 - 1e-6 and by0 < y1 - 1e-6:
                intruders.append(f"{name} in the keep-out of {macro}")
    check.expect(not intruders, "keep-outs", f"{len(intruders)} cells in macro keep-outs, first {intruders[:3]}")


def check_pins(check, design, plan):
    die_x0, die_y0, die_x1, die_y1 = design.die
    edges = {"north": NORTH, "south": SOUTH, "west": WEST}
    layers = {"north": "M5", "south": "M5", "west": "M4"}
    wrong = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["x"], pin["y"]
        distance = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distance, key=distance.get)
        wanted = next((side for side, pattern in edges.items() if pattern.match(name)), None)
        if wanted is None:
            wrong.append(f"{name} belongs to no edge")
        elif edge != wanted:
            wrong.append(f"{name} is on the {edge} edge, not the {wanted}")
        elif pin["layer"] != layers[wanted]:
            wrong.append(f"{name} is on {pin['layer']}, not {layers[wanted]}")
        elif wanted == "north":
            lane = int(re.search(r"(\d)", name).group(1))
            column_x0, column_x1 = plan["lane_columns"][lane]
            if not column_x0 <= x <= column_x1:
                wrong.append(f"{name} at x {x:.2f} um is outside the column of lane {lane}")
    clock = design.pins.get("clk_otn")
    if check.expect(clock is not None and clock["x"] is not None, "pins", "clk_otn is not placed"):
        offset = clock["x"] - plan["lane_span_centre"]
        check.expect(abs(offset) <= 0.5, "pins", f"clk_otn is {offset:.2f} um from the centre of the lane span")
    check.expect(not wrong, "pins", f"{len(wrong)} pins out of place: {wrong[:5]}")
    check.report("pins", f"{sum(1 for p in design.pins.values() if not p['special'])} signal pins checked")


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, record in design.nets.items():
            for inst, pin in record["connections"]:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    direction = design.pins.get(pin, {}).get("direction")
                    output = direction == "INPUT"
                else:
                    master = design.components[inst]["master"]
                    output = cells[master]["pins"].get(pin) == "OUTPUT"
                if output:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design.components[inst]["master"]

    def inputs(self, inst):
        master = self.cells[self.master(inst)]
        return [pin for pin, direction in master["pins"].items() if direction == "INPUT"]

    def back_through_buffers(self, inst, pin, gates=False):
        """Follow a pin's net back through buffers and inverters (and clock gates); count inversions."""
        inversions = 0
        for _ in range(256):
            net = self.pin_net.get((inst, pin))
            if net is None or net not in self.driver:
                return None, None, inversions
            inst, pin = self.driver[net]
            if inst == "PIN":
                return "PIN", pin, inversions
            master = self.master(inst)
            if gates and pin == "GCLK":
                pin = "CLK"
                continue
            if re.match(r"^(BUF|HB|INV|CKINV|CLKBUF)", master):
                inversions += 1 if master.startswith(("INV", "CKINV")) else 0
                inputs = self.inputs(inst)
                if len(inputs) != 1:
                    return inst, pin, inversions
                pin = inputs[0]
                continue
            return inst, pin, inversions
        return None, None, inversions


def check_chains(check, design, netlist, chain_file, planned, used):
    flops = {name for name, c in design.components.items()
             if c["master"].startswith("SDFH") and (not is_spare(name) or name in used)}

    listed = {}
    with open(chain_file) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, inst, clock, link, parity = line.split()
            listed.setdefault(int(chain), []).append(inst)
            check.expect(not is_spare(inst) or inst in used, "chains",
                         f"the chain list puts spare {inst}, which is not listed as used, on chain {chain}")

    domain_of = {}
    for flop in flops:
        source, pin, _ = netlist.back_through_buffers(flop, "CLK", gates=True)
        domain_of[flop] = pin if source == "PIN" else None

    seen = set()
    chain_of = {}
    for chain in range(CHAIN_COUNT):
        out = f"scan_out[{chain}]"
        if not check.expect(out in design.pins, "chains", f"no port {out}"):
            continue
        # Walk from the scan output back to the scan input
        order = []
        inst, pin, _ = netlist.back_through_buffers("PIN", out)

        # Pass the gate that holds the scan output low outside test mode
        gate_inputs = netlist.inputs(inst) if inst not in (None, "PIN") else []
        held = [p for p in gate_inputs if netlist.back_through_buffers(inst, p)[:2] == ("PIN", "test_mode")]
        others = [p for p in gate_inputs if p not in held]
        if check.expect(inst not in (None, "PIN") and netlist.master(inst).startswith("AND2") and len(held) == 1,
                        "chains", f"chain {chain}: {out} is not driven by an AND gate with test_mode"):
            inst, pin, _ = netlist.back_through_buffers(inst, others[0])
        while inst is not None and inst != "PIN":
            if not check.expect(not is_spare(inst) or inst in used, "chains",
                                f"chain {chain} runs through spare {inst}/{pin}, which is not listed as used"):
                break
            if not check.expect(inst in flops and pin == "QN", "chains",
                                f"chain {chain} reaches {inst}/{pin}, which is no scan flip-flop output"):
                break
            if not check.expect(inst not in seen, "chains", f"chain {chain} meets {inst} twice"):
                break
            seen.add(inst)
            chain_of[inst] = chain
            order.append(inst)
            inst, pin, _ = netlist.back_through_buffers(inst, "SI")
        check.expect(inst == "PIN" and pin == f"scan_in[{chain}]", "chains",
                     f"chain {chain} starts at {pin or 'an undriven net'}, not scan_in[{chain}]")
        order.reverse()
        expected_order = listed.get(chain, [])
        check.expect(order == expected_order, "chains",
                     f"chain {chain} has {len(order)} flip-flops in the layout and {len(expected_order)} in the list, "
                     f"or in another order")
        domains = {domain_of.get(flop) for flop in order}
        expected = [f"clk_rx{chain}"] if chain < 4 else ["clk_otn"] if chain < 9 else ["clk_cfg"]
        check.expect(domains == set(expected), "chains",
                     f"chain {chain} is clocked by {sorted(str(d) for d in domains)}, not {expected[0]} alone")
        if 4 <= chain < 8:
            strays = [flop for flop in order if not re.match(rf"^(u_lane{chain - 4}[./]|spare_lane{chain - 4}_)", flop)]
            check.expect(not strays, "chains", f"chain {chain} holds {len(strays)} cells of other lanes")
        if chain == 8:
            strays = [flop for flop in order if re.match(r"^(u_lane[0-3][./]|spare_lane[0-3]_)", flop)]
            check.expect(not strays, "chains", f"chain 8 holds {len(strays)} lane cells")
        if order:
            last = order[-1]
            net = netlist.pin_net.get((last, "QN"))
            followers = []
            for load_inst, load_pin in netlist.loads.get(net, []):
                if load_inst != "PIN" and re.match(r"^(INV|BUF)", netlist.master(load_inst)):
                    out_net = netlist.pin_net.get((load_inst, "Y"))
                    followers += [i for i, p in netlist.loads.get(out_net, []) if p == "D"]
                elif load_pin == "D":
                    followers.append(load_inst)
            synchronizer = re.match(r"^(.*[./]u_sync[^./]*)[./]", last)
            early_stage = synchronizer and any(f.startswith(synchronizer.group(1)) for f in followers if f in flops)
            check.expect(not early_stage, "chains", f"chain {chain} ends on {last}, a synchronizer stage that is not the last")
        check.report("chains", f"chain {chain}: {len(order)} flip-flops, {sorted(str(d) for d in domains)}")
    missing = {flop for flop in flops - seen if not is_spare(flop)}
    check.expect(not missing, "chains", f"{len(missing)} scan flip-flops are on no chain, first {sorted(missing)[:3]}")

    # Listed spare flip-flops, each on the chain of its island's clock domain
    for name in sorted(used):
        island, domain, master, role = planned[name]
        if role != "flop":
            continue
        wanted = spare_chain(island, domain)
        if name not in chain_of:
            check.expect(False, "chains", f"listed spare {name} is on no scan chain, not on chain {wanted} of {domain}")
            continue
        check.expect(chain_of[name] == wanted, "chains",
                     f"listed spare {name} is on chain {chain_of[name]}, not on chain {wanted} of {domain} "
                     f"beside {island}")
        check.report("chains", f"listed spare {name} on chain {chain_of[name]} of {domain}")


def check_spares(check, design, cells, netlist, plan_cells, regions, used):
    planned = islands(regions)
    layout = island_cells(plan_cells)
    names = {f"{island}_{suffix}" for island, _ in planned for suffix, _, _ in layout}
    strays = sorted(name for name in design.components if is_spare(name) and name not in names)
    check.expect(not strays, "spares", f"{len(strays)} spare cells belong to no planned island, first {strays[:3]}")

    total = {"cells": 0, "ff": 0, "icg": 0}
    for island, domain in planned:
        members = [(f"{island}_{suffix}", master, role) for suffix, master, role in layout]
        missing = [name for name, _, _ in members if name not in design.components]
        if not check.expect(not missing, "spares", f"{island} lacks {len(missing)} of its {len(members)} cells, "
                            f"first {missing[:3]}"):
            continue
        wrong = [f"{name} is {design.components[name]['master']}, not {master}" for name, master, _ in members
                 if design.components[name]["master"] != master]
        check.expect(not wrong, "spares", f"{island} differs from the plan: {wrong[:3]}")
        uses = {name: [] for name, _, _ in members}

        # Find the island's tie nets, each driven by one of its own tie cells
        ties = {}
        for name, master, role in members:
            if role != "tie":
                continue
            net = netlist.pin_net.get((name, "L"))
            if check.expect(net is not None and netlist.driver.get(net) == (name, "L")
                            and design.components[name]["master"].startswith("TIELO"),
                            "spares", f"{name} drives no tie net of its own"):
                ties[net] = name
                strangers = [f"{inst}/{pin}" for inst, pin in netlist.loads.get(net, []) if island_of(inst) != island]
                if strangers:
                    uses[name].append(f"its tie net {net} reaches {strangers[:3]}")

        # Check every cell's pins: inputs on a tie net, clock on the domain's tree, outputs open
        clock_nets = set()
        for name, master, role in members:
            component = design.components[name]
            check.expect(component["status"] == "FIXED", "spares", f"{name} is {component['status']}, not FIXED")
            if role == "tie":
                continue
            for pin in netlist.inputs(name):
                net = netlist.pin_net.get((name, pin))
                if pin == "CLK" and role == "flop" and name in used:
                    # A used flip-flop may take a gated clock; its chain check names the domain
                    clock_nets.add(net)
                elif pin == "CLK":
                    clock_nets.add(check_spare_clock(check, netlist, name, net, domain))
                elif net is None:
                    check.expect(False, "spares", f"{name} is untied: input {pin} floats")
                elif net not in ties:
                    source = netlist.driver.get(net)
                    uses[name].append(f"input {pin} is on net {net}, driven by "
                                      f"{'/'.join(source) if source else 'nothing'}, not on a tie net of {island}")
            for pin, direction in cells[master]["pins"].items():
                net = netlist.pin_net.get((name, pin))
                if direction == "OUTPUT" and net is not None and netlist.loads.get(net):
                    loads = [f"{inst}/{load}" for inst, load in netlist.loads[net]]
                    uses[name].append(f"output {pin} drives {', '.join(loads[:3])}")

        # Judge each use against the list of used spares
        for name, _, _ in members:
            if name in used:
                check.expect(uses[name], "spares", f"{name} is listed as used, but the layout leaves it tied and open "
                             "as inserted")
            else:
                for use in uses[name]:
                    check.expect(False, "spares", f"{name} is used: {use}")
        kinds = {}
        for name, master, role in members:
            kind = name[len(island) + 1:].rstrip("0123456789")
            kinds[kind] = kinds.get(kind, 0) + 1
        total["cells"] += len(members)
        total["ff"] += kinds.get("ff", 0)
        total["icg"] += kinds.get("icg", 0)
        listed = sorted(name for name, _, _ in members if name in used)
        check.report("spares", f"{island}: {len(members)} cells ({', '.join(f'{n} {k}' for k, n in kinds.items())}), "
                     f"{kinds.get('ff', 0)} spare scan flip-flops, clock {domain} on "
                     f"{', '.join(sorted(str(net) for net in clock_nets))}"
                     f"{', listed as used: ' + ', '.join(listed) if listed else ''}")

    design_flops = sum(1 for name, c in design.components.items() if c["master"].startswith("SDFH") and not is_spare(name))
    design_gates = sum(1 for name, c in design.components.items() if c["master"].startswith("ICG") and not is_spare(name))
    check.report("spares", f"{total['cells']} spare cells in {len(planned)} islands, {total['ff']} spare scan "
                 f"flip-flops and {total['icg']} spare clock gates, apart from the design's {design_flops} scan "
                 f"flip-flops and {design_gates} clock gates; {len(used)} listed as used")


def check_spare_clock(check, netlist, name, net, domain):
    """Check that a spare's clock pin hangs on its domain's tree through buffers alone; return its net."""
    if net is None:
        check.expect(False, "spares", f"{name} is untied: input CLK floats")
        return None
    source, pin, inversions = netlist.back_through_buffers(name, "CLK")
    if source == "PIN":
        check.expect(pin == domain and inversions % 2 == 0, "spares",
                     f"{name} takes {pin}{' inverted' if inversions % 2 else ''} at CLK, not {domain}")
    else:
        check.expect(False, "spares", f"{name} has CLK on net {net}, which reaches "
                     f"{f'{source}/{pin}' if source else 'no driver'} before any clock port, not the tree of {domain}")
    return net


def check_layers(check, design, settings):
    def rank(layer):
        return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99
    for kind in ("signal_layers", "clock_layers"):
        low, high = settings[kind]
        check.expect(rank("M1") <= rank(low) <= rank(high) <= rank(TOP_SIGNAL_LAYER), "routing layers",
                     f"{kind} run {low} to {high}, outside M1 to {TOP_SIGNAL_LAYER}")
    check.expect(settings["signal_layers"][0] == LOW_SIGNAL_LAYER, "routing layers",
                 f"signals start on {settings['signal_layers'][0]}, not {LOW_SIGNAL_LAYER}")
    high_wires = sorted({layer for net in design.nets.values() for layer in net["layers"]
                         if rank(layer) > rank(TOP_SIGNAL_LAYER)})
    check.expect(not high_wires, "routing layers", f"signal wires on {high_wires}")
    high_pins = sorted(name for name, pin in design.pins.items()
                       if not pin["special"] and rank(pin["layer"] or "M1") > rank(TOP_SIGNAL_LAYER))
    check.expect(not high_pins, "routing layers", f"signal pins above {TOP_SIGNAL_LAYER}: {high_pins[:5]}")
    check.report("routing layers", f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--size", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spares", required=True, help="spare-cell plan")
    parser.add_argument("--used-spares", required=True, help="spare cells that metal-only fixes consume")
    parser.add_argument("--target", type=float, required=True, help="utilization as sized, the specification's")
    parser.add_argument("--ceiling", type=float, required=True, help="highest utilization of the placed design")
    args = parser.parse_args()

    cells = read_cells(args.lef)
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    with open(args.size) as handle:
        size = json.load(handle)
    with open(args.settings) as handle:
        settings = json.load(handle)
    print(f"check_placed: reading {args.def_file}")
    design = Design(args.def_file)
    unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in cells})
    if unknown:
        sys.exit(f"check_placed: FAIL: cells without a LEF view: {unknown[:5]}")

    columns = plan.get("lane_columns")
    if not isinstance(columns, list) or len(columns) != 4 or any(len(column) != 2 for column in columns):
        sys.exit(f"check_placed: FAIL: {args.floorplan} gives no four lane_columns")
    if "utilization_target" not in size:
        sys.exit(f"check_placed: FAIL: {args.size} gives no utilization_target")
    try:
        plan_cells, regions = read_plan(args.spares)
        planned = planned_cells(plan_cells, regions)
        used = read_used(args.used_spares, planned)
    except PlanError as error:
        sys.exit(f"check_placed: FAIL: spares: {error}")
    print(f"check_placed: reading {args.used_spares}: {len(used)} spare cells listed as used")

    check = Check()
    netlist = Netlist(design, cells)
    check_utilization(check, design, cells, plan, size, args.target, args.ceiling)
    macros = check_macros(check, design, cells, plan)
    check_keepouts(check, design, cells, plan, macros)
    check_pins(check, design, plan)
    check_chains(check, design, netlist, args.chains, planned, used)
    check_spares(check, design, cells, netlist, plan_cells, regions, used)
    check_layers(check, design, settings)

    for failure in check.failures:
        print(f"check_placed: FAIL: {failure}")
    if check.failures:
        print(f"check_placed: {len(check.failures)} targets missed")
        sys.exit(1)
    print("check_placed: PASS: utilization, keep-outs, pins, macros, chains, spare cells and routing layers meet the floorplan")


if __name__ == "__main__":
    main()
