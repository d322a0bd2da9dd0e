#!/usr/bin/env python3
"""Power of every configuration over the whole workload beside sign-off's steady window, and the pins with activity."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CONFIGS = ["lpc_part", "lpc_part_g128", "lpc_top", "lpc_top_g128", "lpc_top_r32", "lpc_top_r32_g128"]
PARTITIONS = {"lpc_part": 0, "lpc_top": 4, "lpc_top_r32": 2}
WINDOW = re.compile(r"activity is counted from ([0-9.e+]+) to ([0-9.e+]+) ns of the run's ([0-9.e+]+)")
ANNOTATED = re.compile(r"of (\d+) pins")
STATIC = re.compile(r'^set "::so::activity\(.*\)" \{0 ', re.M)
# The top's partitions must add up to the partition's own figure this closely
AGREEMENT = 1e-4


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    return path


def whole_name(config):
    return re.sub(r"(_g128)?$", r"_whole\1", config, count=1)


def level_of(config):
    return next(level for level in sorted(PARTITIONS, key=len, reverse=True) if config.startswith(level))


def partition_of(config):
    return "lpc_part" + ("_g128" if config.endswith("_g128") else "")


def read_run(folder, name):
    """Power figure, window and activity coverage of one run's power check."""
    path = need(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figure = float(report["figures"]["power_mw"])
        length = float(report["figures"]["workload_ns"])
        items = {item["name"]: item for item in power["items"]}
        pins = int(ANNOTATED.search(items["annotated"]["text"])[1])
        notes, inputs = list(power["notes"]), dict(report["inputs"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no power check with power_mw and annotated pins")
    if report["name"] != name:
        raise Failure(f"{path}: a run of {report['name']}, not {name}")
    if power["status"] != "pass":
        raise Failure(f"{path}: the power check did not pass")
    windows = [WINDOW.search(note) for note in notes if WINDOW.search(note)]
    unannotated = [line for line in need(Path(folder) / "power" / "unannotated.txt").read_text().splitlines() if line]

    # Pins that the window gives activity but no toggle
    static = len(STATIC.findall(need(Path(folder) / "activity" / "activity.tcl").read_text()))
    return {"path": path, "power": figure, "length": length, "pins": pins, "static": static, "unannotated": unannotated, "inputs": inputs,
            "window": [float(number) for number in windows[0].groups()] if windows else None,
            "instances": Path(folder) / "power" / "instances.tsv"}


def own_cells(run):
    """The timer's power of every instance but the partitions, in mW."""
    own = 0.0
    with open(need(run["instances"])) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"] or header[-1].strip() != "total_w":
            raise Failure(f"{run['instances']}: not an instance table")
        for line_number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Failure(f"{run['instances']}:{line_number}: {len(words)} fields where the header has {len(header)}")
            if words[1] != "lpc_part":
                own += float(words[-1]) * 1e3
    return own


def same_layouts(run, build, other):
    """The run read the DEFs that are in the build, and those that the other run read."""
    layouts = [key for key in run["inputs"] if key.endswith("/final.def")]
    if not layouts:
        raise Failure(f"{run['path']}: no routed layout among the run's inputs")
    for key in layouts:
        local = need(Path(build) / key[len("build/"):])
        if hashlib.sha256(local.read_bytes()).hexdigest() != run["inputs"][key]:
            raise Failure(f"{run['path']}: the run read another {key} than {local}; run it again")
        if other["inputs"].get(key) != run["inputs"][key]:
            raise Failure(f"{run['path']}: {key} is not the one that {other['path']} read")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def macro_main(arguments):
    run = read_run(Path(arguments.report).parent, arguments.name)
    if run["window"]:
        raise Failure(f"{run['path']}: activity is counted from {run['window'][0]:g} ns, not over the whole run")
    print(f"# {arguments.name}'s power over the whole workload, from {run['path']}")
    print("[power]")
    print(f"macro_mw = {{ lpc_part = {run['power']!r} }}")


def table_main(arguments):
    rows = {}
    for config in arguments.configs:
        steady = read_run(Path(arguments.signoff) / config, config)
        whole = read_run(Path(arguments.whole) / whole_name(config), whole_name(config))
        if not steady["window"]:
            raise Failure(f"{steady['path']}: sign-off counts no window")
        if whole["window"]:
            raise Failure(f"{whole['path']}: activity is counted from {whole['window'][0]:g} ns, not over the whole run")
        same_layouts(whole, arguments.build, steady)

        # The window ends with the run, so it starts where the whole run's
        # length exceeds its own. The note gives that start to six digits.
        start = whole["length"] - steady["length"]
        if abs(start - steady["window"][0]) > 1e-4 * steady["window"][0] or \
                abs(whole["length"] - steady["window"][2]) > 1e-4 * whole["length"]:
            raise Failure(f"{steady['path']}: a window from {steady['window'][0]:g} ns of a run of "
                          f"{steady['window'][2]:g} ns, where {whole['path']} runs {whole['length']:g} ns")
        row = {"steady": steady, "whole": whole, "start": start}
        count = PARTITIONS[level_of(config)]
        if count:
            part = rows.get(partition_of(config))
            if part is None:
                raise Failure(f"{config}: the partition's runs {partition_of(config)} must come first")
            for key, run in (("steady", steady), ("whole", whole)):
                share = (run["power"] - own_cells(run)) / count
                expected = part[key]["power"]
                if abs(share - expected) > AGREEMENT * expected:
                    raise Failure(f"{run['path']}: counts lpc_part at {share:.3f} mW each, where "
                                  f"{part[key]['path']} gives {expected:.3f} mW")
                row[f"own_{key}"] = run["power"] - count * share
        rows[config] = row

    out = ["Power over the whole workload and over steady traffic", "=" * 53, ""]
    out.append("Steady is sign-off's figure over its window, and whole is the same check over the whole "
               "workload run. A top counts each partition at the partition's run over the same window.")
    out.append("")
    body = []
    for config, row in rows.items():
        steady, whole = row["steady"], row["whole"]
        body.append([config, f"{row['start']:.0f} to {whole['length']:.0f}", f"{steady['power']:.3f}",
                     f"{whole['power']:.3f}", f"{steady['power'] / whole['power'] - 1:+.2%}",
                     f"{row['own_steady']:.3f}" if "own_steady" in row else "",
                     f"{row['own_whole']:.3f}" if "own_whole" in row else ""])
    out += list_table(["Configuration", "Steady window (ns)", "Steady (mW)", "Whole (mW)", "Steady against whole",
                       "Own cells, steady (mW)", "Own cells, whole (mW)"], body)
    out.append("")
    out.append("Pins with activity, which sign-off needs on 95% of the pins:")
    out.append("")
    body = [[config, str(row["steady"]["pins"]), str(len(row["steady"]["unannotated"])),
             f"{1 - len(row['steady']['unannotated']) / row['steady']['pins']:.3%}",
             str(len(row["whole"]["unannotated"])), str(row["steady"]["static"]), str(row["whole"]["static"])]
            for config, row in rows.items()]
    out += list_table(["Configuration", "Pins", "Without activity, steady", "With activity, steady",
                       "Without activity, whole", "Not toggling, steady", "Not toggling, whole"], body)
    listed = [f"* ``{config}``, {key}: ``{pin}``" for config, row in rows.items() for key in ("steady", "whole")
              for pin in row[key]["unannotated"][:arguments.listed]]
    if listed:
        out += ["", f"Pins without activity, at most {arguments.listed} of each run:", ""] + listed
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    macro = commands.add_parser("macro", help="the partition's whole-run figure as the top's power.macro_mw")
    macro.add_argument("report", help="report.json of the partition's whole-run power")
    macro.add_argument("--name", required=True, help="the run's configuration")
    table = commands.add_parser("table", help="every configuration's steady and whole-run figures")
    table.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    table.add_argument("--whole", required=True, help="folder of the whole-run power runs")
    table.add_argument("--build", required=True, help="folder of the routed levels")
    table.add_argument("--config", action="append", dest="configs", help="configurations, partitions first")
    table.add_argument("--listed", type=int, default=20, help="pins without activity to list per run")
    arguments = parser.parse_args()
    arguments.configs = getattr(arguments, "configs", None) or CONFIGS
    try:
        (macro_main if arguments.command == "macro" else table_main)(arguments)
    except (Failure, OSError) as failure:
        print(f"power-whole: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
