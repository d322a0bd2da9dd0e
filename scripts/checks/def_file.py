"""Components, rows and outline of a DEF, read up to the end of its components."""

import re

PLACED = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class DefError(Exception):
    pass


def read(path):
    """{'units', 'die', 'rows': [(name, site, x, y, nx, ny, sx, sy)], 'components': {name: (master, x, y, orient)}}.

    Coordinates are in microns. An unplaced component has x and y None.
    """
    design = {"units": None, "die": None, "rows": [], "components": {}}
    statement, inside = "", False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    match = ROW.match(line.strip())
                    if not match:
                        raise DefError(f"{path}: cannot read '{line.strip()}'")
                    name, site, x, y, _, nx, ny, sx, sy = match.groups()
                    design["rows"].append((name, site, int(x), int(y), int(nx), int(ny), int(sx), int(sy)))
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            match = PLACED.match(text)
            parts = text.split()
            if len(parts) < 3 or parts[0] != "-":
                raise DefError(f"{path}: cannot read the component '{text[:80]}'")
            name = parts[1].replace("\\", "")
            if match:
                design["components"][name] = (parts[2], int(match.group(3)), int(match.group(4)), match.group(5))
            else:
                design["components"][name] = (parts[2], None, None, None)
        else:
            raise DefError(f"{path}: no COMPONENTS section, or it is never closed")
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")

    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    design["rows"] = [(name, site, x / scale, y / scale, nx, ny, sx / scale, sy / scale)
                      for name, site, x, y, nx, ny, sx, sy in design["rows"]]
    design["components"] = {name: (master, None if x is None else x / scale, None if y is None else y / scale, orient)
                            for name, (master, x, y, orient) in design["components"].items()}
    return design
