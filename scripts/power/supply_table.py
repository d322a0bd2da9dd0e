#!/usr/bin/env python3
"""Supply current and power of every level and the whole block at the typical, fast and slow corners."""

import argparse
import json
import re
import sys
from pathlib import Path

GRADES = [("", "115.2 MHz"), ("_g128", "128 MHz")]
TYPICAL = "typ_1p20V_25C"
FAST = "fast_1p32V_m40C"
SLOW = "slow_1p08V_125C"
CORNERS = [TYPICAL, FAST, SLOW]
PARTITIONS = {"lpc_top": 4, "lpc_top_r32": 2}
# The typical session must repeat sign-off's figure this closely
AGREEMENT = 0.01
# A session with more pins than this share left without activity read the wrong scope
UNANNOTATED_SHARE = 0.05


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    return path


def voltage(corner):
    found = re.search(r"_(\d+)p(\d+)V_", corner)
    if not found:
        raise Failure(f"{corner}: no supply voltage in the corner's name")
    return float(f"{found[1]}.{found[2]}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}:{line_number}: '{text}' is not a number")


def read_session(path):
    """Totals in W (internal, switching, leakage, total) and each block instance's."""
    session = {"blocks": {}}
    with open(need(path)) as report:
        for line_number, line in enumerate(report, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "corner" and words[2] == "top":
                session["corner"], session["top"] = words[1], words[3]
            elif len(words) == 4 and words[0] == "pins" and words[2] == "without_activity":
                session["pins"] = int(number(words[1], path, line_number))
                session["unannotated"] = int(number(words[3], path, line_number))
            elif len(words) == 5 and words[0] == "total_w":
                session["total"] = [number(word, path, line_number) for word in words[1:]]
            elif len(words) == 6 and words[0] == "block":
                session["blocks"][words[1]] = [number(word, path, line_number) for word in words[2:]]
            else:
                raise Failure(f"{path}:{line_number}: unparsed line")
    for key in ("corner", "pins", "total"):
        if key not in session:
            raise Failure(f"{path}: no {key} line")
    if session["pins"] == 0 or session["unannotated"] > UNANNOTATED_SHARE * session["pins"]:
        raise Failure(f"{path}: {session['unannotated']} of {session['pins']} pins without activity")
    return session


def read_signoff_power(folder):
    path = need(folder / "report.json")
    try:
        return float(json.loads(path.read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no power_mw figure")


def own_power(session, level, path):
    """The level's own power in W by component, leaving out its hardened blocks."""
    expected = PARTITIONS.get(level, 0)
    if len(session["blocks"]) != expected:
        raise Failure(f"{path}: {len(session['blocks'])} partition instances where {level} has {expected}")
    own = list(session["total"])
    for block in session["blocks"].values():
        own = [whole - part for whole, part in zip(own, block)]
    return own


def grade_figures(signoff, sessions, suffix):
    """Rows of one grade: name, then mW at the typical corner, the fast corner and the slow corner's leakage."""
    part_config = "lpc_part" + suffix
    part = {corner: read_session(sessions / part_config / f"{corner}.txt") for corner in CORNERS}
    part_signoff = read_signoff_power(signoff / part_config)
    checks = [(part_config, part_signoff, part[TYPICAL]["total"][3] * 1e3, part[TYPICAL])]
    rows = [("lpc_part, one partition", part_signoff, part[FAST]["total"][3] * 1e3,
             part[SLOW]["total"][2] * 1e3)]

    for level, count in PARTITIONS.items():
        config = level + suffix
        own = {}
        for corner in CORNERS:
            path = sessions / config / f"{corner}.txt"
            session = read_session(path)
            if session["top"] != level:
                raise Failure(f"{path}: session of {session['top']}, not {level}")
            own[corner] = own_power(session, level, path)
            if corner == TYPICAL:
                typical_session = session
        whole_signoff = read_signoff_power(signoff / config)
        own_signoff = whole_signoff - count * part_signoff
        checks.append((config, own_signoff, own[TYPICAL][3] * 1e3, typical_session))
        rows.append((f"{level}, own cells", own_signoff, own[FAST][3] * 1e3, own[SLOW][2] * 1e3))
        rows.append((f"{level}, whole block ({count} partitions)", whole_signoff,
                     (own[FAST][3] + count * part[FAST]["total"][3]) * 1e3,
                     (own[SLOW][2] + count * part[SLOW]["total"][2]) * 1e3))

    for config, expected, measured, session in checks:
        if abs(measured - expected) > AGREEMENT * expected:
            raise Failure(f"{config}: the typical session gives {measured:.3f} mW where sign-off gives {expected:.3f} mW")
    return rows, checks


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off runs")
    parser.add_argument("--sessions", required=True, type=Path, help="folder of the corner sessions")
    arguments = parser.parse_args()

    try:
        grades = [(title, *grade_figures(arguments.signoff, arguments.sessions, suffix))
                  for suffix, title in GRADES]
    except (Failure, OSError) as failure:
        print(f"power-supply: {failure}", file=sys.stderr)
        return 1

    typical_volts, fast_volts, slow_volts = (voltage(corner) for corner in CORNERS)
    out = ["Supply current and power", "========================", ""]
    out.append(f"Current is power over the corner's supply: {typical_volts:.2f} V typical ({TYPICAL}), "
               f"{fast_volts:.2f} V fast ({FAST}) and {slow_volts:.2f} V slow ({SLOW}). "
               "The typical figures are sign-off's. The fast figures come from our own timer session with "
               "the fast Liberty (the SRAMs' -55 C view stands in for -40 C), the fast parasitics and "
               "sign-off's workload activity. The slow figures are leakage alone. A whole block counts "
               "each partition instance at the one-partition figure, as sign-off does.")
    out.append("")
    for title, rows, checks in grades:
        out += [title, "-" * len(title), ""]
        header = ["Level", "Typical (mW)", "Typical (mA)", "Fast (mW)", "Fast (mA)",
                  "Slow leakage (mW)", "Slow leakage (mA)"]
        body = [[name, f"{typical:.2f}", f"{typical / typical_volts:.2f}", f"{fast:.2f}",
                 f"{fast / fast_volts:.2f}", f"{leakage:.3f}", f"{leakage / slow_volts:.3f}"]
                for name, typical, fast, leakage in rows]
        out += table(header, body)
        out.append("")
        out.append("The typical session against sign-off's figure, which it must repeat within "
                   f"{AGREEMENT:.0%}:")
        out.append("")
        body = [[config, f"{expected:.3f}", f"{measured:.3f}", f"{(measured - expected) / expected:+.2%}",
                 f"{session['unannotated']} of {session['pins']}"]
                for config, expected, measured, session in checks]
        out += table(["Configuration", "Sign-off (mW)", "Session (mW)", "Difference",
                      "Pins without activity"], body)
        out.append("")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
