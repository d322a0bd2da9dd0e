#!/usr/bin/env python3
"""Copy of a partition netlist with one scan fault, for the scan simulation's own failure tests."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "sim"))
import scan_chains  # noqa: E402


def net_text(net):
    return net + " " if net.startswith("\\") else net


def rewire(text, instance, pin, net):
    """Connect one pin of one instance to another net, in place in the netlist text."""
    header = re.compile(r"(?m)^\s*\S+\s+" + re.escape(instance) + r"\s*\(")
    match = header.search(text)
    if not match:
        raise SystemExit(f"sim_scan_faults: instance {instance} not found")
    end = text.index(";", match.end())
    body = text[match.end():end]
    connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if not connection:
        raise SystemExit(f"sim_scan_faults: {instance} has no pin {pin}")
    start = match.end() + connection.start(1)
    stop = match.end() + connection.end(1)
    return text[:start] + net_text(net) + text[stop:]


FAULTS = {
    "break": "the 100th flop of chain 1 shares the scan input of the 99th, so the chain is one flop short",
    "reset": "a flop's reset pin follows a flop of chain 0, like a reset synchronizer that scan does not bypass",
    "enable": "the first SRAM's A_MEN follows a flop of chain 0, like a wrapper that scan does not force off",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS, help="; ".join(f"{name}: {text}" for name, text in FAULTS.items()))
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--top", default="lpc_part")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    modules = scan_chains.read_netlist([args.netlist])
    cells = scan_chains.read_cells(args.lib)
    cells.update(scan_chains.read_macros(args.macro))
    tracer = scan_chains.Tracer(modules, cells)
    instances = {scan_chains.bare(instance.name): instance for instance in modules[args.top].instances}

    def chain(index):
        flops, _, _ = tracer.trace(args.top, f"scan_in[{index}]")
        return [instances[name] for name, _ in flops]

    if args.fault == "break":
        flops = chain(1)
        previous = flops[98]
        target = flops[99]
        scan_pin = cells[target.kind].scan_in
        text = rewire(text, target.name, scan_pin, previous.pins[cells[previous.kind].scan_in][0])
        print(f"{scan_chains.bare(target.name)}.{scan_pin} now shares the scan input of {scan_chains.bare(previous.name)}")
    elif args.fault == "reset":
        source = chain(0)[50]
        target = chain(2)[200]
        text = rewire(text, target.name, cells[target.kind].reset, source.pins["Q"][0])
        print(f"{scan_chains.bare(target.name)}.{cells[target.kind].reset} now follows {scan_chains.bare(source.name)}")
    else:
        source = chain(0)[60]
        macro = next(instance for instance in modules[args.top].instances
                     if instance.kind in cells and cells[instance.kind].kind == "macro")
        text = rewire(text, macro.name, "A_MEN", source.pins["Q"][0])
        print(f"{scan_chains.bare(macro.name)}.A_MEN now follows {scan_chains.bare(source.name)}")

    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
