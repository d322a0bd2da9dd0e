#!/usr/bin/env python3
"""Compare the cross-check harness log with the reference model's expectations."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lpc_model as model  # noqa: E402

PROBE_LATENCY = 2
SAMPLE_CYCLES = 20


def parse_log(path):
    log = {"strobe0": None, "end": None, "probe": [], "beat": [], "apb": [], "error": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "strobe0" and len(fields) == 2:
                log["strobe0"] = int(fields[1])
            elif kind == "end" and len(fields) == 2:
                log["end"] = int(fields[1])
            elif kind == "probe" and len(fields) == 3:
                log["probe"].append((int(fields[1]), int(fields[2])))
            elif kind == "beat" and len(fields) == 4:
                log["beat"].append((int(fields[1]), int(fields[2], 16), fields[3] == "1"))
            elif kind == "apb" and len(fields) == 8:
                index, write, address, wdata, rdata, slverr, sample = fields[1:]
                log["apb"].append(
                    (int(index), write == "1", int(address, 16), int(wdata, 16), int(rdata, 16), slverr == "1", int(sample))
                )
            elif kind == "error":
                log["error"].append(line)
            else:
                raise ValueError
        except ValueError:
            raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
    return log


def check_probe(log, chips, problems):
    expected = [(log["strobe0"] + 2 * SAMPLE_CYCLES * index + PROBE_LATENCY, chip) for index, chip in enumerate(chips)]
    seen = log["probe"]
    wrong = [index for index, (want, got) in enumerate(zip(expected, seen)) if want != got]
    for index in wrong[:5]:
        problems.append(
            f"probe chip {index}: expected {expected[index][1]} in cycle {expected[index][0]}, "
            f"seen {seen[index][1]} in cycle {seen[index][0]}"
        )
    if len(wrong) > 5:
        problems.append(f"probe: {len(wrong)} chips wrong in all")
    if len(seen) != len(expected):
        problems.append(f"probe: {len(seen)} chips seen, {len(expected)} expected")
    return len(expected)


def check_accesses(log, accesses, problems):
    done = {entry[0]: entry for entry in log["apb"]}
    if len(log["apb"]) != len(accesses) or sorted(done) != list(range(len(accesses))):
        problems.append(f"register accesses: {len(log['apb'])} completed, {len(accesses)} issued")
    for index, access in enumerate(accesses):
        if index not in done:
            continue
        _, write, address, _, rdata, slverr, sample = done[index]
        name = f"register access {index} ({'write' if write else 'read'} {address:03x})"
        if slverr:
            problems.append(f"{name}: apb_pslverr set")
        if write and sample > access["deadline"]:
            problems.append(f"{name}: completed at sample {sample}, after the boundary margin at {access['deadline']}")
        if not write and rdata != access["data"]:
            problems.append(f"{name}: expected {access['data']:08x}, read {rdata:08x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stimulus", help="folder written by lpc_model.py stimulus")
    parser.add_argument("log", help="harness log")
    parser.add_argument("--expected", help="beats to expect instead of the stimulus folder's expected.txt")
    arguments = parser.parse_args(argv)

    stimulus = Path(arguments.stimulus)
    summary = json.loads((stimulus / "expected.json").read_text())
    expected = model.read_beats(arguments.expected or stimulus / "expected.txt")
    log = parse_log(arguments.log)
    problems = list(log["error"])

    if log["strobe0"] is None or log["end"] is None:
        problems.append("harness log has no strobe0 or no end line, so the run did not finish")
        chips = 0
    else:
        chips = check_probe(log, summary["chips"], problems)
    check_accesses(log, summary["accesses"], problems)

    seen = [model.Beat(-1, index, tdata, tlast) for index, (_, tdata, tlast) in enumerate(log["beat"])]
    beat_problems = model.check_beats(expected, seen)
    problems += beat_problems

    for problem in problems:
        print(f"MISMATCH {problem}")
    print(
        f"{len(expected)} beats expected, {len(seen)} seen, {len(beat_problems)} beat mismatches; "
        f"{chips} probe chips; {len(log['apb'])} register accesses; {len(problems)} problems"
    )
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
