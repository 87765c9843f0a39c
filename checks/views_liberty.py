#!/usr/bin/env python3
# Timing models against the flat routed block

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

# The model holds one table per port, clock and check, the worst over every
# register behind the port, so it may read a few ps pessimistic where those
# registers differ. It must never read optimistic beyond rounding.
OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 15.0

CORNER_ORDER = ("ss", "tt", "ff")


def fail(message):
    print(f"views_liberty: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def group_body(text, start):
    """Return the text inside the braces that open at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("a Liberty group is not closed")


def read_model(path):
    """Return the library's attributes and {pin: [(related pin, timing type, largest value)]}."""
    text = read_text(path)
    head = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not head:
        fail(f"{path} holds no library group")
    attributes = {"library": head.group(1).strip('"')}
    for key in ("nom_voltage", "nom_temperature", "time_unit"):
        match = re.search(rf"^\s*{key}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
        if not match:
            fail(f"{path} has no {key}")
        attributes[key] = match.group(1).strip()
    cells = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    attributes["cell"] = cells[0].group(1)

    pins = {}
    clocks = set()
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        body = group_body(text, match.start())
        if re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            clocks.add(name)
        arcs = []
        for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M):
            arc = group_body(body, timing.start())
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind:
                fail(f"{path}: pin {name} has a timing group without a timing_type")
            values = [float(v) for table in re.findall(r"values\s*\(([^;]*)\)\s*;", arc)
                      for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table)]
            if not values:
                fail(f"{path}: pin {name} has a {kind.group(1)} arc without values")
            arcs.append((related.group(1) if related else name, kind.group(1), max(values)))
        pins[name] = arcs
    if not pins:
        fail(f"{path} holds no pins")
    return attributes, pins, clocks


def port_declarations(netlist):
    """Return the top module's port declarations, supplies left out."""
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;", line)
            if match:
                if match.group(3) not in ("VDD", "VSS"):
                    ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif re.match(r"\s*(wire|assign)\b", line):
                break
    if not ports:
        fail(f"no port declarations in {netlist}")
    return ports


def statements(text):
    """Join the continued lines of an SDC file."""
    return text.replace("\\\n", " ").split("\n")


def run_side(args, side, environment, log):
    environment = dict(os.environ, CHECK_SIDE=side, **environment)
    command = shlex.split(args.sta) + ["checks/views_timing.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = read_text(log)
    for line in text.splitlines():
        if line.startswith("views_timing:"):
            print(line)
    if result.returncode != 0 or "views_timing: FAIL" in text:
        fail(f"the {side} timing did not finish, see {log}")


def read_slacks(path):
    slacks = {}
    for line in read_text(path).splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if len(words) != 4:
            fail(f"{path}: unparsed line: {line}")
        slacks[words[0]] = (words[1], words[2], words[3])
    if not slacks:
        fail(f"{path} holds no ports")
    return slacks


def corner_files(items, kind):
    """Return {corner: file} from CORNER=FILE arguments, one file for each corner."""
    files = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner in files:
            fail(f"two {kind} files for {corner}")
        files[corner] = path
    if sorted(files) != sorted(CORNER_ORDER):
        fail(f"the {kind} files are for {sorted(files)}, not for {list(CORNER_ORDER)}")
    return files


def count_nets(path, design):
    """Return the nets of a whole SPEF file of the design, failing on a header or end that is not one."""
    nets = 0
    last = ""
    try:
        with open(path, errors="replace") as handle:
            header = handle.readline()
            name = handle.readline()
            for line in handle:
                if line.startswith("*D_NET "):
                    nets += 1
                if line.strip():
                    last = line.strip()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not header.startswith("*SPEF"):
        fail(f"{path} does not begin as a SPEF file")
    if name.split() != ["*DESIGN", f'"{design}"']:
        fail(f"{path} is not the parasitics of {design}: {name.strip()}")
    if nets == 0 or last != "*END":
        fail(f"{path} holds {nets} nets and ends with '{last[:40]}', not with a whole net")
    return nets


def compare(corner, flat, model, delayed_inputs):
    """Return the port checks compared, the worst difference each way, the inputs left unclocked and the faults."""
    faults = []
    compared = 0
    unclocked = []
    worst = {"optimistic": (0.0, ""), "pessimistic": (0.0, "")}
    for port in sorted(flat):
        direction = flat[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            block_slack, model_slack = flat[port][index], model[port][index]
            if block_slack == "none" and model_slack == "none":
                continue
            if model_slack == "none" and direction == "input" and port not in delayed_inputs:
                unclocked.append(port)
                continue
            if "none" in (block_slack, model_slack):
                faults.append(f"{corner}: {port} {check}: block {block_slack} ps, model {model_slack} ps")
                continue
            difference = float(model_slack) - float(block_slack)
            compared += 1
            side = "optimistic" if difference > 0 else "pessimistic"
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, f"{port} {check}")
            if difference > OPTIMISTIC_PS or -difference > PESSIMISTIC_PS:
                faults.append(f"{corner}: {port} {check}: block {block_slack} ps, model {model_slack} ps, "
                              f"{difference:+.2f} ps")
    return compared, worst, sorted(set(unclocked)), faults


def counted(number, noun):
    """Return the number with its noun, in the plural unless it is one."""
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def spoken(names):
    """Join names as a sentence does: ss, tt and ff."""
    names = list(names)
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--jobs", type=int, default=1, help="corners timed at once")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    os.makedirs(args.work, exist_ok=True)

    # Read every corner's model
    libraries = corner_files(args.lib, "model")
    parasitics = corner_files(args.spef, "parasitics")
    models = {}
    for corner in CORNER_ORDER:
        path = libraries[corner]
        models[corner] = (path,) + read_model(path)
        attributes = models[corner][1]
        print(f"views_liberty: {corner}: {path}: cell {attributes['cell']}, {len(models[corner][2])} pins, "
              f"{attributes['nom_voltage']} V, {attributes['nom_temperature']} C")
        if attributes["cell"] != models["ss"][1]["cell"]:
            fail(f"the {corner} model is of {attributes['cell']}, the ss model of {models['ss'][1]['cell']}")
        if attributes["library"] != f"{attributes['cell']}_{corner}":
            fail(f"{path} holds the library {attributes['library']}, not the {corner} model")

    # Check that each corner's parasitics are a whole file of the block
    top = models["ss"][1]["cell"]
    nets = {corner: count_nets(parasitics[corner], top) for corner in CORNER_ORDER}
    for corner in CORNER_ORDER:
        print(f"views_liberty: {corner}: {parasitics[corner]}: {nets[corner]} nets")
    if len(set(nets.values())) != 1:
        fail(f"the corners' parasitics hold different nets: {nets}")

    # Check that the corners are in order and hold the same arcs
    voltages = [float(models[corner][1]["nom_voltage"]) for corner in CORNER_ORDER]
    if not voltages[0] < voltages[1] < voltages[2]:
        fail(f"the nominal voltages of {CORNER_ORDER} are {voltages}, not rising")
    slow_arcs = {(pin, related, kind) for pin, arcs in models["ss"][2].items() for related, kind, _ in arcs}
    for corner in CORNER_ORDER[1:]:
        arcs = {(pin, related, kind) for pin, arcs in models[corner][2].items() for related, kind, _ in arcs}
        if arcs != slow_arcs:
            fail(f"the {corner} model's arcs differ from the ss model's: "
                 f"{sorted(arcs ^ slow_arcs)[:5]}")
        if models[corner][3] != models["ss"][3]:
            fail(f"the {corner} model's clock pins differ from the ss model's")

    # Check that each clock-to-output arc is faster at each faster corner, which
    # fails when several corners shared one session
    outputs = 0
    for pin, arcs in models["ss"][2].items():
        for related, kind, _ in arcs:
            if kind not in ("rising_edge", "falling_edge"):
                continue
            delays = [max(value for r, k, value in models[corner][2][pin] if (r, k) == (related, kind))
                      for corner in CORNER_ORDER]
            if not delays[0] > delays[1] > delays[2]:
                fail(f"clock-to-output {related} -> {pin} is {delays} ps at {CORNER_ORDER}, not falling")
            outputs += 1
    print(f"views_liberty: {outputs} clock-to-output arcs fall from ss to tt to ff")

    # Check the clocks against the constraints
    sdc_lines = statements(read_text(args.sdc))
    clocks = {}
    for line in sdc_lines:
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports (?:\{([^}]*)\}|([^\s\]{}]+))\]", line)
        if match:
            clocks[match.group(3) or match.group(4)] = float(match.group(2))
    if not clocks:
        fail(f"{args.sdc} creates no clock")
    for corner in CORNER_ORDER:
        pins = models[corner][2]
        for port in clocks:
            if port not in models[corner][3]:
                fail(f"{port} is no clock pin of the {corner} model")
            kinds = {kind for _, kind, _ in pins[port]}
            missing = {"min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width"} - kinds
            if missing:
                fail(f"the {corner} model has no {sorted(missing)} on {port}")
    print(f"views_liberty: every model has the clock pins {sorted(clocks)} with their insertion, period and pulse width")

    # Time the flat block: the handed constraints without the driving cell, which
    # the models leave out, and with each port's delay from its clock port
    flat_sdc = os.path.join(args.work, "flat.sdc")
    model_sdc = os.path.join(args.work, "model.sdc")
    wrapper = os.path.join(args.work, "wrapper.v")
    delayed_inputs = set()
    flat_lines = []
    model_lines = []
    for line in sdc_lines:
        if line.startswith("set_driving_cell"):
            continue
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        flat_lines.append(line)
        command = line.split(" ", 1)[0]
        if command in ("create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_load"):
            model_lines.append(line)
        elif command == "set_false_path" and "get_pins" not in line and "get_cells" not in line:
            model_lines.append(line)
        elif command == "set_timing_derate" and "[" not in line:
            model_lines.append(line)
        if command == "set_input_delay":
            port = re.search(r"\[get_ports (?:\{([^}]*)\}|([^\s\]{}]+))\]\s*$", line)
            if not port:
                fail(f"{args.sdc}: unparsed input delay: {line}")
            delayed_inputs.add(port.group(1) or port.group(2))
    model_lines.append("set_propagated_clock [all_clocks]")
    with open(flat_sdc, "w") as handle:
        handle.write("\n".join(flat_lines) + "\n")
    with open(model_sdc, "w") as handle:
        handle.write("\n".join(model_lines) + "\n")
    plain_sdc = os.path.join(args.work, "model_underated.sdc")
    with open(plain_sdc, "w") as handle:
        handle.write("\n".join(line for line in model_lines if not line.startswith("set_timing_derate")) + "\n")

    ports = port_declarations(args.netlist)
    with open(wrapper, "w") as handle:
        handle.write(f"module views_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width} {name};\n")
        handle.write(f"  {top} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});\nendmodule\n")

    # Time the flat block with each corner's cells and parasitics, and the model of that
    # corner, the corners side by side
    def time_corner(corner):
        print(f"views_liberty: {corner}: timing the flat block with the {corner} cells and {parasitics[corner]}")
        outputs = {name: os.path.join(args.work, f"{corner}_{name}_slack.txt")
                   for name in ("flat", "model", "model_underated")}
        flat_log = os.path.join(args.work, f"{corner}_flat.log")
        run_side(args, "flat", {"CHECK_NETLIST": args.netlist, "CHECK_TOP": top, "CHECK_SDC": flat_sdc,
                                "CHECK_CORNER": corner, "CHECK_SPEF": parasitics[corner],
                                "CHECK_OUT": outputs["flat"]}, flat_log)
        for name, sdc in (("model", model_sdc), ("model_underated", plain_sdc)):
            run_side(args, "model", {"CHECK_NETLIST": wrapper, "CHECK_TOP": "views_top", "CHECK_SDC": sdc,
                                     "CHECK_CORNER": corner, "CHECK_LIBERTY": models[corner][0],
                                     "CHECK_OUT": outputs[name]}, os.path.join(args.work, f"{corner}_{name}.log"))
        match = re.search(r"^views_timing: \w+ flat: read .*, (\d+) drivers unannotated$", read_text(flat_log), re.M)
        if not match:
            fail(f"no count of unannotated drivers in {flat_log}")
        return int(match.group(1)), {name: read_slacks(output) for name, output in outputs.items()}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        timed = dict(zip(CORNER_ORDER, pool.map(time_corner, CORNER_ORDER)))

    faults = []
    unannotated = {}
    for corner in CORNER_ORDER:
        unannotated[corner], slacks = timed[corner]
        flat, model, plain = slacks["flat"], slacks["model"], slacks["model_underated"]
        if sorted(flat) != sorted(model):
            fail(f"the {corner} model's ports differ from the block's: {sorted(set(flat) ^ set(model))[:5]}")

        # Compare each port's worst setup and hold slack
        compared, worst, unclocked, corner_faults = compare(corner, flat, model, delayed_inputs)
        if compared == 0:
            fail(f"no port check of the {corner} model was compared")

        # Report, without judging it, what the block's derates change on the model
        shifts = [(float(plain[port][index]) - float(flat[port][index]), port, check)
                  for port in flat for index, check in ((1, "setup"), (2, "hold"))
                  if "none" not in (flat[port][index], plain.get(port, ("", "none", "none"))[index])]
        if shifts:
            shift, port, check = max(shifts)
            print(f"views_liberty: {corner}: without the block's derates on it the model reads up to {shift:+.2f} ps "
                  f"({port} {check})")

        print(f"views_liberty: {corner}: {compared} port checks compared against the flat block")
        for side in ("optimistic", "pessimistic"):
            difference, where = worst[side]
            print(f"views_liberty: {corner}: most {side} model slack {difference:+.2f} ps ({where or 'none'})")
        if unclocked:
            print(f"views_liberty: {corner}: not compared, asynchronous inputs with no input delay: {' '.join(unclocked)}")
        if corner_faults:
            print(f"views_liberty: {corner}: {counted(len(corner_faults), 'port check')} beyond +{OPTIMISTIC_PS} / "
                  f"-{PESSIMISTIC_PS} ps")
        faults += corner_faults

    # Judge every corner
    if len(set(unannotated.values())) != 1:
        fail(f"the corners' parasitics leave different drivers unannotated: {unannotated}")
    if faults:
        for fault in faults[:30]:
            print(f"views_liberty: {fault}")
        failed = [corner for corner in CORNER_ORDER if any(fault.startswith(f"{corner}:") for fault in faults)]
        verb = "differs" if len(faults) == 1 else "differ"
        fail(f"{counted(len(faults), 'port check')} of the {spoken(failed)} model{'s' if len(failed) > 1 else ''} "
             f"{verb} from the flat block beyond +{OPTIMISTIC_PS} / -{PESSIMISTIC_PS} ps")
    print(f"views_liberty: PASS: the {spoken(CORNER_ORDER)} models agreed with the flat block port by port, "
          f"within +{OPTIMISTIC_PS} / -{PESSIMISTIC_PS} ps")


if __name__ == "__main__":
    main()
