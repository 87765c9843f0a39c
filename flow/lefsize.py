# Cell sizes from LEF

import re


def read_cells(paths):
    cells = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    cells[name]["width"] = float(words[1])
                    cells[name]["height"] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = ""
                elif name and words[0] == "DIRECTION" and cells[name]["pins"]:
                    last = list(cells[name]["pins"])[-1]
                    cells[name]["pins"][last] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def netlist_instances(path, cells):
    """Count instances of each library cell in a flat Verilog netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in cells:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts
