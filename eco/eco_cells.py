#!/usr/bin/env python3
# Lane alarm cells for the layout ECO

import argparse
import os
import re
import sys

ESCAPED = r"\\\S+"
PLAIN = r"[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?"
TOKEN = re.compile(rf"({ESCAPED}|{PLAIN})\s*")
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+({ESCAPED}|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
FLOP_MASTER = re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$")


class EcoError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def read_lef_pins(paths):
    """Return {macro: {pin: direction}} from the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


class Netlist:
    """Flat gate-level netlist: ports, and cells with their pin nets."""

    def __init__(self, path, lef_pins):
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
        if body is None:
            raise EcoError(f"{path}: no module")
        for statement in body.group(1).split(";"):
            if not statement.strip():
                continue
            declared = DECLARATION.match(statement)
            if declared:
                self._declare(declared)
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise EcoError(f"{path}: unparsed statement: {statement.strip()[:120]}")
            self._instance(path, instance, lef_pins)

    def _declare(self, declared):
        kind, high, low, names = declared.groups()
        for name in (net_name(n) for n in names.split(",")):
            if high is not None:
                self.vectors[name] = (int(high), int(low))
            if kind in ("input", "output", "inout"):
                bits = [f"{name}[{bit}]" for bit in self._range(name)] if high is not None else [name]
                for bit in bits:
                    self.ports[bit] = kind
                    if kind == "input":
                        self.driver[bit] = ("port", bit)

    def _range(self, name):
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def _bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            names = []
            for part in TOKEN.findall(inner.replace(",", " ")):
                names.extend(self._bits(part))
            return names
        if not expression:
            return [None]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
            raise EcoError(f"constant {expression} in a connection")
        name = net_name(expression)
        if name in self.vectors and not name.endswith("]"):
            return [f"{name}[{bit}]" for bit in self._range(name)]
        return [name]

    def _instance(self, path, instance, lef_pins):
        master, name, connections = instance.groups()
        name = net_name(name)
        if master not in lef_pins:
            raise EcoError(f"{path}: {name} is a {master}, which no LEF holds")
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            if pin not in lef_pins[master] and f"{pin}[0]" not in lef_pins[master]:
                raise EcoError(f"{path}: {name} ({master}) has no pin {pin}")
            bits = self._bits(expression)
            if len(bits) == 1 and pin in lef_pins[master]:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        directions = {}
        for pin, net in pins.items():
            direction = lef_pins[master].get(pin)
            if direction is None:
                raise EcoError(f"{path}: {name} pin {pin} has no direction in the LEF")
            directions[pin] = direction
            if net is None:
                continue
            if direction == "OUTPUT":
                if net in self.driver:
                    raise EcoError(f"{path}: net {net} has two drivers")
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.cells[name] = {"master": master, "pins": pins, "directions": directions}


def read_registers(path):
    """Return {source: (fate, instance, pin, polarity)} and {instance: source} of a register record."""
    by_source = {}
    by_instance = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise EcoError(f"{path}:{number}: {len(fields)} fields, not 6")
            source, fate, instance, pin, polarity, _ = fields
            if source in by_source:
                raise EcoError(f"{path}:{number}: {source} is listed twice")
            by_source[source] = (fate, instance, pin, polarity)
            if fate == "kept":
                by_instance[instance] = source
    return by_source, by_instance


def read_def_components(path):
    """Return {instance: master} of the COMPONENTS section of a DEF file."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and len(words) >= 3:
                components[words[1]] = words[2]
    if not components:
        raise EcoError(f"{path}: no COMPONENTS")
    return components


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.$:/\\\[\]-]+", text) and not re.search(r"[\[\]$\\]", text):
        return text
    return "{" + text + "}"


class Cones:
    """Fan-in cones of the new registers and of the output ports that read them."""

    def __init__(self, netlist, patched, release, components):
        self.netlist = netlist
        self.patched_by_source, self.patched_by_instance = patched
        self.release_by_source = release[0]
        self.components = components
        self.new_flops = []
        self.gates = set()
        self.references = {}
        self.used = set()

    def find_new_flops(self):
        for source, (fate, instance, pin, polarity) in sorted(self.patched_by_source.items()):
            if fate != "kept" or source in self.release_by_source:
                continue
            cell = self.netlist.cells.get(instance)
            if cell is None:
                raise EcoError(f"new register {source} ({instance}) is not in the patched netlist")
            if not FLOP_MASTER.match(cell["master"]) or pin != "QN" or polarity != "inverted":
                raise EcoError(f"new register {instance} is a {cell['master']} with {pin} {polarity}")
            self.new_flops.append(instance)
        return self.new_flops

    def stop_reference(self, net):
        """Describe a net where a cone stops, or return None if the cone goes on through its driver."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise EcoError(f"net {net} has no driver in the patched netlist")
        if driver[0] == "port":
            return ("port", driver[1])
        _, cell_name, pin = driver
        master = self.netlist.cells[cell_name]["master"]
        if FLOP_MASTER.match(master):
            if cell_name in self.new_flops:
                return ("new", f"{cell_name}/{pin}")
            return ("register", self.existing_register(cell_name, pin), pin)
        if master.startswith("fakeram"):
            database = database_name(cell_name)
            if self.components.get(database) != master:
                raise EcoError(f"macro {cell_name} is not a {master} of the release's database")
            return ("macro", database, pin)
        if master.startswith("ICG") or pin == "GCLK":
            raise EcoError(f"the cone reaches the clock gate {cell_name}, which the ECO cannot copy")
        return None

    def existing_register(self, instance, pin):
        source = self.patched_by_instance.get(instance)
        if source is None:
            raise EcoError(f"register {instance} is in no row of the patched register record")
        fate, release_instance, release_pin, release_polarity = self.release_by_source.get(source, (None,) * 4)
        if fate != "kept":
            raise EcoError(f"register {source} is not kept in release 1.0's record ({fate})")
        _, _, patched_pin, patched_polarity = self.patched_by_source[source]
        if (release_pin, release_polarity) != (patched_pin, patched_polarity) or pin != patched_pin:
            raise EcoError(f"register {source}: release 1.0 gives {release_pin} {release_polarity}, "
                           f"the patched synthesis {patched_pin} {patched_polarity}, the cone reads {pin}")
        database = database_name(release_instance)
        master = self.components.get(database)
        if master is None or not master.startswith("SDFH"):
            raise EcoError(f"register {source} ({database}) is no scan flip-flop of the release's database: {master}")
        return database

    def collect(self, net):
        """Walk back from a net, adding every gate up to the stops."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            stop = self.stop_reference(current)
            if stop is not None:
                self.references[current] = stop
                continue
            _, cell_name, _ = self.netlist.driver[current]
            if cell_name in self.gates:
                continue
            self.gates.add(cell_name)
            cell = self.netlist.cells[cell_name]
            for pin, input_net in cell["pins"].items():
                if cell["directions"][pin] == "OUTPUT":
                    continue
                if input_net is None:
                    raise EcoError(f"{cell_name} pin {pin} is unconnected")
                self.used.add(input_net)
                pending.append(input_net)

    def reads_new_flop(self, net):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            cell = self.netlist.cells[driver[1]]
            if driver[1] in self.new_flops:
                return True
            if FLOP_MASTER.match(cell["master"]) or cell["master"].startswith(("fakeram", "ICG")):
                continue
            for pin, input_net in cell["pins"].items():
                if cell["directions"][pin] != "OUTPUT" and input_net is not None:
                    pending.append(input_net)
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the patched synthesized netlist")
    parser.add_argument("--registers", required=True, help="the patched synthesis's register record")
    parser.add_argument("--release-registers", required=True, help="release 1.0's register record")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.0's final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="alarm_eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lef_pins = read_lef_pins(args.lef)
        netlist = Netlist(args.netlist, lef_pins)
        print(f"eco_cells: {args.netlist}: {len(netlist.cells)} cells, {len(netlist.ports)} port bits")
        cones = Cones(netlist, read_registers(args.registers), read_registers(args.release_registers),
                      read_def_components(args.def_file))
        new_flops = cones.find_new_flops()
        print(f"eco_cells: {len(new_flops)} new registers")

        # Collect the cones of the new registers
        clocks = {}
        for flop in new_flops:
            pins = netlist.cells[flop]["pins"]
            clock_driver = netlist.driver.get(pins.get("CLK"))
            if clock_driver is None or clock_driver[0] != "port":
                raise EcoError(f"new register {flop} is clocked from {pins.get('CLK')}, not from a clock port")
            clocks[flop] = clock_driver[1]
            cones.used.add(pins["D"])
            cones.collect(pins["D"])

        # Collect the cones of the start registers whose next state now reads a new register
        changed = []
        for instance in sorted(netlist.cells):
            cell = netlist.cells[instance]
            if not FLOP_MASTER.match(cell["master"]) or instance in new_flops:
                continue
            if cones.reads_new_flop(cell["pins"]["D"]):
                changed.append(instance)
                cones.used.add(cell["pins"]["D"])
                cones.collect(cell["pins"]["D"])
        changed_names = {instance: cones.existing_register(instance, "QN") for instance in changed}
        print(f"eco_cells: {len(changed)} start registers read a new register: "
              f"{' '.join(changed_names[instance] for instance in changed)}")

        # Collect the cones of the outputs that read a new register
        outputs = sorted(port for port, kind in netlist.ports.items()
                         if kind == "output" and port in netlist.driver and cones.reads_new_flop(port))
        for port in outputs:
            cones.used.add(port)
            cones.collect(port)
        print(f"eco_cells: {len(outputs)} output ports read a new register: {' '.join(outputs)}")
    except (EcoError, OSError) as error:
        print(f"eco_cells: FAIL: {error}")
        return 1

    # Name the copied gates and nets apart from the database's own
    def flat(name):
        return re.sub(r"[\[\]]", "_", name)

    def new_net(net):
        return f"{args.prefix}.{flat(net)}"

    def reference(net):
        stop = cones.references.get(net)
        if stop is None:
            return f"new {tcl_word(new_net(net))}"
        if stop[0] == "port":
            return f"port {tcl_word(stop[1])}"
        if stop[0] == "new":
            return f"new {tcl_word(new_net(net))}"
        return f"{stop[0]} {tcl_word(stop[1])} {stop[2]}"

    lines = [f"# Generated by eco/eco_cells.py from {args.netlist}", ""]
    lines.append("# New flip-flops: name, synthesized master, clock port, pin connections")
    lines.append("set eco_flops {")
    for flop in new_flops:
        pins = netlist.cells[flop]["pins"]
        connections = " ".join(f"{{{pin} {reference(pins[pin])}}}" for pin in ("D", "QN"))
        lines.append(f"  {{{tcl_word(database_name(flop))} {netlist.cells[flop]['master']} {clocks[flop]} {connections}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Copied gates: name, master, pin connections")
    lines.append("set eco_gates {")
    for gate in sorted(cones.gates):
        cell = netlist.cells[gate]
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(cell["pins"].items())
                               if cell["directions"][pin] != "OUTPUT" or net in cones.used)
        lines.append(f"  {{{tcl_word(args.prefix + '.' + flat(gate))} {cell['master']} {connections}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Start registers whose D pin moves to a copied net")
    lines.append("set eco_changed {")
    for instance in changed:
        lines.append(f"  {{{tcl_word(changed_names[instance])} {{D {reference(netlist.cells[instance]['pins']['D'])}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Output ports and the copied net that drives each")
    lines.append("set eco_outputs {")
    for port in outputs:
        lines.append(f"  {{{tcl_word(port)} {reference(port)}}}")
    lines.append("}")

    kinds = {}
    for stop in cones.references.values():
        kinds[stop[0]] = kinds.get(stop[0], 0) + 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    masters = {}
    for gate in cones.gates:
        masters[netlist.cells[gate]["master"]] = masters.get(netlist.cells[gate]["master"], 0) + 1
    print(f"eco_cells: {len(new_flops)} flip-flops and {len(cones.gates)} gates to add, "
          f"{len(changed)} start registers and {len(outputs)} output ports to move onto them")
    print(f"eco_cells: cones stop at {kinds.get('register', 0)} existing register outputs, "
          f"{kinds.get('port', 0)} ports, {kinds.get('macro', 0)} macro outputs and {kinds.get('new', 0)} new register outputs")
    for master, count in sorted(masters.items()):
        print(f"eco_cells:   {master:<28} {count:4d}")
    print(f"eco_cells: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
