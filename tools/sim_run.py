#!/usr/bin/env python3
"""Run one poppy simulation, judge its log and write a short report."""

import argparse
import datetime
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Lines that the project's testbenches print
HARNESS = re.compile(
    r"^(RELEASE |MAIN READY |BEAT |CHECKED |UNKNOWNS |VALUE ERRORS |FOURSTATE (PASS|FAIL)$"
    r"|CHAIN \d+ length |FLOPS watched |MACROS watched |CHAINS \d+ of |RESET FAULTS |ENABLE FAULTS |SCAN PASS$)")

# poppy's own reports
ERROR = re.compile(r"^(ERROR|FATAL|Error|Fatal)\b|^poppy: error|^\S+:\d+: error: ")
ERROR_SCOPE = re.compile(r"^\s+Time: \d+\s+Scope: ")
WARNING = re.compile(r"^\S+:\d+: warning: |^poppy: warning: ")
FINISH = re.compile(r"^\S+:\d+: \$finish called at ")


def describe_input(path):
    stat = os.stat(path)
    stamp = datetime.datetime.fromtimestamp(stat.st_mtime, datetime.timezone.utc)
    with open(path, errors="replace") as handle:
        first = handle.readline().strip()
    origin = f", {first.lstrip('/* ').rstrip(' */')}" if "generated" in first else ""
    return f"{path}  ({stamp:%Y-%m-%d %H:%M} UTC, {stat.st_size} bytes{origin})"


def git_state(paths):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + paths, capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not in a git checkout"
    return f"commit {commit}" + (", with uncommitted changes in them" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pass-line", required=True, help="line that the testbench prints when every check passed")
    parser.add_argument("--expect-failure", metavar="TEXT",
                        help="a bad input: pass only if the run fails and its log contains TEXT")
    parser.add_argument("--input", action="append", default=[], help="netlist or other input to list with its date")
    parser.add_argument("--tracked", action="append", default=[], help="source folder to list with its commit")
    parser.add_argument("--attach", action="append", default=[], help="file to copy into the report")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulation command")

    missing = [path for path in args.input if not os.path.isfile(path)]
    start = time.time()
    status = None
    if not missing:
        with open(args.log, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            except OSError as error:
                log.write(f"cannot start {command[0]}: {error}\n")
                status = "not started"
    seconds = time.time() - start

    harness = []
    errors = []
    warnings = []
    unparsed = []
    if not missing:
        lines = Path(args.log).read_text(errors="replace").splitlines()
        for number, line in enumerate(lines, 1):
            if not line.strip() or FINISH.match(line):
                continue
            if HARNESS.match(line):
                harness.append(line)
            elif ERROR.match(line):
                errors.append(line)
            elif ERROR_SCOPE.match(line):
                if errors:
                    errors[-1] += "  (" + line.strip() + ")"
            elif WARNING.match(line):
                warnings.append(line)
            else:
                unparsed.append(f"{number}: {line}")

    passed = (status == 0 and args.pass_line in harness and not errors and not unparsed and not missing)
    if args.expect_failure:
        text = Path(args.log).read_text(errors="replace") if not missing else ""
        result = "FAILS AS IT MUST" if (not passed and args.expect_failure in text) else "NOT CAUGHT"
        ok = result == "FAILS AS IT MUST"
    else:
        result = "PASS" if passed else "FAIL"
        ok = passed

    stamp = datetime.datetime.now(datetime.timezone.utc)
    report = [args.title, "=" * len(args.title), ""]
    report.append(f"Result: {result}")
    if args.expect_failure:
        report.append(f"Expected in the log of the failing run: {args.expect_failure}")
    report.append(f"Run: {stamp:%Y-%m-%d %H:%M} UTC, {seconds:.1f} s, exit status {status}")
    report.append(f"Command: {' '.join(command)}")
    report.append("")
    if args.tracked:
        report.append(f"Sources: {' '.join(args.tracked)} at {git_state(args.tracked)}")
    if args.input:
        report.append("Inputs:")
        report.extend(f"  {describe_input(path)}" if path not in missing else f"  {path}  MISSING"
                      for path in args.input)
    report.append("")
    report.append("Testbench:")
    report.extend(f"  {line}" for line in harness[:60])
    if len(harness) > 60:
        report.append(f"  ... and {len(harness) - 60} more lines")
    for path in args.attach:
        report.append("")
        report.append(f"{path}:")
        attached = Path(path).read_text(errors="replace").splitlines() if os.path.isfile(path) else ["MISSING"]
        report.extend(f"  {line}" for line in attached)
    for heading, entries in (("Errors", errors), ("Unparsed lines", unparsed), ("Warnings", warnings)):
        report.append("")
        report.append(f"{heading}: {len(entries)}")
        report.extend(f"  {entry}" for entry in entries[:20])
    Path(args.report).write_text("\n".join(report) + "\n")

    print(f"{args.title}: {result} ({seconds:.1f} s, report {args.report})")
    if not ok:
        for entry in (errors + unparsed)[:10]:
            print(f"  {entry}")
        if missing:
            print(f"  missing: {' '.join(missing)}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
