#!/usr/bin/env python3
"""Supply current and power of every level, the whole block and each partition instance, by corner."""

import argparse
import hashlib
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
WINDOW = re.compile(r"activity is counted from ([0-9.e+]+) to ([0-9.e+]+) ns")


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


def read_signoff_power(folder, config, build):
    """Sign-off's power figure of one configuration, from a run of that
    configuration on the layouts and partition runs now in the build."""
    return read_signoff(folder, config, build)[0]


def read_signoff(folder, config, build):
    """Sign-off's power figure and its activity window in ns, (0, None) for the whole run."""
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        power = float(report["figures"]["power_mw"])
        name, inputs = report["name"], dict(report["inputs"])
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
    except (ValueError, KeyError, TypeError, AttributeError):
        raise Failure(f"{path}: no power_mw figure, name or inputs")
    windows = [found for note in notes if (found := WINDOW.search(note))]
    window = (float(windows[0][1]), float(windows[0][2])) if windows else (0.0, None)
    if name != config:
        raise Failure(f"{path}: a run of {name}, not {config}")

    # The sessions read the build's routed netlists, so the run must have
    # judged the same layouts
    layouts = [key for key in inputs if key.endswith("/final.def")]
    if not layouts:
        raise Failure(f"{path}: no routed layout among the run's inputs")
    for key in layouts + [key for key in inputs if key.startswith("build/signoff/")]:
        if not key.startswith("build/"):
            raise Failure(f"{path}: input {key} lies outside the build")
        local = need(build / key[len("build/"):])
        if hashlib.sha256(local.read_bytes()).hexdigest() != inputs[key]:
            raise Failure(f"{path}: the run read another {key} than {local}")
    return power, window


def shown_window(window):
    start, end = window
    return "whole run" if end is None else f"{start:.0f} to {end:.0f}"


def level_of(top):
    """The product whose top a build is: lpc_top_r32_eco is lpc_top_r32's."""
    for level in sorted(PARTITIONS, key=len, reverse=True):
        if top == level or top.startswith(level + "_"):
            return level
    raise Failure(f"{top}: not a top of {' or '.join(PARTITIONS)}")


def top_signoff(pattern, config):
    return Path(pattern.replace("%", config))


def own_power(session, level, path):
    """The level's own power in W by component, leaving out its hardened blocks."""
    expected = PARTITIONS.get(level, 0)
    if len(session["blocks"]) != expected:
        raise Failure(f"{path}: {len(session['blocks'])} partition instances where {level} has {expected}")
    own = list(session["total"])
    for block in session["blocks"].values():
        own = [whole - part for whole, part in zip(own, block)]
    return own


def grade_figures(signoff, sessions, suffix, tops, pattern, build):
    """Rows of one grade: name, then mW at the typical corner, the fast corner and the slow corner's leakage."""
    part_config = "lpc_part" + suffix
    part = {corner: read_session(sessions / part_config / f"{corner}.txt") for corner in CORNERS}
    part_signoff, part_window = read_signoff(signoff / part_config, part_config, build)
    checks = [(part_config, part_signoff, part[TYPICAL]["total"][3] * 1e3, part[TYPICAL], part_window)]
    rows = [("lpc_part, one partition", part_signoff, part[FAST]["total"][3] * 1e3,
             part[SLOW]["total"][2] * 1e3)]

    for top in tops:
        level = level_of(top)
        count = PARTITIONS[level]
        config = top + suffix
        own = {}
        for corner in CORNERS:
            path = sessions / config / f"{corner}.txt"
            session = read_session(path)
            if session["top"] != level:
                raise Failure(f"{path}: session of {session['top']}, not {level}")
            own[corner] = own_power(session, level, path)
            if corner == TYPICAL:
                typical_session = session
        whole_signoff, window = read_signoff(top_signoff(pattern, config), config, build)
        own_signoff = whole_signoff - count * part_signoff
        checks.append((config, own_signoff, own[TYPICAL][3] * 1e3, typical_session, window))
        rows.append((f"{top}, own cells", own_signoff, own[FAST][3] * 1e3, own[SLOW][2] * 1e3))
        rows.append((f"{top}, whole block ({count} partitions)", whole_signoff,
                     (own[FAST][3] + count * part[FAST]["total"][3]) * 1e3,
                     (own[SLOW][2] + count * part[SLOW]["total"][2]) * 1e3))

    for config, expected, measured, session, window in checks:
        if abs(measured - expected) > AGREEMENT * expected:
            raise Failure(f"{config}: the typical session gives {measured:.3f} mW where sign-off gives {expected:.3f} mW")
    return rows, checks


# Per-instance figures from the netlist runs

BLOCK_CYCLES = 5120
PERIODS = {"": 8.68, "_g128": 7.8125}


def read_end(path):
    text = need(path).read_text()
    if "BENCH PASS" not in text:
        raise Failure(f"{path}: no BENCH PASS")
    ends = re.findall(r"^SUPPLY END ([0-9.]+) ns$", text, re.MULTILINE)
    if len(ends) != 1:
        raise Failure(f"{path}: {len(ends)} end markers, not one")
    return float(ends[0])


def read_instances(path, expected_seconds):
    """Each simulated instance's own power in W by component, less any hardened block inside it."""
    instances = {}
    seconds = None
    with open(need(path)) as report:
        for line_number, line in enumerate(report, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "corner" and words[2] == "window_s":
                seconds = number(words[3], path, line_number)
            elif len(words) == 11 and words[0] == "instance" and words[2] == "pins" \
                    and words[4] == "without_activity" and words[6] == "total_w":
                pins = int(number(words[3], path, line_number))
                unannotated = int(number(words[5], path, line_number))
                if pins == 0 or unannotated > UNANNOTATED_SHARE * pins:
                    raise Failure(f"{path}:{line_number}: {unannotated} of {pins} pins without activity")
                instance = words[1].rsplit("/", 1)[-1]
                instances[instance] = [number(word, path, line_number) for word in words[7:]]
            elif len(words) == 6 and words[0] == "block" and instances:
                block = [number(word, path, line_number) for word in words[2:]]
                instances[instance] = [whole - part for whole, part in zip(instances[instance], block)]
            else:
                raise Failure(f"{path}:{line_number}: unparsed line")
    if seconds is None:
        raise Failure(f"{path}: no corner line")
    if abs(seconds - expected_seconds) > 1e-3 * expected_seconds:
        raise Failure(f"{path}: a window of {seconds * 1e6:.1f} us where {expected_seconds * 1e6:.1f} us was wanted")
    return instances


def partition_figures(build, sessions, suffix, blocks, tops):
    """Rows of one grade: top, instance, typical and fast power in mW."""
    period = PERIODS[suffix]
    window = blocks * BLOCK_CYCLES * period * 1e-9
    rows, windows = [], {}
    for top in tops:
        count = PARTITIONS[level_of(top)]
        folder = sessions / f"sim_{top}{suffix}"
        saif = need(folder / "activity.saif")
        for netlist in (build / top / "routed.v", build / "lpc_part" / "routed.v"):
            if need(netlist).stat().st_mtime > saif.stat().st_mtime:
                raise Failure(f"{netlist} is newer than {saif}: run the simulation again")
        end = read_end(folder / "netlist" / "sim.log")
        if end != read_end(folder / "rtl" / "sim.log"):
            raise Failure(f"{folder}: the netlist run and the RTL run end apart, so the window is not the one wanted")
        windows[top] = (end - window * 1e9, end)
        typical = read_instances(folder / f"{TYPICAL}.txt", window)
        fast = read_instances(folder / f"{FAST}.txt", window)
        names = [f"u_part{index}" for index in range(count)]
        if sorted(typical) != names or sorted(fast) != names:
            raise Failure(f"{folder}: instances {', '.join(sorted(typical))} where {top} has {', '.join(names)}")
        for name in names:
            rows.append((top, name, typical[name][3] * 1e3, fast[name][3] * 1e3))
        own_typical = read_instances(folder / f"top_{TYPICAL}.txt", window)
        own_fast = read_instances(folder / f"top_{FAST}.txt", window)
        if list(own_typical) != ["dut"] or list(own_fast) != ["dut"]:
            raise Failure(f"{folder}: the top's sessions name {', '.join(own_typical)}, not dut")
        rows.append((top, "own cells", own_typical["dut"][3] * 1e3, own_fast["dut"][3] * 1e3))
    return rows, windows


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
    parser.add_argument("--partitions", action="store_true",
                        help="each partition instance from the netlist runs, in place of the levels")
    parser.add_argument("--build", type=Path, default=Path("build"), help="folder of the routed levels")
    parser.add_argument("--blocks", type=int, default=6, help="blocks in the netlist runs' window")
    parser.add_argument("--top", action="append", dest="tops",
                        help="routed top in --build, lpc_top and lpc_top_r32 when none is given")
    parser.add_argument("--top-signoff", help="sign-off folder of a top's configuration, with %% for its name "
                        "(default: the configuration's folder in --signoff)")
    arguments = parser.parse_args()
    arguments.tops = arguments.tops or list(PARTITIONS)
    arguments.top_signoff = arguments.top_signoff or str(arguments.signoff / "%")
    if arguments.partitions:
        return partitions_main(arguments)

    try:
        grades = [(title, *grade_figures(arguments.signoff, arguments.sessions, suffix, arguments.tops,
                                         arguments.top_signoff, arguments.build))
                  for suffix, title in GRADES]
    except (Failure, OSError) as failure:
        print(f"power-supply: {failure}", file=sys.stderr)
        return 1

    typical_volts, fast_volts, slow_volts = (voltage(corner) for corner in CORNERS)
    out = ["Supply current and power", "========================", ""]
    out.append(f"Current is power over the corner's supply: {typical_volts:.2f} V typical ({TYPICAL}), "
               f"{fast_volts:.2f} V fast ({FAST}) and {slow_volts:.2f} V slow ({SLOW}). "
               "The typical figures are sign-off's, with the activity of its window. The fast figures come from our own timer session with "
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
                 f"{session['unannotated']} of {session['pins']}", shown_window(window)]
                for config, expected, measured, session, window in checks]
        out += table(["Configuration", "Sign-off (mW)", "Session (mW)", "Difference",
                      "Pins without activity", "Sign-off window (ns)"], body)
        out.append("")
    print("\n".join(out))
    return 0


def partitions_main(arguments):
    try:
        grades = []
        for suffix, title in GRADES:
            wholes = {top + suffix: read_signoff(top_signoff(arguments.top_signoff, top + suffix), top + suffix,
                                                 arguments.build)
                      for top in arguments.tops}
            one, one_window = read_signoff(arguments.signoff / f"lpc_part{suffix}", f"lpc_part{suffix}", arguments.build)
            rows, windows = partition_figures(arguments.build, arguments.sessions, suffix, arguments.blocks,
                                              arguments.tops)
            grades.append((title, suffix, rows, one, one_window, wholes, windows))
    except (Failure, OSError) as failure:
        print(f"power-supply: {failure}", file=sys.stderr)
        return 1

    typical_volts, fast_volts = voltage(TYPICAL), voltage(FAST)
    out = ["Partition power by instance", "===========================", ""]
    out.append(f"Each partition instance's power from its own nets' activity in a netlist run of the main "
               f"bench's workload on its top, over the run's last {arguments.blocks} blocks, all in enabled "
               "integrations. Sign-off counts every instance at one figure, that of lpc_part's own run over "
               "sign-off's window, which the last table of each grade gives beside this one.")
    out.append("")
    for title, suffix, rows, one, one_window, wholes, windows in grades:
        out += [title, "-" * len(title), ""]
        body = [[level, name, f"{typical:.2f}", f"{one:.2f}", f"{(typical - one) / one:+.1%}",
                 f"{typical / typical_volts:.2f}", f"{fast:.2f}", f"{fast / fast_volts:.2f}"]
                for level, name, typical, fast in rows if name != "own cells"]
        out += table(["Top", "Instance", "Typical (mW)", "Sign-off (mW)", "Difference", "Typical (mA)",
                      "Fast (mW)", "Fast (mA)"], body)
        out.append("")
        out.append("The whole block with each instance's own figure and the top's own cells from the same "
                   "window, against sign-off's sum:")
        out.append("")
        body = []
        for top in arguments.tops:
            count = PARTITIONS[level_of(top)]
            whole = wholes[top + suffix][0]
            own_signoff = whole - count * one
            own = next(row for row in rows if row[0] == top and row[1] == "own cells")
            typical = sum(row[2] for row in rows if row[0] == top)
            fast = sum(row[3] for row in rows if row[0] == top)
            body.append([top, f"{own_signoff:.2f}", f"{whole:.2f}", f"{own[2]:.2f}", f"{typical:.2f}",
                         f"{(typical - whole) / whole:+.1%}", f"{typical / typical_volts:.2f}", f"{fast:.2f}",
                         f"{fast / fast_volts:.2f}"])
        out += table(["Top", "Own, sign-off (mW)", "Whole, sign-off (mW)", "Own, window (mW)",
                      "Whole, window (mW)", "Difference", "Whole, window (mA)", "Whole fast, window (mW)",
                      "Whole fast, window (mA)"], body)
        out.append("")
        out.append("The windows in ns of the run, each top's own run and lpc_part's run of the same grade:")
        out.append("")
        body = [[top, f"{windows[top][0]:.0f} to {windows[top][1]:.0f}", shown_window(wholes[top + suffix][1]),
                 shown_window(one_window)] for top in arguments.tops]
        out += table(["Top", f"Last {arguments.blocks} blocks", "Sign-off, top", "Sign-off, lpc_part"], body)
        out.append("")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
