#!/usr/bin/env python3
# Scan capture through the clock gates: each gate that takes scan_en at its
# test enable must follow its functional enable in capture, so that an enable
# stuck low is seen (design review R4)

import argparse
import os
import random
import re
import subprocess
import sys

from cell_models import write_cell_models
from layout_views import ReadError
from scan_shift import CLOCKS, LOW_INPUTS, RESETS, escaped, read_chains

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from spare_plan import PlanError, island_cells, island_of, islands, is_spare, planned_cells, read_plan, read_used  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GATE_MASTER = re.compile(r"^ICGx")
FLOP_MASTER = re.compile(r"^SDFH")
MACRO_MASTER = re.compile(r"^fakeram")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
TIE_MASTER = re.compile(r"^TIELO")
TEST_PORTS = ("scan_en", "test_mode")
OUTPUT_PINS = ("Y", "GCLK", "QN", "Q", "L", "H")
HALF_PERIOD_NS = 5
MISMATCHES_SHOWN = 20


def read_netlist(path):
    """Each instance's master and pin-to-net map, and each net's loads and driver"""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name = match.group(1), match.group(2).strip()
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net.strip()}
        if not pins:
            continue
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise ReadError(f"{path} holds no instance")
    loads, drivers = {}, {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return instances, loads, drivers, assigns


def gate_sinks(instances, loads, net):
    """Flip-flops and macros that a gate's output clocks through buffers; inverters change the parity"""
    flops, macros, others, seen = [], [], [], set()
    stack = [(net, 0)]
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if BUFFER_MASTER.match(master):
                stack.append((pins["Y"], parity))
            elif INVERTER_MASTER.match(master):
                stack.append((pins["Y"], parity ^ 1))
            elif FLOP_MASTER.match(master) and pin == "CLK":
                flops.append((name, parity))
            elif MACRO_MASTER.match(master):
                macros.append(name)
            else:
                others.append(f"{name}/{pin} ({master})")
    return flops, macros, others


def test_source(instances, drivers, assigns, net):
    """The port that drives a gate's test enable through buffers and pairs of inverters, or what else does"""
    parity = 0
    for _ in range(64):
        net = assigns.get(net, net)
        if net in TEST_PORTS:
            return net if parity == 0 else f"{net}, inverted"
        if net not in drivers:
            return f"undriven net {net}"
        name, pin = drivers[net]
        master, pins = instances[name]
        if INVERTER_MASTER.match(master):
            parity ^= 1
        elif not BUFFER_MASTER.match(master):
            return f"{name}/{pin} ({master})"
        net = pins["A"]
    return "a chain of more than 64 buffers"


def clock_source(instances, drivers, assigns, net):
    """The clock port that reaches a net through buffers and inverters, or what else drives it"""
    parity = 0
    for _ in range(64):
        net = assigns.get(net, net)
        if net in CLOCKS:
            return net, parity
        if net not in drivers:
            return f"undriven net {net}", parity
        name, pin = drivers[net]
        master, pins = instances[name]
        if INVERTER_MASTER.match(master):
            parity ^= 1
        elif not BUFFER_MASTER.match(master) or "A" not in pins:
            return f"{name}/{pin} ({master})", parity
        net = pins["A"]
    return "a chain of more than 64 buffers", parity


def spare_gate_faults(name, pins, domain, instances, loads, drivers, assigns):
    """Why a spare clock gate is used or untied: inputs on its island's tie cells, output open, clock from its port"""
    island = island_of(name)
    faults = []
    for pin in ("ENA", "SE"):
        if pin not in pins:
            faults.append(f"{name} is untied: input {pin} floats")
            continue
        net = assigns.get(pins[pin], pins[pin])
        source = drivers.get(net)
        if source is None:
            faults.append(f"{name} is untied: input {pin} is on net {net}, which nothing drives")
        elif island_of(source[0]) != island or not TIE_MASTER.match(instances[source[0]][0]):
            faults.append(f"{name} is used: input {pin} is on net {net}, driven by {source[0]}/{source[1]}, "
                          f"not by a tie cell of {island}")
    if "GCLK" in pins and loads.get(pins["GCLK"]):
        used = [f"{load}/{pin}" for load, pin in loads[pins["GCLK"]]]
        faults.append(f"{name} is used: GCLK drives {', '.join(used[:3])}")
    if "CLK" not in pins:
        faults.append(f"{name} is untied: input CLK floats")
    else:
        source, parity = clock_source(instances, drivers, assigns, pins["CLK"])
        if source != domain or parity:
            faults.append(f"{name} takes {source}{' inverted' if parity else ''} at CLK, not {domain} through "
                          "buffers")
    return faults


def spare_uses(name, instances, loads, drivers, assigns):
    """How a spare cell is used: an input off its island's tie cells, a loaded output, a tie net beyond the island"""
    island = island_of(name)
    master, pins = instances[name]
    uses = []
    for pin, net in sorted(pins.items()):
        net = assigns.get(net, net)
        if TIE_MASTER.match(master):
            strangers = [f"{load}/{load_pin}" for load, load_pin in loads.get(net, []) if island_of(load) != island]
            if strangers:
                uses.append(f"its tie net {net} reaches {', '.join(strangers[:3])}")
        elif pin in OUTPUT_PINS:
            if loads.get(net):
                uses.append(f"{pin} drives {', '.join(f'{load}/{load_pin}' for load, load_pin in loads[net][:3])}")
        elif pin != "CLK":
            source = drivers.get(net)
            if source is None or island_of(source[0]) != island or not TIE_MASTER.match(instances[source[0]][0]):
                uses.append(f"input {pin} is on net {net}, driven by {'/'.join(source) if source else 'no cell'}, "
                            f"not by a tie cell of {island}")
    return uses


def check_used_spares(instances, loads, drivers, assigns, used):
    """Faults of the list: a listed spare left unused, and a used spare that is not listed, clock gates aside"""
    faults = []
    for name in sorted(used):
        if name not in instances:
            faults.append(f"{name} is listed as used, but the netlist holds no such cell")
        elif not spare_uses(name, instances, loads, drivers, assigns):
            faults.append(f"{name} is listed as used, but the netlist leaves it tied and open as inserted")
    for name, (master, _) in sorted(instances.items()):
        if is_spare(name) and name not in used and not GATE_MASTER.match(master):
            faults += [f"{name} is used: {use}" for use in spare_uses(name, instances, loads, drivers, assigns)]
    return faults


def check_spare_gates(spare_gates, instances, loads, drivers, assigns, plan_cells, regions, used):
    """Judge the spare clock gates that no fix uses against the plan; return the faults found"""
    planned = islands(regions)
    per_island = [suffix for suffix, master, _ in island_cells(plan_cells) if GATE_MASTER.match(master)]
    wanted = {f"{island}_{suffix}": domain for island, domain in planned for suffix in per_island
              if f"{island}_{suffix}" not in used}
    faults = [f"{name} is a spare clock gate of no planned island" for name in sorted(set(spare_gates) - set(wanted))]
    faults += [f"{name} is missing, a planned spare clock gate" for name in sorted(set(wanted) - set(spare_gates))]
    for name in sorted(set(spare_gates) & set(wanted)):
        faults += spare_gate_faults(name, spare_gates[name], wanted[name], instances, loads, drivers, assigns)
    return faults, len(wanted)


def write_bench(work, chains, summaries, gates, patterns, seed):
    """Write the testbench and its vectors; return the expected counts"""
    count = max(chains) + 1
    longest = max(len(members) for members in chains.values())
    generator = random.Random(seed)
    loads = []
    for _ in range(patterns):
        bits = {chain: [generator.randint(0, 1) for _ in range(longest)] for chain in chains}
        for edge in range(longest):
            word = ["0"] * count
            for chain in chains:
                word[count - 1 - chain] = str(bits[chain][edge])
            loads.append("".join(word))
    with open(os.path.join(work, "loads.mem"), "w") as handle:
        handle.write("\n".join(loads) + "\n")

    # Every flip-flop behind a gate, with its gate's index; forced gates are those on scan_en
    flops, gate_of, forced = [], [], []
    for index, gate in enumerate(gates):
        forced.append(1 if gate["test"] == "scan_en" else 0)
        for name, _ in gate["flops"]:
            flops.append(name)
            gate_of.append(index)
    with open(os.path.join(work, "gate_of.mem"), "w") as handle:
        handle.write("\n".join(f"{index:x}" for index in gate_of) + "\n")
    with open(os.path.join(work, "forced.mem"), "w") as handle:
        handle.write("\n".join(str(value) for value in forced) + "\n")

    flop_count, gate_count = len(flops), len(gates)
    sample_before = "\n".join(f"    d_before[{i}] = dut.{escaped(name)}.D; qn_before[{i}] = dut.{escaped(name)}.QN;"
                              for i, name in enumerate(flops))
    sample_after = "\n".join(f"    qn_after[{i}] = dut.{escaped(name)}.QN;" for i, name in enumerate(flops))
    sample_gates = "\n".join(f"    open_before[{i}] = dut.{escaped(gate['name'])}.ENA | dut.{escaped(gate['name'])}.SE;"
                             for i, gate in enumerate(gates))
    force_gates = "\n".join(f"    force dut.{escaped(gate['name'])}.ENA = 1'b0;"
                            for gate in gates if gate["test"] == "scan_en")
    release_gates = "\n".join(f"    release dut.{escaped(gate['name'])}.ENA;"
                              for gate in gates if gate["test"] == "scan_en")
    ports = "\n".join(f"    .{name}({name})," for name in CLOCKS + RESETS + LOW_INPUTS)
    declarations = "\n".join(f"  reg {name}{'' if name in CLOCKS else ' = 1'};" for name in CLOCKS + RESETS)
    bench = f"""// Generated by checks/scan_capture.py
`timescale 1ns/1ps
module tb;
{declarations}
  reg cfg_req = 0;
  reg cfg_write = 0;
  reg [15:0] cfg_addr = 0;
  reg [31:0] cfg_wdata = 0;
  reg otn_frame = 0;
  reg otn_grant = 0;
  reg [19:0] rx0_data = 0;
  reg [19:0] rx1_data = 0;
  reg [19:0] rx2_data = 0;
  reg [19:0] rx3_data = 0;
  reg rx0_los = 0;
  reg rx1_los = 0;
  reg rx2_los = 0;
  reg rx3_los = 0;
  reg test_mode = 1;
  reg scan_en = 1;
  reg [{count - 1}:0] scan_in = 0;
  wire [{count - 1}:0] scan_out;
  wire [31:0] cfg_rdata;
  wire cfg_ack;
  wire [95:0] otn_data;
  wire [1:0] otn_lane;
  wire otn_valid;

  reg [{count - 1}:0] loads [0:{patterns * longest - 1}];
  reg [15:0] gate_of [0:{flop_count - 1}];
  reg forced [0:{gate_count - 1}];
  reg d_before [0:{flop_count - 1}];
  reg qn_before [0:{flop_count - 1}];
  reg qn_after [0:{flop_count - 1}];
  reg qn_good [0:{flop_count - 1}];
  reg open_before [0:{gate_count - 1}];
  integer detected [0:{gate_count - 1}];
  integer opened [0:{gate_count - 1}];
  reg clock = 0;
  integer pattern;
  integer pass;
  integer edge_number;
  integer i;
  integer errors = 0;
  integer flops_checked = 0;
  integer unknown = 0;
  integer captures = 0;

  davangere_map dut (
{ports}
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .otn_data(otn_data),
    .otn_lane(otn_lane),
    .otn_valid(otn_valid));

  // Start every clock low half a nanosecond in, a falling edge that lets
  // the clock gates' latches take their enables before the first rising edge
  initial begin
    #0.5;
{chr(10).join(f"    {name} = 1'b0;" for name in CLOCKS)}
  end

  // Run every clock at the shift period, in phase
  always #{HALF_PERIOD_NS} clock = ~clock;
  always @(clock) begin
{chr(10).join(f"    {name} = clock;" for name in CLOCKS)}
  end

  task report(input integer flop, input integer gate, input reg wanted);
    begin
      errors = errors + 1;
      if (errors <= {MISMATCHES_SHOWN}) begin
        $display("scan_capture: pattern %0d pass %0d flip-flop %0d behind gate %0d holds QN %b, expected %b",
                 pattern, pass, flop, gate, qn_after[flop], wanted);
      end
    end
  endtask

  task sample_before;
    begin
{sample_before}
{sample_gates}
    end
  endtask

  task sample_after;
    begin
{sample_after}
    end
  endtask

  task force_enables;
    begin
{force_gates}
    end
  endtask

  task release_enables;
    begin
{release_gates}
    end
  endtask

  initial begin
    $readmemb("loads.mem", loads);
    $readmemh("gate_of.mem", gate_of);
    $readmemb("forced.mem", forced);
    for (i = 0; i < {gate_count}; i = i + 1) begin
      detected[i] = 0;
      opened[i] = 0;
    end
    for (pattern = 0; pattern < {patterns}; pattern = pattern + 1) begin
      // Pass 0 captures as built, pass 1 with every scan_en gate's enable forced low
      for (pass = 0; pass < 2; pass = pass + 1) begin
        scan_en = 1;
        for (edge_number = 0; edge_number < {longest}; edge_number = edge_number + 1) begin
          #1 scan_in = loads[pattern * {longest} + edge_number];
          @(posedge clock);
          @(negedge clock);
        end
        // Capture: scan_en falls while the clocks are low, one rising edge on every clock
        #1 scan_en = 0;
        if (pass == 1) force_enables;
        #2 sample_before;
        @(posedge clock);
        #2 sample_after;
        captures = captures + 1;
        for (i = 0; i < {flop_count}; i = i + 1) begin
          flops_checked = flops_checked + 1;
          if (pass == 1 && forced[gate_of[i]]) begin
            // A closed gate: the flip-flop holds what the load put into it
            if (qn_after[i] !== qn_before[i]) report(i, gate_of[i], qn_before[i]);
          end else if (open_before[gate_of[i]] === 1'b1) begin
            if (qn_after[i] !== ~d_before[i]) report(i, gate_of[i], ~d_before[i]);
          end else if (open_before[gate_of[i]] === 1'b0) begin
            if (qn_after[i] !== qn_before[i]) report(i, gate_of[i], qn_before[i]);
          end else begin
            unknown = unknown + 1;
          end
          if (pass == 0) begin
            qn_good[i] = qn_after[i];
            if (open_before[gate_of[i]] === 1'b1) opened[gate_of[i]] = opened[gate_of[i]] + 1;
          end else if (forced[gate_of[i]] && (qn_good[i] === 1'b0 || qn_good[i] === 1'b1)
                       && (qn_after[i] === 1'b0 || qn_after[i] === 1'b1) && qn_good[i] !== qn_after[i]) begin
            detected[gate_of[i]] = detected[gate_of[i]] + 1;
          end
        end
        if (pass == 1) release_enables;
        @(negedge clock);
      end
      $display("scan_capture: pattern %0d captured twice, %0d errors so far", pattern, errors);
    end
    for (i = 0; i < {gate_count}; i = i + 1) begin
      $display("scan_capture: gate %0d forced %0d opened_flops %0d detected_flops %0d", i, forced[i], opened[i],
               detected[i]);
    end
    $display("scan_capture: summary captures %0d flops_checked %0d unknown %0d errors %0d", captures, flops_checked,
             unknown, errors);
    $finish;
  end
endmodule
"""
    with open(os.path.join(work, "tb_scan_capture.v"), "w") as handle:
        handle.write(bench)
    return 2 * patterns, 2 * patterns * flop_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True, help="the kit's Verilog cell model folder")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="the project's own cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim", required=True, help="simulator command that takes a file list and runs tb")
    parser.add_argument("--test-mode-gates", required=True,
                        help="regular expression of the gates whose test enable is test_mode; every other gate's is scan_en")
    parser.add_argument("--spares", required=True, help="spare-cell plan")
    parser.add_argument("--used-spares", required=True, help="spare cells that metal-only fixes consume")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        test_mode_gates = re.compile(args.test_mode_gates)
        if not os.path.isfile(args.netlist):
            raise ReadError(f"no netlist {args.netlist}")
        chains, summaries = read_chains(args.chains)
        instances, loads, drivers, assigns = read_netlist(args.netlist)
        files = write_cell_models(args.kit, args.lef, os.path.join(args.work, "cells.v"))
    except (ReadError, OSError, ValueError, re.error) as error:
        print(f"scan_capture: FAIL: {error}")
        return 1

    # Spares that a fix uses, from the list
    try:
        plan_cells, regions = read_plan(args.spares)
        used = read_used(args.used_spares, planned_cells(plan_cells, regions))
    except PlanError as error:
        print(f"scan_capture: FAIL: {error}")
        return 1
    print(f"scan_capture: {args.used_spares} lists {len(used)} spare cells as used: {', '.join(sorted(used)) or 'none'}")
    faults = check_used_spares(instances, loads, drivers, assigns, used)
    for fault in faults:
        print(f"scan_capture: FAIL: spare {fault}")
    if faults:
        return 1

    # Judge the unlisted spare clock gates by their tie-offs and clock alone; the simulation leaves them out
    spare_gates = {name: pins for name, (master, pins) in instances.items()
                   if GATE_MASTER.match(master) and is_spare(name) and name not in used}
    try:
        faults, planned = check_spare_gates(spare_gates, instances, loads, drivers, assigns, plan_cells, regions, used)
    except PlanError as error:
        print(f"scan_capture: FAIL: {error}")
        return 1
    for fault in faults:
        print(f"scan_capture: FAIL: spare gate {fault}")
    if faults:
        return 1
    print(f"scan_capture: {len(spare_gates)} unused spare clock gates of {planned} planned, each with ENA and SE on "
          "its island's tie cell, GCLK open and CLK on its domain's tree; not simulated")

    # Every clock gate, what it clocks and what drives its test enable; a listed spare gate counts as the design's
    gates = []
    for name, (master, pins) in sorted(instances.items()):
        if not GATE_MASTER.match(master) or is_spare(name) and name not in used:
            continue
        missing = [pin for pin in ("CLK", "ENA", "SE", "GCLK") if pin not in pins]
        if missing:
            print(f"scan_capture: FAIL: {name} ({master}) has no pin {', '.join(missing)}")
            return 1
        flops, macros, others = gate_sinks(instances, loads, pins["GCLK"])
        test = test_source(instances, drivers, assigns, pins["SE"])
        inverted = [flop for flop, parity in flops if parity]
        if others or inverted:
            print(f"scan_capture: FAIL: {name} clocks {', '.join(others[:3] + inverted[:3])}, "
                  "which is neither a flip-flop nor a macro through buffers")
            return 1
        gates.append({"name": name, "master": master, "flops": flops, "macros": macros, "test": test})
    if not gates:
        print(f"scan_capture: FAIL: {args.netlist} holds no clock gate")
        return 1
    strange = 0
    for gate in gates:
        wanted = "test_mode" if test_mode_gates.search(gate["name"]) else "scan_en"
        if gate["test"] != wanted:
            print(f"scan_capture: FAIL: the test enable of {gate['name']} comes from {gate['test']}, not {wanted}")
            strange += 1
    if strange:
        return 1
    register_gates = [gate for gate in gates if gate["flops"]]
    for index, gate in enumerate(register_gates):
        print(f"scan_capture: gate {index} {gate['name']} ({gate['master']}): {len(gate['flops'])} flip-flops, "
              f"test enable {gate['test']}")
    macro_gates = [gate for gate in gates if gate["macros"] and not gate["flops"]]
    for gate in macro_gates:
        print(f"scan_capture: not judged: {gate['name']} clocks only {', '.join(gate['macros'])}, "
              f"test enable {gate['test']}")
    idle = [gate["name"] for gate in gates if not gate["flops"] and not gate["macros"]]
    if idle:
        print(f"scan_capture: FAIL: gates that clock nothing: {', '.join(idle)}")
        return 1

    captures, flop_checks = write_bench(args.work, chains, summaries, register_gates, args.patterns, args.seed)
    print(f"scan_capture: {len(register_gates)} register gates, {sum(len(g['flops']) for g in register_gates)} "
          f"flip-flops, {args.patterns} random loads captured twice each, seed {args.seed}")

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in
                               [os.path.join(args.work, "tb_scan_capture.v")] + files + args.model + [args.netlist]) + "\n")
    command = args.sim.split() + [file_list]
    print(f"scan_capture: running {' '.join(command)}")
    run = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(output)

    summary = re.search(r"scan_capture: summary captures (\d+) flops_checked (\d+) unknown (\d+) errors (\d+)", output)
    rows = {int(m.group(1)): (int(m.group(2)), int(m.group(3)), int(m.group(4))) for m in
            re.finditer(r"scan_capture: gate (\d+) forced (\d) opened_flops (\d+) detected_flops (\d+)", output)}
    for line in output.splitlines():
        if line.startswith("scan_capture:") and not line.startswith("scan_capture: gate "):
            print(line)
    if run.returncode != 0 or summary is None or len(rows) != len(register_gates):
        print(f"scan_capture: FAIL: the simulation ended without its summary, see {args.work}/run.log")
        return 1
    done_captures, checked, unknown, errors = (int(summary.group(n)) for n in range(1, 5))
    if done_captures != captures or checked != flop_checks:
        print(f"scan_capture: FAIL: {done_captures} of {captures} captures and {checked} of {flop_checks} "
              "flip-flop checks were made")
        return 1

    status = 0
    for index, gate in enumerate(register_gates):
        forced, opened, detected = rows[index]
        if forced != (gate["test"] == "scan_en"):
            print(f"scan_capture: FAIL: gate {index} was forced {forced}, but its test enable is {gate['test']}")
            status = 1
            continue
        if gate["test"] == "scan_en":
            verdict = "seen" if detected else "NOT SEEN"
            print(f"scan_capture: gate {index} {gate['name']}: open for {opened} flip-flop captures, "
                  f"enable forced low changed {detected} captured bits: {verdict}")
            if not detected:
                status = 1
        else:
            print(f"scan_capture: gate {index} {gate['name']}: test enable {gate['test']}, open in capture "
                  f"for {opened} flip-flop captures, not forced")
    if unknown:
        print(f"scan_capture: {unknown} flip-flop checks had a gate whose enable was unknown and were not judged")
    if errors:
        print(f"scan_capture: FAIL: {errors} captured bits differ from their gate's enable")
        return 1
    if status:
        print("scan_capture: FAIL: an enable stuck low on a gate marked NOT SEEN changes no captured bit "
              f"in {args.patterns} loads")
        return 1
    forced_count = sum(1 for gate in register_gates if gate["test"] == "scan_en")
    print(f"scan_capture: PASS: every flip-flop behind the {len(register_gates)} register gates captured as its gate's "
          f"enable says, and an enable forced low changed captured bits behind each of the {forced_count} gates "
          "on scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
