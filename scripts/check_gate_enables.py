#!/usr/bin/env python3
# Divider and tap_clk gate enables from core registers

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gating import NetlistError, parse  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_GLOBS = (
    "asap7sc7p5t_*_LVT_SS_nldm_*.lib*",
    "asap7sc7p5t_*_RVT_SS_nldm_*.lib*",
    "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*",
    "fakeram*.lib",
    "fakeregfile*.lib",
)
LIBERTY_ITEM = re.compile(r"""
    ^\s*(?:(?P<group>cell|pin|bus|ff|latch|statetable|memory)\s*\((?P<name>[^)]*)\)\s*\{
    |(?P<key>direction|function|clocked_on|clear|preset|enable|data_in|next_state
       |clock_gating_integrated_cell)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)
""", re.VERBOSE | re.MULTILINE)
OUTPUT_DECLARATION = re.compile(r"^\s*output\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.MULTILINE)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = []
        self.statetable = False
        self.gate = False
        self.memory = False
        self.buses = set()

    @property
    def kind(self):
        if self.gate:
            return "clock gate"
        if self.memory or self.buses:
            return "macro"
        if any(kind == "latch" for kind, _ in self.sequential) or self.statetable:
            return "latch"
        if self.sequential:
            return "flop"
        return "logic"

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("input", "inout")]


def read_liberty(paths):
    # Attributes belong to the last group opened. The groups read here hold
    # no others of interest, so the braces need not be counted.
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = None
        group = ("", "")
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                name = match.group("name").strip().strip('"')
                group = (kind, name)
                if kind == "cell":
                    cell = LibertyCell(name)
                    cells[name] = cell
                elif cell is None:
                    continue
                elif kind in ("ff", "latch"):
                    cell.sequential.append((kind, {}))
                elif kind == "statetable":
                    cell.statetable = True
                elif kind == "memory":
                    cell.memory = True
                elif kind == "bus":
                    cell.buses.add(name)
                continue
            if cell is None:
                continue
            key = match.group("key")
            value = match.group("value").strip().strip('"')
            kind, name = group
            if key == "clock_gating_integrated_cell":
                cell.gate = True
            elif kind in ("pin", "bus") and key == "direction":
                cell.directions[name] = value
            elif kind in ("pin", "bus") and key == "function":
                cell.functions[name] = value
            elif kind in ("ff", "latch") and cell.sequential:
                cell.sequential[-1][1][key] = value
    return cells


def default_liberty():
    folder = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for pattern in LIBERTY_GLOBS:
        paths += sorted(glob.glob(os.path.join(folder, pattern)))
    return paths


# Liberty expressions of one cell's pins

class Expression:
    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<number>[01])|(?P<symbol>[!()&|*+^']))")

    def __init__(self, text):
        self.items = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match or match.end() == position:
                raise NetlistError(f"cannot read the Liberty expression '{text}'")
            position = match.end()
            self.items.append(match.group("name") or match.group("number") or match.group("symbol"))
        self.text = text

    def names(self):
        return {item for item in self.items if re.match(r"[A-Za-z_]", item)}

    def evaluate(self, values):
        self.position = 0
        self.values = values
        result = self._or()
        if self.position != len(self.items):
            raise NetlistError(f"cannot read the Liberty expression '{self.text}'")
        return result

    def _peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def _or(self):
        value = self._and()
        while self._peek() in ("+", "|", "^"):
            operator = self.items[self.position]
            self.position += 1
            other = self._and()
            value = (value != other) if operator == "^" else (value or other)
        return value

    def _and(self):
        value = self._unary()
        while self._peek() is not None and self._peek() not in ("+", "|", "^", ")"):
            if self._peek() in ("*", "&"):
                self.position += 1
            value = self._unary() and value
        return value

    def _unary(self):
        item = self._peek()
        if item is None:
            raise NetlistError(f"the Liberty expression '{self.text}' ends early")
        self.position += 1
        if item == "!":
            value = not self._unary()
        elif item == "(":
            value = self._or()
            if self._peek() != ")":
                raise NetlistError(f"unbalanced Liberty expression '{self.text}'")
            self.position += 1
        elif item in ("0", "1"):
            value = item == "1"
        else:
            if item not in self.values:
                raise NetlistError(f"no value for {item} in '{self.text}'")
            value = self.values[item]
        while self._peek() == "'":
            self.position += 1
            value = not value
        return value


def constant_bit(text):
    # A sized or plain one-bit constant, else None
    match = re.match(r"^(?:\d*'[bBhHdD])?([01])$", text.replace("_", ""))
    return int(match.group(1)) if match else None


class Design:
    def __init__(self, path, library):
        with open(path) as stream:
            text = stream.read()
        self.top, self.inputs, self.aliases, self.cells = parse(text)
        self.outputs = set()
        for match in OUTPUT_DECLARATION.finditer(text):
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    self.outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.outputs.add(name)
        self.library = library
        self.unknown = sorted({cell_type for cell_type, _ in self.cells.values() if cell_type not in library})
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.readers = defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            model = library.get(cell_type)
            for pin, reference in pins.items():
                direction = model.directions.get(pin) if model else None
                for net in self.nets(reference):
                    if direction in ("output", "inout"):
                        self.drivers[net].append((name, pin))
                    if direction in ("input", "inout"):
                        self.loads[net].append((name, pin))
        for target, source in self.aliases.items():
            for net in self.nets(source):
                self.readers[net].append(target)

    @staticmethod
    def nets(reference):
        if reference[0] == "net":
            return [reference[1]]
        if reference[0] == "concat":
            return [net for part in reference[1] for net in Design.nets(part)]
        return []

    def kind(self, name):
        model = self.library.get(self.cells[name][0])
        return model.kind if model else "unknown cell"

    def source(self, net):
        """Return what drives a net: ('cell', name, pin), ('input', port),
        ('constant', bit) or ('none', reason)."""
        seen = set()
        while True:
            if net in seen:
                return ("none", f"assign loop at {net}")
            seen.add(net)
            drivers = self.drivers.get(net)
            if not drivers and "[" in net:
                base = net.split("[", 1)[0]
                drivers = self.drivers.get(base)
            if drivers:
                if len(drivers) > 1:
                    listed = ", ".join(f"{cell}/{pin}" for cell, pin in drivers[:3])
                    return ("none", f"{net} has {len(drivers)} drivers ({listed})")
                return ("cell",) + drivers[0]
            if net in self.aliases:
                alias = self.aliases[net]
                if alias[0] == "constant":
                    bit = constant_bit(alias[1])
                    if bit is None:
                        return ("none", f"{net} is assigned the constant {alias[1]}")
                    return ("constant", bit)
                if alias[0] != "net":
                    return ("none", f"{net} is assigned a {alias[0]}")
                net = alias[1]
                continue
            if net in self.inputs:
                return ("input", net.lstrip("\\"))
            return ("none", f"{net} has no driver and is no input")

    def pin_source(self, name, pin):
        reference = self.cells[name][1].get(pin)
        if reference is None:
            return ("none", f"{name}/{pin} is not connected")
        if reference[0] == "constant":
            bit = constant_bit(reference[1])
            return ("constant", bit) if bit is not None else ("none", f"{name}/{pin} is tied to {reference[1]}")
        if reference[0] == "open":
            return ("none", f"{name}/{pin} is open")
        if reference[0] != "net":
            return ("none", f"{name}/{pin} is connected to a {reference[0]}")
        return self.source(reference[1])

    def buffer_input(self, name, pin):
        """Return (input pin, inverted) if the output is a buffer or inverter
        of one input, else None."""
        model = self.library.get(self.cells[name][0])
        if model is None or model.kind != "logic":
            return None
        inputs = model.inputs()
        function = model.functions.get(pin, "").replace(" ", "")
        if len(inputs) != 1:
            return None
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], True
        return None

    def constant_value(self, name, pin):
        """Value of a pin through buffers and inverters to a constant or tie cell,
        else None with the source reached."""
        inverted = False
        source = self.pin_source(name, pin)
        for _ in range(64):
            if source[0] == "constant":
                return int(source[1]) ^ inverted, None
            if source[0] != "cell":
                return None, source
            driver, output = source[1], source[2]
            model = self.library.get(self.cells[driver][0])
            function = model.functions.get(output, "").strip().strip("()") if model else ""
            if model and model.kind == "logic" and function in ("0", "1"):
                return int(function) ^ inverted, None
            step = self.buffer_input(driver, output)
            if step is None:
                return None, source
            inverted ^= step[1]
            source = self.pin_source(driver, step[0])
        return None, ("none", "buffer chain too long")

    def follow(self, name, pin):
        """Follow a pin back through buffers and inverters.
        Returns (source, inversions, cells passed)."""
        inverted = False
        path = []
        source = self.pin_source(name, pin)
        while source[0] == "cell" and len(path) < 256:
            step = self.buffer_input(source[1], source[2])
            if step is None:
                break
            path.append(source[1])
            inverted ^= step[1]
            source = self.pin_source(source[1], step[0])
        return source, inverted, path

    def clock_root(self, name, pin):
        """Port that a clock pin comes from through buffers and inverters, or
        None, with the inversion and a description of the path or the stop."""
        source, inverted, path = self.follow(name, pin)
        through = f"{len(path)} buffers and inverters" if path else "no buffer"
        if source[0] == "input":
            return source[1], inverted, through
        if source[0] == "cell":
            return None, inverted, f"{source[1]} ({self.cells[source[1]][0]}, {self.kind(source[1])})"
        return None, inverted, describe(source)

    def forward_ports(self, net):
        """Output ports reached from a net through buffers and assigns."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.lstrip("\\") in self.outputs:
                found.add(net.lstrip("\\"))
            pending += self.readers.get(net, [])
            for cell, pin in self.loads.get(net, []):
                model = self.library.get(self.cells[cell][0])
                if model is None or model.kind != "logic":
                    continue
                for output in model.outputs():
                    step = self.buffer_input(cell, output)
                    if step and step[0] == pin:
                        pending += self.nets(self.cells[cell][1].get(output, ("open", "")))
        return found


def describe(source):
    if source[0] == "cell":
        return f"{source[1]}/{source[2]}"
    if source[0] == "input":
        return f"port {source[1]}"
    if source[0] == "constant":
        return f"constant {source[1]}"
    return source[1]


def start_points(design, gate, pin):
    """Trace a gate pin back through combinational cells to its start points."""
    found = {}
    done = set()
    active = set()
    passed = [0]

    def visit(name, input_pin, depth):
        if depth > 500:
            raise NetlistError(f"enable cone deeper than 500 cells at {name}/{input_pin}")
        source = design.pin_source(name, input_pin)
        if source[0] != "cell":
            found.setdefault(describe(source), source)
            return
        driver, output = source[1], source[2]
        if driver in active:
            found.setdefault(f"{driver}/{output}", ("none", f"combinational loop through {driver}"))
            return
        if driver in done:
            return
        model = design.library.get(design.cells[driver][0])
        if design.kind(driver) != "logic":
            found.setdefault(f"{driver}/{output}", ("cell", driver, output))
            done.add(driver)
            return
        function = model.functions.get(output, "").strip().strip("()")
        if function in ("0", "1"):
            found.setdefault(f"{driver}/{output}", ("constant", int(function)))
            done.add(driver)
            return
        passed[0] += 1
        active.add(driver)
        for pin_name in model.inputs():
            visit(driver, pin_name, depth + 1)
        active.discard(driver)
        done.add(driver)

    visit(gate, pin, 0)
    return found, passed[0]


def judge_flop(design, name, clock):
    model = design.library[design.cells[name][0]]
    flops = [attributes for kind, attributes in model.sequential if kind == "ff"]
    if len(flops) != 1:
        return False, f"{len(flops)} ff groups in {model.name}"
    attributes = flops[0]
    clocked_on = attributes.get("clocked_on", "").replace(" ", "")
    match = re.match(r"^(!?)\(?([A-Za-z_]\w*)\)?$", clocked_on)
    if not match:
        return False, f"clock expression '{clocked_on}' of {model.name} not understood"
    falling = match.group(1) == "!"
    clock_pin = match.group(2)
    notes = []

    # Check the clock: core port through buffers and inverters, rising edge
    root, inverted, stop = design.clock_root(name, clock_pin)
    if root is None:
        return False, f"clock pin {clock_pin} reaches {stop}, not port {clock} through buffers"
    if root != clock:
        return False, f"clock pin {clock_pin} comes from port {root}, not {clock}"
    if falling != inverted:
        return False, f"clocked on the falling edge of {clock}"
    notes.append(f"clock {clock} through {stop}")

    # Check the asynchronous clear and set
    values = {}
    expressions = []
    for key in ("clear", "preset"):
        if attributes.get(key):
            expression = Expression(attributes[key])
            expressions.append((key, expression))
            for pin in expression.names():
                if pin in values:
                    continue
                value, reached = design.constant_value(name, pin)
                if value is None:
                    return False, f"asynchronous {key} pin {pin} driven by {describe(reached)}"
                values[pin] = bool(value)
    for key, expression in expressions:
        if expression.evaluate(values):
            return False, f"asynchronous {key} ({expression.text}) tied active"
    if expressions:
        notes.append(f"asynchronous {' and '.join(key for key, _ in expressions)} tied inactive")
    else:
        notes.append("no asynchronous pins")
    return True, ", ".join(notes)


KIND_REASONS = {
    "latch": "a latch, which can change while the gate latch is open",
    "macro": "a macro output",
    "clock gate": "a clock gate output",
    "unknown cell": "a cell without a Liberty model",
    "logic": "a logic cell that could not be followed",
}


def judge(design, source, clock):
    if source[0] == "constant":
        return True, f"constant {source[1]}"
    if source[0] == "input":
        return False, "an input port, which can change at any time"
    if source[0] == "none":
        return False, f"cannot be traced: {source[1]}"
    name = source[1]
    kind = design.kind(name)
    if kind == "flop":
        good, reason = judge_flop(design, name, clock)
        return good, f"flop, {reason}"
    return False, KIND_REASONS.get(kind, kind)


def main():
    parser = argparse.ArgumentParser(description="Check that divider and tap_clk gate enables change only on a core edge")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the ASAP7 slow corner and macros)")
    parser.add_argument("--scope", default="u_clocks.", help="instance prefix of the gates")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--forwarded", default="tap_clk", help="output port that one gate must drive")
    parser.add_argument("--min-gates", type=int, default=3)
    args = parser.parse_args()

    # Read the cells
    paths = args.liberty if args.liberty else default_liberty()
    if not paths:
        print("gate enables: FAIL, no Liberty files found")
        return 1
    print(f"gate enables: reading {len(paths)} Liberty files")
    try:
        library = read_liberty(paths)
    except (OSError, NetlistError) as error:
        print(f"gate enables: FAIL, cannot read the Liberty files: {error}")
        return 1
    print(f"gate enables: {len(library)} cells, "
          f"{sum(1 for cell in library.values() if cell.kind == 'flop')} flops, "
          f"{sum(1 for cell in library.values() if cell.kind == 'clock gate')} clock gates")

    # Read the netlist
    print(f"gate enables: reading {args.netlist}")
    try:
        design = Design(args.netlist, library)
    except (OSError, NetlistError) as error:
        print(f"gate enables: FAIL, cannot read the netlist: {error}")
        return 1
    print(f"gate enables: module {design.top}, {len(design.cells)} instances")
    if design.unknown:
        print(f"gate enables: {len(design.unknown)} cell types without a Liberty model, "
              f"such as {', '.join(design.unknown[:4])}; they drive nothing in this check")
    if args.clock not in design.inputs:
        print(f"gate enables: FAIL, no input port {args.clock}")
        return 1

    # Find the gates of the scope
    gates = sorted(name for name in design.cells
                   if name.startswith(args.scope) and design.kind(name) == "clock gate")
    print(f"gate enables: {len(gates)} clock gates under {args.scope}")
    failed = []
    if len(gates) < args.min_gates:
        failed.append(f"{len(gates)} gates under {args.scope}, at least {args.min_gates} expected")
    forwarded = []

    for gate in gates:
        model = design.library[design.cells[gate][0]]
        print(f"gate {gate} ({model.name})")
        pins = design.cells[gate][1]
        enable = next((pin for pin in ("ENA", "E", "EN") if pin in pins), None)
        clock_pin = next((pin for pin in ("CLK", "CK") if pin in pins), None)
        output = next((pin for pin in model.outputs()), None)
        if enable is None or clock_pin is None or output is None:
            print(f"  verdict: FAIL, pins {', '.join(sorted(pins))} not understood")
            failed.append(f"{gate}: pins not understood")
            continue

        # Check the gate's own clock and what it drives
        root, inverted, stop = design.clock_root(gate, clock_pin)
        clock_ok = root == args.clock and not inverted
        ports = design.forward_ports(pins[output][1]) if pins[output][0] == "net" else set()
        if args.forwarded in ports:
            forwarded.append(gate)
        test_text = "none"
        if "SE" in pins:
            test_source, test_inverted, test_path = design.follow(gate, "SE")
            test_text = (f"{'inverted ' if test_inverted else ''}{describe(test_source)}"
                         f" through {len(test_path)} buffers")
        print(f"  clock {root or stop}{' inverted' if inverted else ''}, test enable from {test_text}"
              + (f", drives port {', '.join(sorted(ports))}" if ports else ""))

        # Trace the enable
        try:
            points, passed = start_points(design, gate, enable)
        except NetlistError as error:
            print(f"  verdict: FAIL, {error}")
            failed.append(f"{gate}: {error}")
            continue
        print(f"  {enable} start points: {len(points)}, through {passed} logic cells")
        verdicts = []
        for key, source in sorted(points.items()):
            try:
                good, reason = judge(design, source, args.clock)
            except NetlistError as error:
                good, reason = False, str(error)
            cell_type = f" ({design.cells[source[1]][0]})" if source[0] == "cell" else ""
            print(f"    {'ok  ' if good else 'FAIL'} {key}{cell_type}: {reason}")
            verdicts.append(good)
        if not clock_ok:
            print(f"  verdict: FAIL, gate clock from {root or stop}{' inverted' if inverted else ''}, not {args.clock}")
            failed.append(f"{gate}: clock")
        elif all(verdicts) and verdicts:
            print("  verdict: pass")
        else:
            bad = sum(1 for good in verdicts if not good)
            print(f"  verdict: FAIL, {bad} of {len(verdicts)} start points can change off a {args.clock} edge")
            failed.append(f"{gate}: {bad} of {len(verdicts)} enable start points can change off a {args.clock} edge")

    if args.forwarded and not forwarded:
        failed.append(f"no gate under {args.scope} drives port {args.forwarded}")

    if failed:
        for reason in failed:
            print(f"gate enables: {reason}")
        print(f"gate enables: FAIL, {len(failed)} of the checks above failed")
        return 1
    print(f"gate enables: PASS, {len(gates)} gates, every enable start point a {args.clock} flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
