#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import random
import re
import subprocess
import sys

from cell_models import write_cell_models
from layout_views import ReadError

CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\S+) (\S+) (scan_in|QN|D) ([01])$")
SUMMARY_LINE = re.compile(r"^# chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] out_parity ([01])$")
CLOCKS = ["clk_otn", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3", "clk_cfg"]
RESETS = ["rst_otn_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n", "rst_cfg_n"]
LOW_INPUTS = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "otn_frame", "otn_grant",
              "rx0_data", "rx1_data", "rx2_data", "rx3_data", "rx0_los", "rx1_los", "rx2_los", "rx3_los"]
HALF_PERIOD_NS = 5
MISMATCHES_SHOWN = 20


def read_chains(path):
    chains = {}
    summaries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = CHAIN_LINE.match(text)
            if match:
                chain, position = int(match.group(1)), int(match.group(2))
                chains.setdefault(chain, []).append((position, match.group(3), match.group(5), int(match.group(6))))
                continue
            match = SUMMARY_LINE.match(text)
            if match:
                chain = int(match.group(1))
                summaries[chain] = {"clock": match.group(2), "length": int(match.group(3)),
                                    "scan_in": int(match.group(4)), "scan_out": int(match.group(5)),
                                    "out_parity": int(match.group(6))}
                continue
            if text.startswith("#") and not text.startswith("# chain ") or text == "# chain position instance clock link parity":
                continue
            raise ReadError(f"{path}:{number}: unparsed line: {text[:120]}")
    if not chains:
        raise ReadError(f"{path} lists no chain")
    for chain, members in chains.items():
        members.sort()
        if [position for position, *_ in members] != list(range(len(members))):
            raise ReadError(f"chain {chain} positions are not 0 to {len(members) - 1}")
        summary = summaries.get(chain)
        if summary is None or summary["length"] != len(members):
            raise ReadError(f"chain {chain} has {len(members)} flip-flops and no summary line that agrees")
        if summary["scan_in"] != chain or summary["scan_out"] != chain:
            raise ReadError(f"chain {chain} is listed on scan_in[{summary['scan_in']}] and scan_out[{summary['scan_out']}]")
        if members[0][2] != "scan_in":
            raise ReadError(f"chain {chain} does not start at its scan input")
        if summary["out_parity"] != members[-1][3] ^ 1:
            raise ReadError(f"chain {chain} out_parity {summary['out_parity']} disagrees with its last flip-flop")
    if set(summaries) != set(chains):
        raise ReadError(f"summary lines for chains {sorted(summaries)}, flip-flops for {sorted(chains)}")
    return chains, summaries


def escaped(name):
    return "\\" + name + " "


def write_bench(work, chains, summaries, seed):
    """Write the testbench and its vectors; return the expected check counts."""
    count = max(chains) + 1
    longest = max(len(members) for members in chains.values())
    edges = 2 * longest
    generator = random.Random(seed)
    bits = {chain: [generator.randint(0, 1) for _ in range(edges)] for chain in chains}

    # Scan input before edge n is bit n - 1; scan output after edge n shows bit n - length
    stimulus, expected, mask = [], [], []
    for edge in range(1, edges + 1):
        stimulus_word, expected_word, mask_word = ["0"] * count, ["0"] * count, ["0"] * count
        for chain, members in chains.items():
            stimulus_word[count - 1 - chain] = str(bits[chain][edge - 1])
            if edge >= len(members):
                expected_word[count - 1 - chain] = str(bits[chain][edge - len(members)] ^ summaries[chain]["out_parity"])
                mask_word[count - 1 - chain] = "1"
        stimulus.append("".join(stimulus_word))
        expected.append("".join(expected_word))
        mask.append("".join(mask_word))
    for name, words in (("stimulus", stimulus), ("expected", expected), ("mask", mask)):
        with open(os.path.join(work, f"{name}.mem"), "w") as handle:
            handle.write("\n".join(words) + "\n")

    # After the first half of the edges, flip-flop p holds bit (half - 1 - p) with its parity, and QN inverts it
    flop_checks = []
    for chain, members in sorted(chains.items()):
        for position, instance, _, parity in members:
            value = bits[chain][longest - 1 - position] ^ parity ^ 1
            flop_checks.append(f"    check_flop(dut.{escaped(instance)}.QN, 1'b{value}, {chain}, {position});")
    out_checks = sum(m.count("1") for m in mask)

    ports = "\n".join(f"    .{name}({name})," for name in CLOCKS + RESETS + LOW_INPUTS)
    declarations = "\n".join(f"  reg {name}{'' if name in CLOCKS else ' = 1'};" for name in CLOCKS + RESETS)
    bench = f"""// Generated by checks/scan_shift.py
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

  reg [{count - 1}:0] stimulus [1:{edges}];
  reg [{count - 1}:0] expected [1:{edges}];
  reg [{count - 1}:0] mask [1:{edges}];
  reg clock = 0;
  integer edge_number;
  integer chain;
  integer errors = 0;
  integer out_checked = 0;
  integer flops_checked = 0;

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
  // the clock gates' latches take test_mode before the first rising edge
  initial begin
    #0.5;
{chr(10).join(f"    {name} = 1'b0;" for name in CLOCKS)}
  end

  // Run every clock at the shift period, in phase
  always #{HALF_PERIOD_NS} clock = ~clock;
  always @(clock) begin
{chr(10).join(f"    {name} = clock;" for name in CLOCKS)}
  end

  task check_flop(input value, input wanted, input integer chain_number, input integer position);
    begin
      flops_checked = flops_checked + 1;
      if (value !== wanted) begin
        errors = errors + 1;
        if (errors <= {MISMATCHES_SHOWN}) begin
          $display("scan_shift: chain %0d position %0d holds QN %b, expected %b", chain_number, position, value, wanted);
        end
      end
    end
  endtask

  task check_flops;
    begin
{chr(10).join(flop_checks)}
    end
  endtask

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    $readmemb("mask.mem", mask);

    // Shift, driving each input bit after a falling edge and reading the outputs before the next one
    for (edge_number = 1; edge_number <= {edges}; edge_number = edge_number + 1) begin
      #1 scan_in = stimulus[edge_number];
      @(posedge clock);
      #{2 * HALF_PERIOD_NS - 6};
      for (chain = 0; chain < {count}; chain = chain + 1) begin
        if (mask[edge_number][chain]) begin
          out_checked = out_checked + 1;
          if (scan_out[chain] !== expected[edge_number][chain]) begin
            errors = errors + 1;
            if (errors <= {MISMATCHES_SHOWN}) begin
              $display("scan_shift: edge %0d scan_out[%0d] is %b, expected %b", edge_number, chain, scan_out[chain],
                       expected[edge_number][chain]);
            end
          end
        end
      end
      if (edge_number == {longest}) begin
        check_flops;
        $display("scan_shift: %0d edges shifted in, %0d flip-flops read, %0d errors so far", edge_number, flops_checked,
                 errors);
      end
      @(negedge clock);
    end
    $display("scan_shift: summary edges %0d out_checked %0d flops_checked %0d errors %0d", {edges}, out_checked,
             flops_checked, errors);
    $finish;
  end
endmodule
"""
    with open(os.path.join(work, "tb_scan_shift.v"), "w") as handle:
        handle.write(bench)
    return edges, out_checks, len(flop_checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True, help="the kit's Verilog cell model folder")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="the project's own cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim", required=True, help="simulator command that takes a file list and runs tb")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.isfile(args.netlist):
            raise ReadError(f"no netlist {args.netlist}")
        chains, summaries = read_chains(args.chains)
        files = write_cell_models(args.kit, args.lef, os.path.join(args.work, "cells.v"))
    except (ReadError, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    print(f"scan_shift: read {args.chains}: {len(chains)} chains, {sum(len(m) for m in chains.values())} flip-flops")
    for chain in sorted(chains):
        summary = summaries[chain]
        print(f"scan_shift: chain {chain} {summary['clock']:<8} length {summary['length']:5d} out_parity {summary['out_parity']}")
    edges, out_checks, flop_checks = write_bench(args.work, chains, summaries, args.seed)
    print(f"scan_shift: {edges} shift edges at {2 * HALF_PERIOD_NS} ns on every clock, test_mode 1, scan_en 1, seed {args.seed}")

    # Compile and run; the kit's timing checks and delays are left out by the simulator command
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in
                               [os.path.join(args.work, "tb_scan_shift.v")] + files + args.model + [args.netlist]) + "\n")
    command = args.sim.split() + [file_list]
    print(f"scan_shift: running {' '.join(command)}")
    run = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith("scan_shift:"):
            print(line)

    # Judge the summary only if every planned check was made
    summary = re.search(r"scan_shift: summary edges (\d+) out_checked (\d+) flops_checked (\d+) errors (\d+)", output)
    if run.returncode != 0 or summary is None:
        print(f"scan_shift: FAIL: the simulation ended without its summary, see {args.work}/run.log")
        return 1
    checked_out, checked_flops, errors = int(summary.group(2)), int(summary.group(3)), int(summary.group(4))
    if checked_out != out_checks or checked_flops != flop_checks:
        print(f"scan_shift: FAIL: {checked_out} of {out_checks} output bits and {checked_flops} of {flop_checks} "
              "flip-flops were checked")
        return 1
    if errors:
        print(f"scan_shift: FAIL: {errors} bits differ")
        return 1
    print(f"scan_shift: PASS: {checked_out} scan output bits and {checked_flops} flip-flops as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
