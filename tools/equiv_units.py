#!/usr/bin/env python3
"""Equivalence of release 1.2's changed units with release 1.1's, unit by unit

Each unit is synthesized alone by the project's synthesis script
(tools/synth.tcl, no timing constraints) and proved by the equivalence checker
against the reference of release 1.1's RTL of the same unit, from the unit's
reset, with the clock gates taken as the enables of their flip-flops, and
against the reference of the RTL it was synthesized from. The units of --units
come from the current RTL. Those of --pinned-units, which the current control
law changed, come from the rtl/ folder of --pinned-dir (release 2.0), so that
their proof stays that of release 1.2 and 2.0. Release 1.1's units have no
scan_en input: the exported copy of each listed module gains an unread input
scan_en after its clk port, so that the ports pair, and the job holds scan_en
at 0. Only a proof passes; a unit that ends not equivalent, without an answer
or refused fails the run.
"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv_run import bypass_gates, run  # noqa: E402

MEANING = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "tool failed"}


def add_unread_port(folder, module, port):
    """Give the module of the exported copy an unread input after its clk port"""
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if not name.endswith(".sv"):
            continue
        text = open(path).read()
        header = re.search(r"^module\s+%s\b(.*?)\);" % re.escape(module), text, re.M | re.S)
        if not header:
            continue
        if re.search(r"\b%s\b" % re.escape(port), header.group(0)):
            sys.exit(f"equiv-units: module {module} of {path} has a port {port} already")
        clock = re.search(r"\n(\s*)input\s+logic\s+clk\s*,", header.group(0))
        if not clock:
            sys.exit(f"equiv-units: module {module} of {path} has no input clk to add {port} after")
        at = header.start() + clock.end()
        text = text[:at] + f"\n{clock.group(1)}input  logic {port}, // added for the equivalence job, unread" + text[at:]
        with open(path, "w") as handle:
            handle.write(text)
        print(f"equiv-units: reference copy of {module} ({name}) gains the unread input {port}")
        return
    sys.exit(f"equiv-units: no module {module} in {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", default="",
                        help="units of the current RTL as TOP or TOP:GATE_PATTERN,... (clock gates wired "
                        "through in the netlist)")
    parser.add_argument("--pinned-units", default="", help="units of the pinned release, as --units")
    parser.add_argument("--pinned-dir", default="", help="rtl/ folder of the pinned release")
    parser.add_argument("--pinned-label", default="release 2.0 RTL", help="name of the pinned RTL in the messages")
    parser.add_argument("--only", default="", help="run only this unit, from whichever list names it")
    parser.add_argument("--new-files", required=True, help="the current RTL files, in order")
    parser.add_argument("--old-dir", required=True, help="folder of release 1.1's exported RTL files")
    parser.add_argument("--extra", default="", help="files read with both releases, such as wrappers")
    parser.add_argument("--add-port", default="", help="MODULE:PORT,... inputs added unread to the reference copy")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--hold", default="", help="inputs held constant, as NAME=VALUE")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--template", required=True, help="job against release 1.1's unit")
    parser.add_argument("--own-template", required=True, help="job against the current unit's RTL")
    parser.add_argument("--synth-cmd", required=True)
    parser.add_argument("--ref-cmd", required=True)
    parser.add_argument("--equiv-cmd", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = os.path.realpath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    libs = [os.path.realpath(path) for path in options.libs.split()]
    extra = [os.path.realpath(path) for path in options.extra.split()]
    new_files = [os.path.realpath(path) for path in options.new_files.split()] + extra

    # Release 1.1's files in the current order, with the added ports
    old_dir = os.path.join(work, "release_1_1")
    shutil.copytree(options.old_dir, old_dir)
    for pair in options.add_port.split(","):
        if pair:
            module, port = pair.split(":")
            add_unread_port(old_dir, module, port)

    def same_files(folder, label):
        files = []
        for path in options.new_files.split():
            copy = os.path.join(folder, os.path.basename(path))
            if not os.path.isfile(copy):
                sys.exit(f"equiv-units: {label} has no {os.path.basename(path)}")
            files.append(copy)
        return files + extra

    old_files = same_files(old_dir, "release 1.1")

    # Each unit with the RTL it is synthesized from
    units = [(entry, new_files, "current RTL") for entry in options.units.split()]
    if options.pinned_units:
        if not options.pinned_dir:
            sys.exit("equiv-units: pinned units named without --pinned-dir")
        pinned_files = same_files(os.path.realpath(options.pinned_dir), options.pinned_label)
        units += [(entry, pinned_files, options.pinned_label) for entry in options.pinned_units.split()]
    if options.only:
        units = [unit for unit in units if unit[0].partition(":")[0] == options.only]
        if len(units) != 1:
            sys.exit(f"equiv-units: {options.only} is not named once in --units and --pinned-units")
    if not units:
        sys.exit("equiv-units: no unit to prove")

    held = [pair.split("=") for pair in options.hold.split()]
    results = []
    sources = []
    for entry, unit_files, source in units:
        top, _, patterns = entry.partition(":")
        unit = os.path.join(work, top)
        os.makedirs(unit)
        sources.append(f"{top} ({source})")

        # Synthesize the unit with the project's script
        synth = os.path.join(unit, "synth")
        os.makedirs(synth)
        env = dict(os.environ, SYNTH_TOP=top, SYNTH_FILES=" ".join(unit_files), SYNTH_INCLUDES="",
                   SYNTH_SDC="", SYNTH_LIBS=" ".join(libs), SYNTH_LEFS=options.lefs, SYNTH_RC=options.rc,
                   SYNTH_OUT=synth, SYNTH_THREADS=str(options.threads))
        command = shlex.split(options.synth_cmd)
        print("equiv-units: running " + " ".join(command) + f" for {top} ({source})", flush=True)
        with open(os.path.join(unit, "synth.log"), "w") as log:
            if subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print(open(os.path.join(unit, "synth.log")).read()[-3000:])
                sys.exit(f"equiv-units: FAIL, {top} could not be synthesized")
        netlist = open(os.path.join(synth, "synth.v")).read()
        own_netlist = netlist
        if patterns:
            module = re.search(r"^\s*module\s+%s\b.*?;" % re.escape(top), netlist, re.M | re.S)
            body, count = bypass_gates(netlist[module.end():], patterns.split(","))
            if count == 0:
                sys.exit(f"equiv-units: no clock gate of {top} matches {patterns}")
            print(f"equiv-units: {top}: {count} clock gates matching {patterns} replaced by wires")
            netlist = netlist[:module.end()] + body
        with open(os.path.join(unit, "netlist_release_1_1.v"), "w") as handle:
            handle.write(netlist)
        with open(os.path.join(unit, "netlist_own.v"), "w") as handle:
            handle.write(own_netlist)

        # Two jobs on the unit's netlist: against release 1.1's unit from the reset, and
        # against the unit's own RTL, as make equiv does for the whole design
        for job_name, job_files, template in (("release_1_1", old_files, options.template),
                                              ("own", unit_files, options.own_template)):
            folder = os.path.join(unit, job_name)
            inputs = os.path.join(folder, "in")
            os.makedirs(inputs)
            # The wired-through gates stand only in the job against release 1.1
            shutil.copy(os.path.join(unit, f"netlist_{job_name}.v"), os.path.join(inputs, "netlist.v"))
            shutil.copytree(os.path.join(synth, "stages"), os.path.join(inputs, "stages"))
            command = shlex.split(options.ref_cmd) + ["--top", top]
            for lib in libs:
                command += ["--lib", lib]
            command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
            if run(command + job_files, log=os.path.join(folder, "ref.log")) != 0:
                print(open(os.path.join(folder, "ref.log")).read()[-3000:])
                sys.exit(f"equiv-units: FAIL, the reference of {top} ({job_name}) could not be written")
            findings = open(os.path.join(inputs, "ref.findings")).read().split("\n")
            unknown = [line for line in findings if re.match(r"(x|undriven|full_case|parallel_case|z)\b", line)]
            golden_x = "dont_care" if unknown else "free"

            fields = {
                "TOP": top,
                "GOLDEN_X": golden_x,
                "LIBS": ", ".join(f"'{lib}'" for lib in libs),
                "RESET_CYCLES": str(options.reset_cycles),
                "CLOCKS": "'clk'",
                "CONSTANTS": ", ".join(f"{name}: {value}" for name, value in held),
                "HINTS": "'in/stages'",
                "WALL": str(options.wall),
                "THREADS": str(options.threads),
            }
            job = open(template).read()
            for key, value in fields.items():
                job = job.replace("@" + key + "@", value)
            if re.search(r"@[A-Z_]+@", job):
                sys.exit("equiv-units: unfilled field in the job: " + re.search(r"@[A-Z_]+@", job).group(0))
            with open(os.path.join(folder, "job.yaml"), "w") as handle:
                handle.write(job)

            code = run(shlex.split(options.equiv_cmd) + ["job.yaml"], cwd=folder,
                       log=os.path.join(folder, "equiv.log"))
            lines = open(os.path.join(folder, "equiv.log")).read().split("\n")
            verdict = [line for line in lines if "Verdict:" in line]
            verdict = verdict[-1].split("[eqcheck] ", 1)[-1] if verdict else "no verdict line"
            against = "release 1.1" if job_name == "release_1_1" else "its own RTL"
            print(f"equiv-units: {top} ({source}) against {against}: exit {code}, golden_x {golden_x}: "
                  f"{verdict}", flush=True)
            results.append((f"{top} ({job_name})", source, code, verdict))

    with open(os.path.join(work, "units.txt"), "w") as handle:
        for top, source, code, verdict in results:
            handle.write(f"{top}\t{source}\t{code}\t{verdict}\n")
    failed = [(top, code) for top, _, code, _ in results if code != 0]
    if failed:
        sys.exit("equiv-units: FAIL, " + ", ".join(f"{top} exit {code} ({MEANING.get(code, 'unknown')})"
                                                    for top, code in failed))
    print(f"equiv-units: PASS, {len(results) // 2} units ({', '.join(sources)}): each netlist equals release 1.1's "
          "unit from its reset and the RTL it was synthesized from")


if __name__ == "__main__":
    main()
