# Spare-cell plan and island names

import re

SHORT_NAMES = {"INV": "inv", "BUF": "buf", "NAND2": "nand", "NOR2": "nor", "AOI21": "aoi", "OAI21": "oai",
               "XOR2": "xor", "TIELO": "tie", "SDFH": "ff", "ICG": "icg"}
LANES = 4
NORTH_PLACES = 3
SPARE_NAME = re.compile(r"^(spare_(?:register_file\d+|lane[0-3]_(?:north|south)\d+|shared\d+))_([a-z]+)(\d+)$")


class PlanError(Exception):
    pass


def read_plan(path):
    """Cells of one island as (master, count, role) and the island count of each region."""
    cells, regions = [], {}
    try:
        handle = open(path)
    except OSError as error:
        raise PlanError(f"cannot read the spare plan {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) == 4 and words[2].isdigit():
                cells.append((words[1], int(words[2]), words[3]))
            elif words[0] == "islands" and len(words) == 3 and words[2].isdigit():
                regions[words[1]] = int(words[2])
            else:
                raise PlanError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not cells or not regions:
        raise PlanError(f"{path} plans no island")
    return cells, regions


def short_name(master):
    family = re.match(r"^([A-Z]+[0-9]*)x", master)
    if not family or family.group(1) not in SHORT_NAMES:
        raise PlanError(f"spare cell {master} has no short name")
    return SHORT_NAMES[family.group(1)]


def island_cells(cells):
    """Instance suffix, master and role of each cell of an island."""
    return [(f"{short_name(master)}{index}", master, role)
            for master, count, role in cells for index in range(count)]


def islands(regions):
    """Name and clock domain of every planned island."""
    known = {"register_file", "lane_north", "lane_south", "shared"}
    unknown = sorted(set(regions) - known)
    if unknown:
        raise PlanError(f"the plan names unknown regions {unknown}")
    if regions.get("lane_north", 0) not in (0, NORTH_PLACES):
        raise PlanError(f"the plan asks for {regions['lane_north']} north islands a lane, not {NORTH_PLACES}")
    result = [(f"spare_register_file{index}", "clk_cfg") for index in range(regions.get("register_file", 0))]
    for lane in range(LANES):
        for index in range(regions.get("lane_north", 0)):
            result.append((f"spare_lane{lane}_north{index}", "clk_otn" if index == 1 else f"clk_rx{lane}"))
        for index in range(regions.get("lane_south", 0)):
            result.append((f"spare_lane{lane}_south{index}", "clk_otn"))
    result += [(f"spare_shared{index}", "clk_otn") for index in range(regions.get("shared", 0))]
    return result


def is_spare(name):
    return name.startswith("spare_")


def island_of(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def planned_cells(cells, regions):
    """Island, clock domain, master and role of every planned spare cell, by instance name."""
    return {f"{island}_{suffix}": (island, domain, master, role)
            for island, domain in islands(regions) for suffix, master, role in island_cells(cells)}


def read_used(path, planned):
    """Spare cells that a fix consumes: one instance name a line, each a cell of the plan."""
    used = set()
    try:
        handle = open(path)
    except OSError as error:
        raise PlanError(f"cannot read the list of used spares {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1:
                raise PlanError(f"{path}:{number}: unparsed line, not one instance name: {line.strip()}")
            if words[0] not in planned:
                raise PlanError(f"{path}:{number}: {words[0]} is no spare cell of the plan")
            used.add(words[0])
    return used


def spare_chain(island, domain):
    """Scan chain of an island's clock domain in its lane: N for clk_rxN, 4+N for a lane's clk_otn, 8, 9."""
    if island.startswith("spare_register_file"):
        return 9
    if island.startswith("spare_shared"):
        return 8
    lane = int(re.match(r"^spare_lane([0-3])_", island).group(1))
    return lane if domain == f"clk_rx{lane}" else LANES + lane
