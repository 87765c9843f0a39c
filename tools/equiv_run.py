#!/usr/bin/env python3
"""Equivalence check of a gate netlist against the RTL"""

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys

PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]


def run(command, cwd=None, log=None):
    print("equiv: running " + " ".join(shlex.quote(word) for word in command), flush=True)
    with open(log, "w") if log else open(os.devnull, "w") as handle:
        process = subprocess.run(command, cwd=cwd, stdout=handle if log else None,
                                 stderr=subprocess.STDOUT if log else None)
    return process.returncode


def bypass_gates(body, patterns):
    """Replace each clock gate whose instance matches a pattern by a wire from its clock to its output"""
    count = 0

    def replace(match):
        nonlocal count
        name = match.group(2).lstrip("\\").strip()
        if not any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        if "CLK" not in pins or "GCLK" not in pins:
            sys.exit(f"equiv: clock gate {name} has no CLK or GCLK connection")
        count += 1
        return f"assign {pins['GCLK']} = {pins['CLK']};"

    body = re.sub(r"(ICG\w+)\s+(\\?\S+)\s*\((.*?)\)\s*;", replace, body, flags=re.S)
    return body, count


def strip_netlist(source, target, top, ports, bypass=()):
    """Copy the netlist without the named output ports and without physical-only cells"""
    with open(source) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.M | re.S)
    if not module:
        sys.exit(f"equiv: module {top} not found in {source}")

    # Take the ports off the module header and declare them as wires
    names = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv: {source} has no port " + " ".join(missing))
    kept = [name for name in names if name not in ports]
    header = text[module.start():module.start(1)] + ", ".join(kept) + text[module.end(1):module.end()]
    body = text[module.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {source}")

    # Drop taps, fill and decaps, which have no function and no Liberty view
    statements = body.split(";")
    removed = 0
    for index, statement in enumerate(statements):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\)\s*$", statement, re.S)
        if match and any(fnmatch.fnmatch(match.group(1), pattern) for pattern in PHYSICAL_CELLS):
            statements[index] = ""
            removed += 1
    body = ";".join(statement for statement in statements if statement != "")
    if bypass:
        body, bypassed = bypass_gates(body, bypass)
        if bypassed == 0:
            sys.exit(f"equiv: no clock gate of {source} matches " + " ".join(bypass))
        print(f"equiv: {target}: {bypassed} clock gates matching {' '.join(bypass)} replaced by wires")
    with open(target, "w") as handle:
        handle.write(text[:module.start()] + header + body)
    print(f"equiv: {target}: removed ports {' '.join(ports)} and {removed} physical-only cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="inner stages of the synthesis run")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--includes", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports, separated by commas")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--bypass", default="", help="clock gate instances, as patterns, wired through in the netlist")
    parser.add_argument("--hold", default="", help="inputs held constant, as NAME=VALUE")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--ref-cmd", required=True)
    parser.add_argument("--equiv-cmd", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    # Work in the real folder, with every input one folder below it
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(path) for path in options.libs.split()]
    ports = options.remove_ports.split()

    # Write the reference from the RTL
    command = shlex.split(options.ref_cmd) + ["--top", options.top]
    for lib in libs:
        command += ["--lib", lib]
    for folder in options.includes.split():
        command += ["-I", os.path.realpath(folder)]
    for port in ports:
        command += ["--remove-port", port]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    command += [os.path.realpath(path) for path in options.rtl.split()]
    if run(command, log=os.path.join(work, "ref.log")) != 0:
        print(open(os.path.join(work, "ref.log")).read()[-3000:])
        sys.exit("equiv: FAIL, the reference could not be written")
    findings = open(os.path.join(inputs, "ref.findings")).read().split("\n")
    # Let an x of the RTL match any value only where the RTL has one
    unknown = [line for line in findings if re.match(r"(x|undriven|full_case|parallel_case|z)\b", line)]
    for line in unknown:
        print("equiv: reference finding: " + line)
    golden_x = "dont_care" if unknown else "free"
    print(f"equiv: golden_x {golden_x}")

    # Copy the netlist and the synthesis stages
    strip_netlist(options.netlist, os.path.join(inputs, "netlist.v"), options.top, ports, options.bypass.split())
    hints = []
    if os.path.isdir(options.stages):
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")
    else:
        print(f"equiv: no synthesis stages in {options.stages}, the search runs without hints")

    # Fill in the job
    clocks = [clock for clock in options.clocks.split(",") if clock]
    held = [pair.split("=") for pair in options.hold.split()]
    fields = {
        "TOP": options.top,
        "GOLDEN_X": golden_x,
        "LIBS": ", ".join(f"'{lib}'" for lib in libs),
        "CLOCKS": ", ".join(f"'{clock}'" for clock in clocks),
        "CONSTANTS": ", ".join(f"{name}: {value}" for name, value in held),
        "HINTS": ", ".join(f"'{hint}'" for hint in hints),
        "WALL": str(options.wall),
        "THREADS": str(options.threads),
    }
    job = open(options.template).read()
    for key, value in fields.items():
        job = job.replace("@" + key + "@", value)
    if re.search(r"@[A-Z]+@", job):
        sys.exit("equiv: unfilled field in the job: " + re.search(r"@[A-Z]+@", job).group(0))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)
    print(f"equiv: job {os.path.join(work, 'job.yaml')}, netlist {options.netlist}, clocks {' '.join(clocks)}")

    # Run the check; only a proof passes
    code = run(shlex.split(options.equiv_cmd) + ["job.yaml"], cwd=work, log=os.path.join(work, "equiv.log"))
    with open(os.path.join(work, "equiv.log")) as handle:
        tail = handle.read().strip().split("\n")[-15:]
    print("\n".join("equiv: | " + line for line in tail))
    if code != 0:
        meaning = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "tool failed"}
        sys.exit(f"equiv: FAIL, exit {code} ({meaning.get(code, 'unknown')}), log {work}/equiv.log")
    print(f"equiv: PASS, {options.netlist} equals the RTL")


if __name__ == "__main__":
    main()
