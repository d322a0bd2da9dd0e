#!/usr/bin/env python3
"""Give every scan flip-flop of a netlist its scan pins back: scan input on its own data net, enable on the scan enable port."""

import argparse
import re
import sys

INSTANCE = re.compile(r"(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+\s|[A-Za-z_][\w$]*)\s*\((?P<body>.*?)\)\s*;", re.DOTALL)
MODULE = re.compile(r"\bmodule\s+(?P<name>\\\S+|[\w$]+)(?P<body>.*?)\bendmodule\b", re.DOTALL)


def connection(body, pin):
    """The net expression on .pin(...), or None."""
    match = re.search(rf"\.{re.escape(pin)}\s*\(", body)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth:
        if position >= len(body):
            raise ValueError(f"pin {pin} is not closed")
        depth += body[position] == "("
        depth -= body[position] == ")"
        position += 1
    net = body[match.end():position - 1].strip()
    # An escaped name ends at white space, which must stay
    if re.search(r"\\\S+$", net):
        net += " "
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="scan cells and pins, as scan_view.py writes them")
    parser.add_argument("--enable", required=True, help="scan enable port")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = {}
    with open(args.pins) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                print(f"scan_ready: FAIL: cannot read '{line.strip()}' in {args.pins}", file=sys.stderr)
                return 1
            cells[words[0]] = words[1:]
    with open(args.netlist) as handle:
        text = handle.read()

    count = 0
    pieces = []
    cursor = 0
    try:
        for module in MODULE.finditer(text):
            body = module.group("body")
            offset = module.start("body")
            declared = re.search(rf"\binput\b[^;]*?(?<![\w$]){re.escape(args.enable)}\s*[;,]", body)
            for instance in INSTANCE.finditer(body):
                master = instance.group("master")
                if master not in cells:
                    continue
                data_pin, scan_pin, enable_pin = cells[master]
                pins = instance.group("body")
                name = instance.group("name").strip()
                if connection(pins, scan_pin) is not None or connection(pins, enable_pin) is not None:
                    raise ValueError(f"{name} already has its scan pins connected")
                data = connection(pins, data_pin)
                if not data:
                    raise ValueError(f"{name} has no data net")
                if not declared:
                    raise ValueError(f"module {module.group('name')} holds scan cells but no input {args.enable}")
                end = offset + instance.end("body")
                pieces.append(text[cursor:end].rstrip())
                pieces.append(f",\n    .{scan_pin}({data}),\n    .{enable_pin}({args.enable})\n  ")
                cursor = end
                count += 1
    except ValueError as error:
        print(f"scan_ready: FAIL: {error}", file=sys.stderr)
        return 1
    pieces.append(text[cursor:])
    if not count:
        print("scan_ready: FAIL: no scan flip-flop in the netlist", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan_ready: {count} scan flip-flops, scan input on their data net and enable on {args.enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
