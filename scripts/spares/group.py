"""The spare group (flow/common/spare_group.tsv), the level's group sites
(flow/LEVEL/spares.tsv) and where each spare cell lands.

Shared by scripts/spares/plan.py, scripts/checks/spares.py and
scripts/handoff/spares.py, so that all three place a cell the same way as
flow/common/spares.tcl does.
"""

import math
import os
import re

SITE = 0.48
ROW_HEIGHT = 3.78
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPECIAL = {"clock", "scan_en", "chain"}


class PlanError(Exception):
    pass


def lef_widths(lef_path):
    """{master: width in um} from a cell LEF."""
    widths, master = {}, None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "SIZE":
                widths[master] = float(words[1])
                master = None
    return widths


def read_group(path):
    """[(cell, master, row, site, {pin: source})] in file order."""
    cells = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split("\t")
            if len(words) != 5:
                raise PlanError(f"{path}:{number}: want 5 tab-separated fields, got {len(words)}")
            cell, master, row, site, pins = words
            ties = {}
            if pins != "-":
                for item in pins.split():
                    pin, _, source = item.partition("=")
                    if not pin or not source:
                        raise PlanError(f"{path}:{number}: cannot read the pin '{item}'")
                    ties[pin] = source
            cells.append((cell, master, int(row), int(site), ties))
    names = [cell[0] for cell in cells]
    if len(set(names)) != len(names):
        raise PlanError(f"{path}: a cell name is used twice")
    tie_cells = {cell[0] for cell in cells if cell[1] in TIES}
    for cell, _, _, _, ties in cells:
        for pin, source in ties.items():
            if source not in tie_cells and source not in SPECIAL:
                raise PlanError(f"{path}: {cell}/{pin} is tied to '{source}', which is no tie cell of the group")
    return cells


def footprint(cells, widths):
    """Width in sites and number of rows of one group."""
    sites, rows = 0, 0
    for _, master, row, site, _ in cells:
        if master not in widths:
            raise PlanError(f"no LEF width for {master}")
        sites = max(sites, site + round(widths[master] / SITE))
        rows = max(rows, row + 1)
    return sites, rows


def read_plan(path):
    """[(group, x, y, orient, clock)] from flow/LEVEL/spares.tsv; x and y in um."""
    groups = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 5:
                raise PlanError(f"{path}:{number}: want group, x, y, orientation and clock")
            groups.append((words[0], float(words[1]), float(words[2]), words[3], words[4]))
    if not groups:
        raise PlanError(f"{path}: no group")
    return groups


def flipped(orient):
    return {"N": "FS", "FS": "N"}[orient]


def cell_sites(group, cells):
    """{instance: (master, x, y, orient)} of one planned group, in um.

    Row 0 has the anchor row's orientation, row 1 the other one, as the rows
    alternate."""
    name, x0, y0, orient, _ = group
    placed = {}
    for cell, master, row, site, _ in cells:
        placed[f"spare_{name}_{cell}"] = (master, round(x0 + site * SITE, 3), round(y0 + row * ROW_HEIGHT, 3),
                                          orient if row % 2 == 0 else flipped(orient))
    return placed


def instance_name(group, cell):
    return f"spare_{group}_{cell}"


def row_points(rows, step=5.0):
    """Points on the centre line of every row, every step um and at both ends."""
    points = []
    for _, _, x, y, nx, _, sx, _ in rows:
        length = nx * sx
        centre = y + ROW_HEIGHT / 2
        count = max(1, math.ceil(length / step))
        for index in range(count + 1):
            points.append((x + length * index / count, centre))
    return points


def coverage(points, sites_by_master):
    """{master: (distance, point)}: the largest distance from a row point to the
    nearest cell of that master (cell centres, um)."""
    try:
        import numpy
    except ImportError:
        numpy = None
    result = {}
    for master, centres in sites_by_master.items():
        if numpy is not None:
            grid = numpy.array(points)
            cells = numpy.array(centres)
            nearest = numpy.full(len(grid), numpy.inf)
            for cx, cy in cells:
                nearest = numpy.minimum(nearest, numpy.hypot(grid[:, 0] - cx, grid[:, 1] - cy))
            index = int(numpy.argmax(nearest))
            result[master] = (float(nearest[index]), tuple(float(value) for value in grid[index]))
            continue
        worst, where = -1.0, None
        for px, py in points:
            nearest = min(math.hypot(px - cx, py - cy) for cx, cy in centres)
            if nearest > worst:
                worst, where = nearest, (px, py)
        result[master] = (worst, where)
    return result


def centres(plan, cells, widths):
    """{master: [(x, y)]} of the cell centres of every planned group."""
    by_master = {}
    for group in plan:
        for _, (master, x, y, _) in cell_sites(group, cells).items():
            by_master.setdefault(master, []).append((x + widths[master] / 2, y + ROW_HEIGHT / 2))
    return by_master


def read_limits(path):
    """Settings of a level's spare plan (flow/LEVEL/spare_grid.txt):
    {'distance_um': float, 'snap_um': float, 'grids': [...],
     'register_distance_um': float or None, 'register_logic': [instance, ...]}"""
    settings = {"distance_um": None, "snap_um": 60.0, "grids": [], "register_distance_um": None,
                "register_logic": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "distance_um" and len(words) == 2:
                settings["distance_um"] = float(words[1])
            elif words[0] == "snap_um" and len(words) == 2:
                settings["snap_um"] = float(words[1])
            elif words[0] == "register_distance_um" and len(words) == 2:
                settings["register_distance_um"] = float(words[1])
            elif words[0] == "register_logic" and len(words) > 1:
                settings["register_logic"] += words[1:]
            elif words[0] == "grid" and len(words) == 9:
                name, clock = words[1], words[2]
                x0, y0, dx, dy = (float(value) for value in words[3:7])
                nx, ny = int(words[7]), int(words[8])
                settings["grids"].append((name, clock, x0, y0, dx, dy, nx, ny))
            else:
                raise PlanError(f"{path}:{number}: cannot read '{line}'")
    if settings["distance_um"] is None or not settings["grids"]:
        raise PlanError(f"{path}: needs distance_um and at least one grid")
    if (settings["register_distance_um"] is None) != (not settings["register_logic"]):
        raise PlanError(f"{path}: register_distance_um and register_logic go together")
    return settings


def register_cells(components, widths, units):
    """{name: (x, y)} centres of the placed standard cells whose names begin
    with one of the instance names in units (u_record_out.state_reg, or with
    a slash as the divider)."""
    prefixes = tuple(unit + divider for unit in units for divider in "./")
    found = {}
    for name, (master, x, y, _) in components.items():
        if x is not None and master in widths and name.startswith(prefixes):
            found[name] = (x + widths[master] / 2, y + ROW_HEIGHT / 2)
    return found


def register_reach(logic, sites_by_master):
    """{master: (distance, cell)}: the register-logic cell farthest from the
    nearest spare of that master."""
    names = sorted(logic)
    reach = coverage([logic[name] for name in names], sites_by_master)
    where = {point: name for name, point in logic.items()}
    return {master: (distance, where[point]) for master, (distance, point) in reach.items()}


def default_paths(root, level):
    return (os.path.join(root, "flow", "common", "spare_group.tsv"),
            os.path.join(root, "flow", level, "spares.tsv"),
            os.path.join(root, "flow", level, "spare_grid.txt"))


NAME = re.compile(r"^spare_(g\d+)_(\w+)$")


def read_connections(path):
    """[(instance, pin, net)] of a metal-only change's list (eco/NAME.tsv), in file order."""
    rows, seen = [], {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = [word.strip() for word in line.rstrip("\n").split("\t")]
            if len(words) != 3 or not all(words):
                raise PlanError(f"{path}:{number}: want instance, pin and net, tab separated")
            key = (words[0], words[1])
            if key in seen:
                raise PlanError(f"{path}:{number}: {words[0]}/{words[1]} is listed again (line {seen[key]})")
            seen[key] = number
            rows.append(tuple(words))
    if not rows:
        raise PlanError(f"{path}: no connection")
    return rows
