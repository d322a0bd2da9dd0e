#!/usr/bin/env python3
"""Compare the worst slacks under the hand-off SDC with the sign-off figures of each level, mode and corner."""

import argparse
import json
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
CHECKS = {
    "setup": "max", "recovery": "max", "output_setup": "max",
    "hold": "min", "removal": "min", "output_hold": "min",
}
NO_PATH = {"pulse_width", "min_period"}
ITEM = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns")

# The hand-off files must time the block as sign-off does. Earlier releases
# differed by under 1 ps, and the thinnest hold margin is 0.043 ns, so a row
# that is off by more than this, or whose sign differs, fails.
BOUND = 0.005


def read_proof(path):
    """One session of prove.tcl: names, annotation counts and worst slacks."""
    proof = {"path": path, "worst": {}, "checks": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        try:
            if key in ("level", "mode", "corner", "sdc"):
                proof[key] = fields[1]
            elif key in ("unannotated", "unknown"):
                proof[key] = int(fields[1])
                proof[key + "_names"] = fields[2] if len(fields) > 2 else ""
            elif key == "worst":
                proof["worst"][fields[1]] = float(fields[2])
            elif key == "check":
                proof["checks"][fields[1]] = float(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
    for key in ("level", "mode", "corner", "sdc", "unannotated", "unknown"):
        if key not in proof:
            raise ValueError(f"{path} has no {key} line")
    for side in SIDES:
        if side not in proof["worst"]:
            raise ValueError(f"{path} has no worst {side} slack")
    for check in proof["checks"]:
        if check not in CHECKS:
            raise ValueError(f"{path}: check {check} has no sign-off counterpart that this comparison knows")
    sdc = Path(proof["sdc"]).name
    if sdc == f"{proof['level']}_{proof['mode']}.sdc":
        proof["kind"] = "mode"
    elif sdc == f"{proof['level']}_{proof['mode']}_{proof['corner']}.sdc":
        proof["kind"] = "corner"
    else:
        raise ValueError(f"{path}: {sdc} is neither the mode's nor the corner's hand-off SDC")
    return proof


def read_signoff(path):
    """Figures, {(mode, corner): {"worst": {side: slack}, "checks": {check: slack}}} and the names of the
    input files of a sign-off report."""
    report = json.loads(Path(path).read_text())
    figures = report.get("figures")
    slack = report.get("checks", {}).get("slack")
    inputs = report.get("inputs")
    if figures is None or slack is None or not inputs:
        raise ValueError(f"{path} has no figures, no slack check or no list of inputs")
    found = {}
    for item in slack.get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 3:
            raise ValueError(f"{path}: slack item {item.get('name')} is not CHECK/MODE/CORNER")
        check, mode, corner = parts
        if check in NO_PATH:
            continue
        if check not in CHECKS:
            raise ValueError(f"{path}: slack item {item['name']} is a check that this comparison does not know")
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: {item['name']} gives no slack ({item.get('status')}: {item.get('text')})")
        found.setdefault((mode, corner), {"worst": {}, "checks": {}})["checks"][check] = float(match.group(1))
    return figures, found, {Path(name).name for name in inputs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report.json of a level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff-mode", action="append", default=[], metavar="MODE=NAME",
                        help="name of a mode in the sign-off reports where it is not the mode's own")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--setup-corner", required=True, help="corner of the -max numbers in the mode's file")
    parser.add_argument("--hold-corner", required=True, help="corner of the -min numbers in the mode's file")
    parser.add_argument("--out", required=True, help="comparison table")
    parser.add_argument("proofs", nargs="*", help="facts of prove.tcl, one for each session")
    args = parser.parse_args()

    errors = []
    reports = {}
    for entry in args.report:
        level, _, path = entry.partition("=")
        try:
            reports[level] = read_signoff(path)
        except (OSError, ValueError) as error:
            errors.append(f"sign-off of {level}: {error}")
    signoff_modes = dict(entry.partition("=")[::2] for entry in args.signoff_mode)
    proofs = {}
    for path in args.proofs:
        try:
            proof = read_proof(path)
        except (OSError, ValueError) as error:
            errors.append(str(error))
            continue
        proofs[(proof["level"], proof["mode"], proof["corner"], proof["kind"])] = proof

    rows = []
    failed = 0
    judged = 0
    for level in args.levels:
        if level not in reports:
            errors.append(f"no sign-off report for {level}")
            continue
        figures, items, inputs = reports[level]
        for mode in args.modes:
            # A report of the other grade has the same mode names, so only its inputs tell the grades apart
            source = f"{level}_{mode}.sdc"
            if source not in inputs:
                errors.append(f"{level}: the sign-off report was not made with {source}, so {mode} cannot be proven "
                              f"against it")
                continue
            signoff_mode = signoff_modes.get(mode, mode)
            for corner in args.corners:
                signoff = items.get((signoff_mode, corner), {"checks": {}})
                for side, word in SIDES.items():
                    name = f"{word}_slack_{signoff_mode}_{corner}_ns"
                    if name not in figures:
                        errors.append(f"{level}: sign-off report has no figure {name}")
                        continue
                    signoff.setdefault("worst", {})[side] = float(figures[name])
                for kind in ("corner", "mode"):
                    sdc = f"{level}_{mode}_{corner}.sdc" if kind == "corner" else f"{level}_{mode}.sdc"
                    proof = proofs.get((level, mode, corner, kind))
                    if proof is None:
                        errors.append(f"no proof of {sdc} for {level} {mode} {corner}")
                        continue
                    if proof["unannotated"]:
                        errors.append(f"{proof['path']}: {proof['unannotated']} loaded nets have no parasitics "
                                      f"({proof['unannotated_names']}), so netlist and parasitics do not belong together")
                    for side in SIDES:
                        binding = args.setup_corner if side == "max" else args.hold_corner
                        judge = kind == "corner" or corner == binding
                        names = [(f"{SIDES[side]}_all", proof["worst"][side], signoff.get("worst", {}).get(side))]
                        for check in CHECKS:
                            if CHECKS[check] == side and (check in signoff["checks"] or check in proof["checks"]):
                                names.append((check, proof["checks"].get(check), signoff["checks"].get(check)))
                        for check, ours, theirs in names:
                            if ours is None or theirs is None:
                                missing = "hand-off" if ours is None else "sign-off"
                                result = f"FAIL no {missing} figure" if judge else f"no {missing} figure"
                                difference = None
                            else:
                                difference = ours - theirs
                                if not judge:
                                    result = f"not judged, {SIDES[side]} binds at {binding}"
                                elif (ours < 0) != (theirs < 0):
                                    result = "FAIL sign"
                                elif abs(difference) <= BOUND:
                                    result = "pass"
                                else:
                                    result = "FAIL"
                            if judge:
                                judged += 1
                                if result.startswith("FAIL"):
                                    failed += 1
                            rows.append((level, mode, corner, sdc, check, theirs, ours, difference,
                                         BOUND if judge else None, result))

    def number(value):
        return "-" if value is None else f"{value + 0.0:.4f}".replace("-0.0000", "0.0000")

    header = ("level", "mode", "corner", "hand-off SDC", "check", "sign-off", "hand-off", "difference",
              "bound", "result")
    table = [header] + [(level, mode, corner, sdc, check, number(theirs), number(ours), number(difference),
                         number(bound), result)
                        for level, mode, corner, sdc, check, theirs, ours, difference, bound, result in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header) - 1)]
    lines = ["Worst slack in ns under sign-off and under the hand-off SDC alone. setup_all and hold_all are",
             f"sign-off's figures, the worst of every check on that side. A judged row passes within {BOUND} ns",
             "of sign-off's figure and with the same sign. The mode's file is judged for setup at its -max",
             "corner and for hold at its -min corner, and each corner's file at that corner.", ""]
    for entry in args.report:
        level, _, path = entry.partition("=")
        lines.append(f"Sign-off of {level}: {path}")
    for mode, name in signoff_modes.items():
        lines.append(f"Mode {mode} is {name} in the sign-off reports")
    lines.append("")
    for line in table:
        lines.append("  ".join(field.ljust(width) for field, width in zip(line, widths)) + "  " + line[-1])
    lines.append("")
    for level, mode, corner, sdc, check, theirs, ours, difference, bound, result in rows:
        if result == "FAIL":
            lines.append(f"FAIL {level} {mode} {corner} {check} under {sdc}: {ours:.4f} against sign-off {theirs:.4f} "
                         f"is off by {difference:+.4f} ns")
        elif result == "FAIL sign":
            lines.append(f"FAIL {level} {mode} {corner} {check} under {sdc}: {ours:.4f} against sign-off {theirs:.4f} "
                         + ("is negative where sign-off's is not" if ours < 0 else "is not negative where sign-off's is"))
        elif result.startswith("FAIL"):
            lines.append(f"FAIL {level} {mode} {corner} {check} under {sdc}: {result[5:]}")
    unknown = {}
    for key in sorted(proofs):
        proof = proofs[key]
        if proof["unknown"]:
            unknown.setdefault((proof["level"], proof["unknown"], proof["unknown_names"]), []).append(key)
    for (level, count, names), sessions in unknown.items():
        errors.append(f"{level}: {count} names of the parasitics are not in the netlist ({names}), "
                      f"in {len(sessions)} sessions; is the netlist complete?")
    for error in errors:
        lines.append(f"ERROR {error}")
    if errors or failed or not judged:
        lines.append(f"FAIL {failed} of {judged} judged rows off by more than {BOUND} ns or of the other sign, "
                     f"{len(errors)} errors")
        status = 1
    else:
        largest = max(abs(row[7]) for row in rows if row[8] is not None)
        lines.append(f"PASS {judged} judged rows within {BOUND} ns and of sign-off's sign, the largest difference "
                     f"{largest:.4f} ns")
        status = 0
    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
