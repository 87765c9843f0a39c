# DEF and LEF reading for the checks

import re


class ReadError(Exception):
    pass


def read_lef_cells(paths):
    """Return {name: (width, height, class)} of the LEF macros and sites, in um."""
    cells = {}
    for path in paths:
        name = None
        properties = False
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif name is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    cells[name] = [None, None, "" if words[0] == "MACRO" else "SITE"]
                elif name and words[0] == "CLASS" and cells[name][2] != "SITE":
                    cells[name][2] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    cells[name][0] = float(words[1])
                    cells[name][1] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    missing = [name for name, cell in cells.items() if cell[0] is None]
    if missing:
        raise ReadError(f"LEF macros without a SIZE: {missing[:5]}")
    return {name: tuple(cell) for name, cell in cells.items()}


class Layout:
    """Components, rows and die of a DEF file."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read DEF {path}: {error}")
        with handle:
            self._read(handle)
        if self.units is None or self.die is None:
            raise ReadError(f"{path} has no UNITS or DIEAREA line")
        if not self.components:
            raise ReadError(f"{path} has no components")

    def _read(self, handle):
        in_components = False
        statement = ""
        for line in handle:
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                statement += " " + text
                if statement.rstrip().endswith(";"):
                    self._component(statement)
                    statement = ""
            elif text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("UNITS DISTANCE MICRONS"):
                self.units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                self.die = [n / self.units for n in numbers]
            elif text.startswith("ROW "):
                self._row(text)
            elif text.startswith("END DESIGN"):
                break

    def _component(self, statement):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{self.path}: unparsed component line: {statement.strip()[:120]}")
        self.components[words[1].replace("\\", "")] = words[2]

    def _row(self, text):
        # ROW name site x y orient DO count BY rows STEP sx sy ;
        words = text.split()
        try:
            x, y = float(words[3]), float(words[4])
            count, lines = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]), float(words[12])
        except (IndexError, ValueError):
            raise ReadError(f"{self.path}: unparsed row line: {text[:120]}")
        self.rows.append((words[2], x / self.units, y / self.units, count, lines,
                          step_x / self.units, step_y / self.units))

    def core(self, cells):
        """Bounding box of the rows in um, each row as tall as its LEF site."""
        if not self.rows:
            raise ReadError(f"{self.path} has no rows")
        boxes = []
        for site, x, y, count, lines, step_x, step_y in self.rows:
            if site not in cells:
                raise ReadError(f"{self.path}: row site {site} is in no LEF")
            width, height = cells[site][0], cells[site][1]
            boxes.append((x, y, x + (count - 1) * step_x + width, y + (lines - 1) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))
