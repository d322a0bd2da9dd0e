#!/usr/bin/env python3
"""Clock gate pulses of one simulation against the gate table."""

import argparse
import ast
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["gate", "module", "registers", "enable", "clock_runs", "window", "formula"]
COUNTS = ["pulses", "window", "run_pulses", "run_cycles"]
LEVEL_CONSTANTS = {"partitions"}
GATE_LINE = re.compile(r"^GATE (\S+)((?: \w+=\d+)+)$")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
CHOICE = re.compile(r"\{([^{}]*)\}")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
GATE_INSTANCE = re.compile(r"^\s*lpc_clk_gate\b(?:\s*#\s*\(.*?\))?\s+(\w+)\s*\(", re.MULTILINE)


class TableError(Exception):
    pass


def expand(pattern, partitions):
    """u_part{0,1}.g_gate[0:1].u_gate gives u_part0.g_gate[0].u_gate and the three others.
    {P} and [P] run over the level's partitions, as u_part{P} and gen_result[P]."""
    last = partitions - 1
    pattern = pattern.replace("{P}", "{" + ",".join(str(index) for index in range(partitions)) + "}")
    pattern = pattern.replace("[P]", f"[0:{last}]")
    choice = CHOICE.search(pattern)
    if choice:
        return [name for option in choice.group(1).split(",")
                for name in expand(pattern[:choice.start()] + option.strip() + pattern[choice.end():], partitions)]
    span = RANGE.search(pattern)
    if span:
        return [name for index in range(int(span.group(1)), int(span.group(2)) + 1)
                for name in expand(f"{pattern[:span.start()]}[{index}]{pattern[span.end():]}", partitions)]
    return [pattern]


def check_expression(text, row):
    tree = ast.parse(text.strip(), mode="eval")
    allowed = (ast.Expression, ast.BinOp, ast.Add, ast.Sub, ast.Mult, ast.Constant, ast.Name, ast.Load)
    for node in ast.walk(tree):
        if not isinstance(node, allowed) or (isinstance(node, ast.Constant) and not isinstance(node.value, int)):
            raise TableError(f"row {row}: '{text.strip()}' is not a sum of integer products")
    return compile(tree, "formula", "eval"), sorted({node.id for node in ast.walk(tree) if isinstance(node, ast.Name)})


def read_table(path, partitions):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise TableError(f"{path}: columns must be {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if None in row or any(value is None or not value.strip() for value in row.values()):
                raise TableError(f"{path} row {number}: wrong number of fields or an empty one")
            parts = row["formula"].split("..")
            if len(parts) > 2:
                raise TableError(f"{path} row {number}: a bound is written LOW .. HIGH")
            bounds = [check_expression(part, number) for part in parts]
            rows.append({"pattern": row["gate"], "formula": row["formula"], "bounds": bounds,
                         "modules": row["module"].split(), "window": row["window"],
                         "instances": expand(row["gate"], partitions)})
    return rows


def read_events(path):
    """Windows and the events counted in each, and the level's constants, which every window knows."""
    windows = {}
    events = {}
    constants = set()
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            if row.get("kind") == "window":
                windows[row["name"]] = set()
            elif row.get("kind") == "event":
                events.setdefault(row.get("window"), set()).add(row["name"])
            elif row.get("kind") == "level":
                constants.add(row["name"])
            else:
                raise TableError(f"{path} row {number}: kind must be window, event or level")
    if constants - LEVEL_CONSTANTS:
        raise TableError(f"{path}: level constants {', '.join(sorted(constants - LEVEL_CONSTANTS))} are not known")
    for window, names in events.items():
        if window not in windows:
            raise TableError(f"{path}: events of an unknown window {window}")
        windows[window] = names
    return {window: names | constants for window, names in windows.items()}


def rtl_gates(folder):
    """Module and instance name of every clock gate in the RTL, one module a file."""
    found = []
    for path in sorted(Path(folder).rglob("*.sv")):
        text = path.read_text()
        gates = GATE_INSTANCE.findall(text)
        modules = MODULE.findall(text)
        if gates and len(modules) != 1:
            raise TableError(f"{path} holds {len(modules)} modules, so its clock gates can't be placed")
        found.extend((modules[0], name) for name in gates)
    return found


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"no end within {timeout} s"
        except OSError as error:
            return f"not started ({error})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--events", required=True, help="windows and events that the formulas name")
    parser.add_argument("--rtl", required=True, help="folder whose lpc_clk_gate instances the table must list")
    parser.add_argument("--partitions", type=int, default=4, help="partitions of the top that the bench runs")
    parser.add_argument("--log", required=True, help="simulation log, written when a command is given")
    parser.add_argument("--pass-line", default="BENCH PASS")
    parser.add_argument("--report")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    failures = []
    lines = []

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL {text}")

    try:
        table = read_table(args.table, args.partitions)
        windows = read_events(args.events)
    except (OSError, TableError, SyntaxError) as error:
        print(f"gating: FAIL table: {error}")
        return 1
    for row in table:
        names = {name for _, used in row["bounds"] for name in used}
        if row["window"] not in windows:
            fail(f"{row['pattern']}: window {row['window']} is not in {args.events}")
        elif names - windows[row["window"]]:
            fail(f"{row['pattern']}: {', '.join(sorted(names - windows[row['window']]))} "
                 f"not an event of window {row['window']} in {args.events}")

    expected = {}
    for row in table:
        for instance in row["instances"]:
            if instance in expected:
                fail(f"{instance}: listed twice in {args.table}")
            expected[instance] = row
    listed = {(module, row["pattern"].rsplit(".", 1)[-1]) for row in table for module in row["modules"]}
    try:
        gates = set(rtl_gates(args.rtl))
    except (OSError, TableError) as error:
        gates = set()
        fail(f"RTL: {error}")
    if not gates:
        fail(f"no clock gate found in {args.rtl}")
    for module, name in sorted(gates - listed):
        fail(f"{module}.{name}: a clock gate of the RTL that is not in {args.table}")
    for module, name in sorted(listed - gates):
        if gates:
            fail(f"{module}.{name}: in {args.table} but not in the RTL")

    # Simulation
    if command:
        status = run(command, args.log, args.timeout)
        if status != 0:
            fail(f"simulation: {'exit status ' if isinstance(status, int) else ''}{status}")
    if not os.path.isfile(args.log):
        fail(f"simulation: no log {args.log}")
        log_lines = []
    else:
        log_lines = Path(args.log).read_text(errors="replace").splitlines()
    if not any(line.strip() == args.pass_line for line in log_lines):
        fail(f"simulation: no '{args.pass_line}' line, so the run failed or did not finish")
    for line in log_lines:
        if re.match(r"^(BENCH FAIL|%Error|%Fatal|ERROR|FATAL|Error|Fatal)\b|^\S+:\d+: error\b", line):
            fail(f"simulation: {line.strip()}")

    # Monitor lines
    counted = {}
    for number, line in enumerate(log_lines, 1):
        if not line.startswith("GATE"):
            continue
        match = GATE_LINE.match(line)
        if not match:
            fail(f"log line {number} not understood: {line.strip()}")
            continue
        values = dict(pair.split("=") for pair in match.group(2).split())
        values = {key: int(value) for key, value in values.items()}
        missing = [key for key in COUNTS if key not in values]
        if missing:
            fail(f"log line {number} lacks {', '.join(missing)}: {line.strip()}")
            continue
        if match.group(1) in counted:
            fail(f"{match.group(1)}: printed twice")
        counted[match.group(1)] = values

    for instance in counted:
        if instance not in expected:
            fail(f"{instance}: counted but not in {args.table}")

    # Gates
    for instance, row in expected.items():
        values = counted.get(instance)
        if values is None:
            fail(f"{instance}: missing from the simulation's output")
            continue
        names = sorted({name for _, used in row["bounds"] for name in used})
        unknown = [name for name in names if name not in LEVEL_CONSTANTS and (name not in values or name in COUNTS)]
        if unknown:
            fail(f"{instance}: the monitor prints no {', '.join(unknown)}")
            continue
        events = {name: args.partitions if name == "partitions" else values[name] for name in names}
        limits = [eval(code, {"__builtins__": {}}, dict(events)) for code, _ in row["bounds"]]
        low, high = limits[0], limits[-1]
        pulses = values["pulses"]
        share = 100.0 * values["run_pulses"] / values["run_cycles"] if values["run_cycles"] else 0.0
        wanted = f"{low}" if low == high else f"{low} to {high}"
        given = ", ".join(f"{name}={value}" for name, value in events.items())
        text = (f"{instance}: {pulses} pulses in {values['window']} cycles, expected {wanted} "
                f"({row['formula']}; {given}); open in {share:.2f}% of the run's {values['run_cycles']} cycles")
        if values["window"] <= 0 or pulses <= 0:
            fail(f"{instance}: nothing to judge, {pulses} pulses in a window of {values['window']} cycles")
        elif not low <= pulses <= high:
            fail(text)
        else:
            lines.append(f"pass {text}")

    verdict = "FAIL" if failures else "PASS"
    summary = f"gating: {verdict}, {len(expected)} gates in the table for {args.partitions} partitions, {len(failures)} failures"
    for line in lines:
        print(f"gating: {line}")
    print(summary)
    if args.report:
        Path(args.report).write_text("\n".join(lines + [summary]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
