#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist from scan_in to scan_out."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "cells"))
import liberty  # noqa: E402


class NetlistError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    result = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("escaped", "number", "name", "punct"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per is None:
        value = format(int(digits), "b")
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "?" else digit) * bits_per
            else:
                value += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{bits_per}b")
    value = value[-width:].rjust(width, value[0] if value and value[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        if self.position + offset < len(self.tokens):
            return self.tokens[self.position + offset]
        return (None, None, self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            kind, value, line = self.take()
            if value != "module":
                raise NetlistError(f"{self.path}:{line}: expected 'module', found '{value}'")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise NetlistError(f"{self.path}:{self.peek()[2]}: port declarations in the header are not read")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
                    module.aliases.extend(zip(left, right))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{line}: unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        kind, value, line = self.take()
        if self.peek()[1] == "wire":
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if value in ("input", "output", "inout"):
                module.direction[name] = value
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.path}:{line}: a net declaration with a value is not read")
            if self.peek()[1] == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def instance(self, module):
        kind, cell, line = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
        instance = Instance(cell, self.identifier(), line)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}:{self.peek()[2]}: instance {instance.name} connects by order")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(encoding="utf-8", errors="replace")
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


# Cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.kind = "logic"
        self.clock = None
        self.source = None
        self.scan_in = None
        self.outputs = {}
        self.reset = None
        self.through = None


def read_cells(paths):
    cells = {}
    for path in paths:
        for group in liberty.parse(path).find("cell"):
            cell = Cell(group.name())
            pins = list(group.find("pin"))
            for bus in group.find("bus"):
                cell.direction[bus.name()] = bus.get("direction", "input")
                pins.extend(bus.find("pin"))
            for pin in pins:
                cell.direction[pin.name()] = pin.get("direction", "input")
            outputs = [pin for pin in group.find("pin") if pin.get("direction") == "output"]
            inputs = [pin.name() for pin in group.find("pin") if pin.get("direction") == "input"]
            flops = group.find("ff")
            if flops:
                cell.kind = "flop"
                cell.clock = next((pin.name() for pin in pins if pin.get("clock") == "true"), None)
                clear = flops[0].get("clear", "")
                cell.reset = clear.strip('"').lstrip("!") or None
                for test in group.find("test_cell"):
                    for pin in test.find("pin"):
                        signal = pin.get("signal_type")
                        if signal == "test_scan_in":
                            cell.scan_in = pin.name()
                        elif signal == "test_scan_out":
                            cell.outputs[pin.name()] = 0
                        elif signal == "test_scan_out_inverted":
                            cell.outputs[pin.name()] = 1
            elif group.get("clock_gating_integrated_cell"):
                cell.kind = "gate"
                cell.source = next((pin.name() for pin in pins if pin.get("clock_gate_clock_pin") == "true"), None)
                cell.through = next((pin.name() for pin in pins if pin.get("clock_gate_out_pin") == "true"), None)
            elif len(outputs) == 1 and len(inputs) == 1:
                function = re.sub(r"[\s()\"]", "", outputs[0].get("function", ""))
                if function == inputs[0]:
                    cell.kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    cell.kind = "inverter"
                if cell.kind != "logic":
                    cell.source = inputs[0]
                    cell.through = outputs[0].name()
            cells[cell.name] = cell
    return cells


MACRO_MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
MACRO_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", re.MULTILINE)


def read_macros(paths):
    """Pin directions of macros from the port declarations of their simulation models."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(encoding="utf-8", errors="replace")
        names = MACRO_MODULE.findall(text)
        if not names:
            raise NetlistError(f"{path}: no module")
        cell = Cell(names[0])
        cell.kind = "macro"
        for direction, ports in MACRO_PORT.findall(text.split("endmodule")[0]):
            for port in ports.replace(",", " ").split():
                cell.direction[port] = direction
        if not cell.direction:
            raise NetlistError(f"{path}: no port declarations in {cell.name}")
        cells[cell.name] = cell
    return cells


# Connectivity of one module

class Nets:
    def __init__(self, module, cells, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = pin_direction(instance, pin, cells, modules)
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin, index))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))
        self.port_of = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


def pin_direction(instance, pin, cells, modules):
    if instance.kind in cells:
        direction = cells[instance.kind].direction.get(pin)
    elif instance.kind in modules:
        direction = modules[instance.kind].direction.get(pin)
    else:
        raise NetlistError(f"instance {instance.name} is of {instance.kind}, which no Liberty or netlist defines")
    if direction is None:
        raise NetlistError(f"instance {instance.name} ({instance.kind}) has no pin {pin}")
    return direction


def bare(name):
    return name[1:] if name.startswith("\\") else name


# Chains

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.nets = {}
        self.chain_cache = {}
        self.flop_cache = {}

    def nets_of(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name], self.cells, self.modules)
        return self.nets[name]

    def successors(self, nets, start, inverted):
        """Scan inputs of flops and submodules, and scan outputs, reached through buffers."""
        found = []
        seen = set()
        stack = [(nets.find(start), inverted)]
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in nets.port_of.get(net, []):
                if bit.split("[")[0] == "scan_out":
                    found.append(("port", bit, polarity))
            for instance, pin, index in nets.loads.get(net, []):
                cell = self.cells.get(instance.kind)
                if cell is not None:
                    if cell.kind in ("buffer", "inverter") and pin == cell.source:
                        for output in instance.pins.get(cell.through, []):
                            stack.append((nets.find(output), polarity ^ (cell.kind == "inverter")))
                    elif cell.kind == "flop" and pin == cell.scan_in:
                        found.append(("flop", instance, polarity))
                elif instance.kind in self.modules and pin == "scan_in":
                    found.append(("sub", (instance, index), polarity))
        return found

    def next_step(self, nets, origin, net, inverted):
        steps = self.successors(nets, net, inverted)
        if len(steps) != 1:
            names = ", ".join(describe(step) for step in steps) or "nothing"
            raise NetlistError(f"{nets.module.name}: the chain after {origin} reaches {names}")
        return steps[0]

    def trace(self, module_name, start_bit):
        """Flops with their clock ports, inversion and end port of the chain entering at start_bit."""
        key = (module_name, start_bit)
        if key not in self.chain_cache:
            self.chain_cache[key] = self.walk(module_name, start_bit)
        return self.chain_cache[key]

    def walk(self, module_name, start_bit):
        nets = self.nets_of(module_name)
        flops = []
        seen = set()
        step = self.next_step(nets, start_bit, start_bit, 0)
        while True:
            kind, target, inverted = step
            if kind == "port":
                return flops, inverted, target
            if kind == "flop":
                if target.name in seen:
                    raise NetlistError(f"{module_name}: the chain from {start_bit} loops at {bare(target.name)}")
                seen.add(target.name)
                cell = self.cells[target.kind]
                clock = self.clock_root(module_name, target.pins[cell.clock][0])
                flops.append((bare(target.name), clock))
                steps = []
                for output, polarity in cell.outputs.items():
                    for bit in target.pins.get(output, []):
                        steps.extend(self.successors(nets, bit, inverted ^ polarity))
                if len(steps) != 1:
                    names = ", ".join(describe(step) for step in steps) or "nothing"
                    raise NetlistError(f"{module_name}: the chain after {bare(target.name)} reaches {names}")
                step = steps[0]
            else:
                instance, index = target
                sub = self.modules[instance.kind]
                sub_flops, sub_inverted, sub_end = self.trace(instance.kind, port_bits(sub, "scan_in")[index])
                for name, sub_clock in sub_flops:
                    sub_port = sub_clock.split("[")[0]
                    sub_index = port_bits(sub, sub_port).index(sub_clock)
                    clock = self.clock_root(module_name, instance.pins[sub_port][sub_index])
                    flops.append((f"{bare(instance.name)}/{name}", clock))
                end_port = sub_end.split("[")[0]
                end_index = port_bits(sub, end_port).index(sub_end)
                net = instance.pins[end_port][end_index]
                step = self.next_step(nets, f"{bare(instance.name)}/{sub_end}", net, inverted ^ sub_inverted)

    def flops_of(self, module_name):
        """Every flop and macro below a module, with hierarchical names."""
        if module_name in self.flop_cache:
            return self.flop_cache[module_name]
        flops = []
        macros = []
        for instance in self.modules[module_name].instances:
            cell = self.cells.get(instance.kind)
            if cell is not None:
                if cell.kind == "flop":
                    flops.append(bare(instance.name))
                elif cell.kind == "macro":
                    macros.append(bare(instance.name))
            elif instance.kind in self.modules:
                sub_flops, sub_macros = self.flops_of(instance.kind)
                flops.extend(f"{bare(instance.name)}/{name}" for name in sub_flops)
                macros.extend(f"{bare(instance.name)}/{name}" for name in sub_macros)
        self.flop_cache[module_name] = (flops, macros)
        return flops, macros

    def clock_root(self, module_name, net):
        """Input port that clocks a net, through buffers, inverters and clock gates."""
        nets = self.nets_of(module_name)
        for _ in range(256):
            net = nets.find(net)
            for bit in nets.port_of.get(net, []):
                if nets.module.direction.get(bit.split("[")[0]) == "input":
                    return bit
            drivers = nets.drivers.get(net, [])
            if len(drivers) != 1:
                raise NetlistError(f"{module_name}: clock net {net} has {len(drivers)} drivers")
            instance, pin, index = drivers[0]
            cell = self.cells.get(instance.kind)
            if cell is None or cell.kind not in ("buffer", "inverter", "gate") or pin != cell.through:
                raise NetlistError(f"{module_name}: clock net {net} comes from {bare(instance.name)} ({instance.kind})")
            net = instance.pins[cell.source][0]
        raise NetlistError(f"{module_name}: clock net {net} passes too many cells")


def describe(step):
    kind, target, polarity = step
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"flop {bare(target.name)}"
    return f"{bare(target[0].name)} scan_in[{target[1]}]"


# Report and harness header

def chain_clocks(specs, chains):
    expected = {}
    for spec in specs:
        span, port = spec.split("=")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected[chain] = port
    missing = [chain for chain in range(chains) if chain not in expected]
    if missing:
        raise NetlistError(f"--clock gives no clock for chains {missing}")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="FIRST-LAST=PORT",
                        help="clock port that every flop of these chains must take")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--report", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog parameters for the scan testbench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        expected = chain_clocks(args.clock, args.chains)
        modules = read_netlist(args.netlists)
        cells = read_cells(args.lib)
        cells.update(read_macros(args.macro))
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        top = modules[args.top]
        for port in ("scan_in", "scan_out"):
            if len(port_bits(top, port)) != args.chains:
                raise NetlistError(f"{args.top}.{port} has {len(port_bits(top, port))} bits, not {args.chains}")
        tracer = Tracer(modules, cells)
        all_flops, macros = tracer.flops_of(args.top)
    except (NetlistError, liberty.LibertyError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    errors = []
    rows = []
    chained = {}
    for chain in range(args.chains):
        try:
            flops, inverted, end = tracer.trace(args.top, f"scan_in[{chain}]")
        except NetlistError as error:
            errors.append(f"chain {chain}: {error}")
            rows.append(None)
            continue
        if end != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: scan_in[{chain}] arrives at {end}")
        if not flops:
            errors.append(f"chain {chain}: holds no flop")
        clocks = sorted({clock for _, clock in flops})
        if clocks != [expected[chain]]:
            errors.append(f"chain {chain}: flops on {', '.join(clocks) or 'no clock'}, expected {expected[chain]} only")
        for name, _ in flops:
            if name in chained:
                errors.append(f"chain {chain}: {name} is also on chain {chained[name]}")
            chained[name] = chain
        rows.append((chain, expected[chain], len(flops), inverted,
                     flops[0][0] if flops else "-", flops[-1][0] if flops else "-"))

    unchained = [name for name in all_flops if name not in chained]
    for name in unchained[:20]:
        errors.append(f"{name} is on no chain")
    if len(unchained) > 20:
        errors.append(f"and {len(unchained) - 20} more flops are on no chain")

    lines = [f"Scan chains of {args.top} in {' '.join(args.netlists)}", ""]
    lines.append(f"{'chain':>5}  {'clock':<5}  {'length':>6}  {'inverted':<8}  first flop (at scan_in) / last flop")
    for row in rows:
        if row is not None:
            chain, clock, length, inverted, first, last = row
            lines.append(f"{chain:>5}  {clock:<5}  {length:>6}  {'yes' if inverted else 'no':<8}  {first} / {last}")
    lines.append("")
    lines.append(f"flops {len(all_flops)}, on chains {len(chained)}, macros {len(macros)}")
    lines.extend(f"ERROR {error}" for error in errors)
    Path(args.report).write_text("\n".join(lines) + "\n")
    if errors:
        print("\n".join(lines), file=sys.stderr)
        return 1
    lengths = [row[2] for row in rows]
    print(f"scan_chains: {args.top} has {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(all_flops)} flops and {len(macros)} macros ({args.report})")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    header = [
        f"// Generated by scripts/sim/scan_chains.py from {' '.join(args.netlists)}",
        f"localparam int CHAINS = {args.chains};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(row[2] for row in rows)};",
        f"localparam bit CHAIN_INVERTED [CHAINS] = {array(row[3] for row in rows)};",
        f"localparam bit CHAIN_ON_PCLK [CHAINS] = {array(int(row[1] == 'pclk') for row in rows)};",
        f"localparam int MAX_LENGTH = {max(row[2] for row in rows)};",
        f"localparam int FLOPS = {len(all_flops)};",
        f"localparam int MACROS = {len(macros)};",
    ]
    Path(args.header).write_text("\n".join(header) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
