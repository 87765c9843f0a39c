# DEF reader for the project's checks

import re

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def unescape(name):
    return name.replace("\\", "")


def _statements(lines):
    """Yield the token lists of the '- ... ;' statements of one section."""
    current = None
    for line in lines:
        for token in TOKEN.findall(line):
            if current is None:
                if token == "-":
                    current = []
                continue
            if token == ";":
                yield current
                current = None
            else:
                current.append(token)


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self._read(path)

    def _read(self, path):
        sections = {}
        section = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.units = float(words[3])
                    elif head == "DIEAREA":
                        numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = tuple(v / self.units for v in (min(xs), min(ys), max(xs), max(ys)))
                    elif head == "ROW":
                        self.rows.append(words)
                    elif head in ("COMPONENTS", "PINS", "NETS"):
                        section = head
                        sections[section] = []
                elif head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                else:
                    sections[section].append(line)

        for tokens in _statements(sections.get("COMPONENTS", [])):
            name, master = unescape(tokens[0]), tokens[1]
            record = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    record["status"] = token
                    record["x"] = float(tokens[index + 2]) / self.units
                    record["y"] = float(tokens[index + 3]) / self.units
                    record["orient"] = tokens[index + 5]
                elif token == "HALO":
                    record["halo"] = tuple(float(v) / self.units for v in tokens[index + 1:index + 5])
            self.components[name] = record

        for tokens in _statements(sections.get("PINS", [])):
            name = unescape(tokens[0])
            record = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "special": False}
            for index, token in enumerate(tokens):
                if token == "NET":
                    record["net"] = unescape(tokens[index + 1])
                elif token == "DIRECTION":
                    record["direction"] = tokens[index + 1]
                elif token == "SPECIAL":
                    record["special"] = True
                elif token == "LAYER" and record["layer"] is None:
                    record["layer"] = tokens[index + 1]
                elif token in ("PLACED", "FIXED") and record["x"] is None:
                    record["x"] = float(tokens[index + 2]) / self.units
                    record["y"] = float(tokens[index + 3]) / self.units
            self.pins[name] = record

        for tokens in _statements(sections.get("NETS", [])):
            name = unescape(tokens[0])
            connections = []
            layers = set()
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")" \
                        and not re.match(r"^-?\d+$|^\*$", tokens[index + 1]):
                    connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
                    index += 4
                    continue
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
                index += 1
            self.nets[name] = {"connections": connections, "layers": layers}
