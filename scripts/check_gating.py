#!/usr/bin/env python3
# Share of registers behind a functional clock gate

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
CLOCK_PINS = ("CLK", "CK", "CP", "clk", "rclk", "wclk")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "Z", "ZN"}


class NetlistError(Exception):
    pass


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name" if PLAIN.match(value) else "escaped"
        found.append((kind, value))
    return found


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if kind == "end" or (value is not None and text != value):
            raise NetlistError(f"expected '{value or 'a token'}' but found '{text or 'the end of the file'}' "
                               f"at token {self.position}")
        self.position += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name but found '{text}' at token {self.position}")
        return text if kind == "name" else "\\" + text

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            text = self.take()[1]
            depth += (text == opening) - (text == closing)

    def reference(self):
        # A net, one bit of a bus, a constant or a concatenation
        kind, text = self.peek()
        if text == "{":
            self.take()
            parts = [self.reference()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.reference())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("constant", text)
        net = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                index += ":" + self.take()[1]
            self.take("]")
            net += f"[{index}]"
        return ("net", net)


def expand(name, bounds):
    if bounds is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]


def parse(text):
    parser = Parser(text)
    modules = []
    inputs = set()
    aliases = {}
    cells = {}
    while parser.peek()[0] != "end":
        keyword = parser.take()[1]
        if keyword != "module":
            raise NetlistError(f"expected 'module' but found '{keyword}'")
        modules.append(parser.identifier())
        if parser.peek()[1] == "#":
            parser.take()
            parser.balanced("(", ")")
        if parser.peek()[1] == "(":
            parser.balanced("(", ")")
        parser.take(";")
        while True:
            kind, word = parser.peek()
            if word == "endmodule":
                parser.take()
                break
            if kind == "end":
                raise NetlistError("the file ends inside a module")
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                parser.take()
                if parser.peek()[1] in ("signed", "wire", "reg"):
                    parser.take()
                bounds = None
                if parser.peek()[1] == "[":
                    parser.take()
                    high = int(parser.take()[1])
                    parser.take(":")
                    low = int(parser.take()[1])
                    parser.take("]")
                    bounds = (high, low)
                while True:
                    name = parser.identifier()
                    if word == "input":
                        inputs.update(expand(name, bounds))
                    if parser.peek()[1] == "=":
                        parser.take()
                        aliases[name] = parser.reference()
                    if parser.take()[1] == ";":
                        break
            elif word == "assign":
                parser.take()
                target = parser.reference()
                parser.take("=")
                source = parser.reference()
                parser.take(";")
                if target[0] != "net":
                    raise NetlistError("an assign to a concatenation is not supported")
                aliases[target[1]] = source
            elif word in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"'{word}' in a gate-level netlist")
            else:
                cell_type = parser.identifier()
                if parser.peek()[1] == "#":
                    parser.take()
                    parser.balanced("(", ")")
                name = parser.identifier().lstrip("\\")
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    if parser.peek()[1] != ".":
                        raise NetlistError(f"instance {name}: only named port connections are supported")
                    parser.take(".")
                    pin = parser.identifier().lstrip("\\")
                    parser.take("(")
                    pins[pin] = parser.reference() if parser.peek()[1] != ")" else ("open", "")
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take()
                parser.take(")")
                parser.take(";")
                if name in cells:
                    raise NetlistError(f"instance {name} is declared twice")
                cells[name] = (cell_type, pins)
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules ({', '.join(modules[:4])}); the check takes one flat module")
    return modules[0], inputs, aliases, cells


class ClockTracer:
    def __init__(self, inputs, aliases, cells):
        self.inputs = inputs
        self.aliases = aliases
        self.cells = cells
        self.drivers = defaultdict(list)
        for name, (_, pins) in cells.items():
            for pin, reference in pins.items():
                if pin in OUTPUT_PINS and reference[0] == "net":
                    self.drivers[reference[1]].append(name)
        self.known = {}

    def trace(self, reference):
        """Return the clock source and the gates from the source down."""
        if reference[0] != "net":
            raise NetlistError(f"clock pin tied to {reference[0]} {reference[1]}")
        net = reference[1]
        path = []
        seen = set()
        while net not in self.known:
            if net in seen:
                raise NetlistError(f"clock loop through net {net}")
            seen.add(net)
            path.append(("net", net))
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                raise NetlistError(f"net {net} has {len(drivers)} drivers: {', '.join(drivers[:3])}")
            if drivers:
                cell = drivers[0]
                cell_type, pins = self.cells[cell]
                if GATE.match(cell_type):
                    gate = cell
                    source_pin = next((pin for pin in CLOCK_PINS if pin in pins), None)
                elif BUFFER.match(cell_type):
                    gate = None
                    source_pin = "A" if "A" in pins else None
                else:
                    raise NetlistError(f"net {net} is driven by {cell} ({cell_type}), "
                                       "which is no buffer, inverter or clock gate")
                if source_pin is None or pins[source_pin][0] != "net":
                    raise NetlistError(f"clock cell {cell} ({cell_type}) has no connected input")
                path.append(("gate", gate))
                net = pins[source_pin][1]
            elif net in self.aliases:
                alias = self.aliases[net]
                if alias[0] != "net":
                    raise NetlistError(f"net {net} is assigned from {alias[0]} {alias[1]}")
                net = alias[1]
            elif net in self.inputs:
                self.known[net] = (net.lstrip("\\"), ())
            else:
                raise NetlistError(f"net {net} on a clock path has no driver and is no input")
        source, gates = self.known[net]
        for kind, item in reversed(path):
            if kind == "gate" and item is not None:
                gates = gates + (item,)
            elif kind == "net":
                self.known[item] = (source, gates)
        return self.known[reference[1]]


def clock_pins(name, cell_type, pins):
    found = [(pin, pins[pin]) for pin in CLOCK_PINS if pin in pins]
    if not found:
        raise NetlistError(f"{name} ({cell_type}) has no clock pin")
    return found


def kind_of(name):
    if re.search(r"sync|(^|\.)stage\b", name, re.IGNORECASE):
        return "synchronizer stage"
    if name.startswith("u_resets."):
        return "reset logic"
    if name.startswith("u_clocks."):
        return "phase counter"
    return "other"


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Share of registers behind a functional clock gate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--min-share", type=float, required=True, help="percent")
    parser.add_argument("--divider", default="u_clocks.",
                        help="instance prefix of the divider gates, which do not count")
    parser.add_argument("--list", help="file for every register outside a functional gate")
    args = parser.parse_args()

    # read the netlist
    print(f"check_gating: reading {args.netlist}")
    try:
        with open(args.netlist) as stream:
            top, inputs, aliases, cells = parse(stream.read())
    except (OSError, NetlistError) as error:
        print(f"check_gating: FAIL, cannot read the netlist: {error}")
        return 2
    print(f"check_gating: module {top}, {len(cells)} instances, {len(inputs)} input bits")

    # trace every register and macro clock to its source
    tracer = ClockTracer(inputs, aliases, cells)
    registers = {}
    macros = {}
    problems = []
    for name, (cell_type, pins) in cells.items():
        is_register = bool(REGISTER.match(cell_type))
        if not is_register and not MACRO.match(cell_type):
            continue
        try:
            clocks = [(pin, *tracer.trace(reference)) for pin, reference in clock_pins(name, cell_type, pins)]
            if is_register and len(clocks) != 1:
                raise NetlistError(f"{len(clocks)} clock pins on a register")
        except NetlistError as error:
            problems.append(f"{name}: {error}")
            continue
        if is_register:
            registers[name] = clocks[0][1:]
        else:
            macros[name] = clocks
    if problems:
        for problem in problems[:10]:
            print(f"check_gating: FAIL, untraced clock of {problem}")
        print(f"check_gating: FAIL, {len(problems)} clocks could not be traced")
        return 2
    if not registers:
        print("check_gating: FAIL, the netlist has no registers")
        return 2

    # sort the registers by the gates above them
    def functional(gates):
        return [gate for gate in gates if not gate.startswith(args.divider)]

    behind = {name for name, (_, gates) in registers.items() if functional(gates)}
    others = sorted(set(registers) - behind)
    share = 100.0 * len(behind) / len(registers)
    gate_counts = Counter({name: 0 for name, (cell_type, _) in cells.items() if GATE.match(cell_type)})
    gate_counts.update(gate for _, gates in registers.values() for gate in gates)
    sources = Counter(source for source, _ in registers.values())

    print(f"check_gating: {len(registers)} registers, clocked from "
          + ", ".join(f"{source} ({count})" for source, count in sorted(sources.items())))
    print(f"check_gating: {len(gate_counts)} clock gates, registers below each:")
    for gate, count in sorted(gate_counts.items(), key=lambda item: (-item[1], item[0]))[:20]:
        role = "divider" if gate.startswith(args.divider) else "functional"
        print(f"  {gate:48s} {role:10s} {count:7d}")
    if len(gate_counts) > 20:
        print(f"  and {len(gate_counts) - 20} more gates")
    print(f"check_gating: {len(behind)} of {len(registers)} registers behind a functional gate ({share:.1f}%)")

    # list the rest by unit and by kind
    by_unit = defaultdict(Counter)
    examples = {}
    for name in others:
        unit, kind = unit_of(name), kind_of(name)
        by_unit[unit][kind] += 1
        examples.setdefault((unit, kind), name)
    kinds = ["synchronizer stage", "reset logic", "phase counter", "other"]
    print(f"check_gating: {len(others)} registers outside a functional gate, by unit and kind:")
    print(f"  {'unit':20s}" + "".join(f"{kind:>20s}" for kind in kinds) + f"{'total':>8s}")
    for unit in sorted(by_unit, key=lambda unit: (-sum(by_unit[unit].values()), unit)):
        print(f"  {unit:20s}" + "".join(f"{by_unit[unit][kind]:20d}" for kind in kinds)
              + f"{sum(by_unit[unit].values()):8d}")
    totals = Counter(kind_of(name) for name in others)
    print(f"  {'total':20s}" + "".join(f"{totals[kind]:20d}" for kind in kinds) + f"{len(others):8d}")
    for (unit, kind), name in sorted(examples.items()):
        print(f"  such as {name} ({unit}, {kind})")

    # macros are listed, not counted
    gated_macros = sum(1 for clocks in macros.values() if any(functional(gates) for _, _, gates in clocks))
    print(f"check_gating: {len(macros)} macros, not counted, {gated_macros} with a clock behind a functional gate")
    for name, clocks in sorted(macros.items()):
        text = ", ".join(f"{pin} from {source} through {' > '.join(gates) or 'no gate'}" for pin, source, gates in clocks)
        print(f"  {name}: {text}")

    # write the full list
    if args.list:
        with open(args.list, "w") as stream:
            for name in others:
                source, gates = registers[name]
                stream.write(f"{name}\t{unit_of(name)}\t{kind_of(name)}\t{source}\t{' > '.join(gates) or '-'}\n")
        print(f"check_gating: wrote {args.list}")

    if share < args.min_share:
        print(f"check_gating: FAIL, {share:.1f}% behind a functional gate, below the minimum of {args.min_share:g}%")
        return 1
    print(f"check_gating: PASS, {share:.1f}% behind a functional gate, minimum {args.min_share:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
