#!/usr/bin/env python3
"""Functional ECO patch from two syntheses

Compares the synthesis of the frozen RTL with that of the patched RTL,
register by register, and writes the edits that carry the change into the
routed database: the fan-in cones of every register, gate or macro input
whose logic changed, copied from the patched netlist, and the registers that
the patch adds.

    python3 scripts/eco_cones.py --base SYNTH.v --patched SYNTH.v \
        --lef CELLS.lef ... --edits EDITS.tcl --report REPORT.txt
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);\s*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")
PATTERNS = 512
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "clk", "CLK_A", "CLK_B", "r0_clk", "w0_clk"}
GATE_PREFIX = "clockgate$"


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"\s*;", words)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        current = None
        with open(path) as netlist:
            for number, line in enumerate(netlist, 1):
                if current is None:
                    port = PORT.match(line)
                    if port:
                        for name in port.group(4).split(","):
                            name = name.strip()
                            if port.group(2) is None:
                                self.ports[name] = port.group(1)
                            else:
                                high, low = int(port.group(2)), int(port.group(3))
                                for bit in range(min(high, low), max(high, low) + 1):
                                    self.ports[f"{name}[{bit}]"] = port.group(1)
                        continue
                    instance = INSTANCE.match(line)
                    if instance:
                        current = instance.group(2).split()[0]
                        if current.startswith("\\"):
                            current = current[1:]
                        self.cells[current] = instance.group(1)
                        self.pins[current] = {}
                        continue
                    if "assign" in line.split("//")[0]:
                        fail(f"{path}:{number}: assign statements are not read")
                    continue
                if line.strip() == ");":
                    current = None
                    continue
                connection = CONNECTION.match(line)
                if not connection:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                pin, text = connection.group(1), connection.group(2).strip()
                if text.startswith("{") and text.endswith("}"):
                    # a bus pin, most significant bit first
                    bits = [net_name(bit) for bit in text[1:-1].split(",")]
                    for index, net in enumerate(bits):
                        self.connect(path, number, current, f"{pin}[{len(bits) - 1 - index}]", net)
                else:
                    self.connect(path, number, current, pin, net_name(text))
        for name, cell in self.cells.items():
            for pin, net in self.pins[name].items():
                direction = directions.get((cell, pin))
                if direction is None:
                    fail(f"{path}: no direction for {cell}/{pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

        # name each inferred gate by the first register it clocks
        self.gate_key = {}
        for name, cell in self.cells.items():
            if cell.startswith("ICG") and name.startswith(GATE_PREFIX):
                registers = sorted(load for load, _ in self.loads[self.pins[name]["GCLK"]])
                if not registers:
                    fail(f"{path}: inferred gate {name} clocks nothing")
                self.gate_key[name] = "gate of " + register_key(registers[0])
        self.by_key = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell):
                key = self.key(name)
                if key in self.by_key:
                    fail(f"{path}: two sequential cells share the key {key}")
                self.by_key[key] = name

    def connect(self, path, number, cell, pin, net):
        if not net:
            return
        if "'" in net or "{" in net:
            fail(f"{path}:{number}: constants are not read")
        self.pins[cell][pin] = net

    def key(self, name):
        return self.gate_key.get(name, register_key(name))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))


def register_key(name):
    # Synthesis appends the register's kind ($_DFFE_PP_ and the like), which
    # changes when the patch changes its enable.
    return name.split("$_")[0] if "$_" in name else name


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            return "undriven"
        cell, pin = netlist.driver[net]
        if cell == "":
            return f"port {net}"
        if netlist.sequential(cell):
            return f"{netlist.key(cell)}/{pin}"
        return None

    def inputs(self, net):
        netlist = self.netlist
        cell, _ = netlist.driver[net]
        return sorted((p, n) for p, n in netlist.pins[cell].items()
                      if netlist.directions[(netlist.cells[cell], p)] != "OUTPUT")

    def digest(self, net):
        """Values of a net over random values of the registers, ports and
        macro outputs, which name the same values in both netlists"""
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        open_nets = set()
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in self.memo:
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = random.Random(leaf).getrandbits(PATTERNS)
                continue
            if expanded:
                cell, pin = netlist.driver[top]
                master = netlist.cells[cell]
                if master.startswith("TIEHI"):
                    value = MASK
                elif master.startswith("TIELO"):
                    value = 0
                else:
                    function = self.functions.get((master, pin))
                    if function is None:
                        fail(f"no Liberty function for {master}/{pin}")
                    values = {p: self.memo[n] for p, n in self.inputs(top)}
                    value = eval(function, {}, {"v": values}) & MASK
                self.memo[top] = value
                open_nets.discard(top)
                continue
            if top in open_nets:
                fail(f"combinational loop through net {top}")
            open_nets.add(top)
            stack.append((top, True))
            for _, child in self.inputs(top):
                if child not in self.memo:
                    if child in open_nets:
                        fail(f"combinational loop through net {child}")
                    stack.append((child, False))
        return self.memo[net]

    def drivers(self, net):
        """Drivers of the nets of the cone behind a net, each once, down to
        ports, registers and macros"""
        netlist = self.netlist
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or top not in netlist.driver:
                continue
            seen.add(top)
            cell, _ = netlist.driver[top]
            if cell == "":
                continue
            yield cell
            if not netlist.sequential(cell):
                stack.extend(n for _, n in self.inputs(top))

    def cells_of(self, net):
        """Combinational cells of the cone behind a net"""
        netlist = self.netlist
        return [cell for cell in self.drivers(net)
                if not netlist.sequential(cell) and not netlist.cells[cell].startswith("BUF")]

    def registers_of(self, net):
        """Registers and macros whose outputs the cone behind a net reads"""
        netlist = self.netlist
        return {netlist.key(cell) for cell in self.drivers(net) if netlist.sequential(cell)}


def clock_source(netlist, name):
    """First gate, register or port behind a clock pin, through buffers"""
    for pin in CLOCK_PINS:
        if pin in netlist.pins[name]:
            net = netlist.pins[name][pin]
            break
    else:
        return None
    while True:
        cell, pin = netlist.driver.get(net, ("?", ""))
        if cell == "":
            return f"port {net}"
        if cell == "?":
            return "undriven"
        if netlist.sequential(cell):
            return netlist.key(cell)
        if not re.match(r"^(BUF|INV)", netlist.cells[cell]):
            return f"logic {netlist.cells[cell]}"
        net = netlist.pins[cell]["A"]


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1", help="start of the names of copied cells and new nets")
    parser.add_argument("--scope", nargs="+", default=[""],
                        help="instance prefixes of the modules to compare (default: all)")
    args = parser.parse_args()

    # read both syntheses
    directions = read_lef_directions(args.lef)
    print(f"eco cones: reading {args.base}")
    base = Netlist(args.base, directions)
    print(f"eco cones: reading {args.patched}")
    patched = Netlist(args.patched, directions)
    functions = read_liberty_functions(args.liberty)
    base_cones = Cones(base, functions)
    patched_cones = Cones(patched, functions)
    if base.ports != patched.ports:
        fail("the patch changes the ports")

    # compare every input of every register, gate and macro, and the outputs
    changed = []
    added = []
    clocks = []
    for key, name in sorted(patched.by_key.items()):
        if not key.startswith(tuple(args.scope)):
            continue
        if key not in base.by_key:
            added.append(name)
            continue
        old = base.by_key[key]
        if clock_source(patched, name) != clock_source(base, old):
            clocks.append(f"{key}: {clock_source(base, old)} -> {clock_source(patched, name)}")
        for pin, net in sorted(patched.pins[name].items()):
            if pin in CLOCK_PINS or directions[(patched.cells[name], pin)] == "OUTPUT":
                continue
            # the flow gives every test enable its net, as the scan swap does
            if pin == "SE" and patched.cells[name].startswith("ICG"):
                continue
            # Random values can miss a change that needs a rare input, such
            # as one register address, so a cone that reads a register that
            # the patch adds counts as changed too.
            old_net = base.pins[old].get(pin)
            if old_net is None or patched_cones.digest(net) != base_cones.digest(old_net) \
                    or any(register not in base.by_key for register in patched_cones.registers_of(net)):
                changed.append((key, name, pin))
    removed = sorted(key for key in base.by_key if key.startswith(tuple(args.scope)) and key not in patched.by_key)
    if clocks:
        fail("the patch moves registers to other clocks, which this script does not carry: " + "; ".join(clocks))
    if removed:
        fail("the patch removes registers, which this script does not carry: " + ", ".join(removed))

    # collect the cones to copy, each net once
    endpoints = [(patched.pins[name][pin] if pin else name) for _, name, pin in changed]
    for name in added:
        for pin, net in patched.pins[name].items():
            if pin not in CLOCK_PINS and directions[(patched.cells[name], pin)] != "OUTPUT":
                endpoints.append(net)
    print(f"eco cones: {len(changed)} changed inputs, {len(added)} added registers")
    copy_cells = {}
    for net in endpoints:
        for cell in patched_cones.cells_of(net):
            copy_cells.setdefault(cell, None)
    copy_cells = list(copy_cells)

    # write the edits
    cell_name = {cell: f"{args.prefix}_cell_{index}" for index, cell in enumerate(copy_cells)}
    new_nets = {}

    def net_reference(net):
        # Buffers are not copied: the router buffers the new nets itself.
        while patched.driver.get(net, ("", ""))[0] and patched.cells[patched.driver[net][0]].startswith("BUF"):
            net = patched.pins[patched.driver[net][0]]["A"]
        if net in new_nets:
            return f"new {new_nets[net]}"
        cell, pin = patched.driver.get(net, ("?", ""))
        if cell == "?":
            fail(f"undriven net {net} in a cone")
        if cell == "":
            return f"port {odb_name(net)}"
        if cell in cell_name:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
            return f"new {new_nets[net]}"
        if cell in added:
            return f"added {odb_name(cell)} {pin}"
        key = patched.key(cell)
        if key not in base.by_key:
            fail(f"cone input {cell}/{pin} has no register in the frozen design")
        return f"cell {odb_name(base.by_key[key])} {pin}"

    lines = ["# Generated by scripts/eco_cones.py: do not edit by hand.", ""]
    lines.append("# registers that the patch adds, with a register on the same clock")
    for name in added:
        buddy = None
        source = clock_source(patched, name)
        module = name.rsplit(".", 1)[0] + "."
        candidates = sorted(patched.cells.items(), key=lambda item: not item[0].startswith(module))
        for other, cell in candidates:
            if other not in added and patched.sequential(other) and not cell.startswith("ICG") \
                    and clock_source(patched, other) == source and patched.key(other) in base.by_key:
                buddy = patched.key(other)
                break
        if buddy is None:
            fail(f"no register shares the clock of {name}")
        lines.append(f"eco_add_register {tcl_word(odb_name(name))} {patched.cells[name]} "
                     f"{tcl_word(odb_name(base.by_key[buddy]))}")
    lines.append("")
    lines.append("# cells of the changed cones")
    for cell in copy_cells:
        lines.append(f"eco_add_cell {cell_name[cell]} {patched.cells[cell]}")
    lines.append("")
    lines.append("# cone wiring")
    for cell in copy_cells:
        for pin, net in sorted(patched.pins[cell].items()):
            if directions[(patched.cells[cell], pin)] == "OUTPUT":
                new_nets.setdefault(net, f"{args.prefix}_net_{len(new_nets)}")
                lines.append(f"eco_connect {cell_name[cell]} {pin} {tcl_word('new ' + new_nets[net])}")
            else:
                lines.append(f"eco_connect {cell_name[cell]} {pin} {tcl_word(net_reference(net))}")
    lines.append("")
    lines.append("# changed inputs of registers, gates and macros, and inputs of added registers")
    for key, name, pin in changed:
        if not pin:
            fail(f"output port {name} changed, which this script does not carry")
        reference = net_reference(patched.pins[name][pin])
        lines.append(f"eco_reconnect {tcl_word(odb_name(base.by_key[key]))} {pin} {tcl_word(reference)}")
    for name in added:
        for pin, net in sorted(patched.pins[name].items()):
            if pin not in CLOCK_PINS and directions[(patched.cells[name], pin)] != "OUTPUT":
                lines.append(f"eco_connect_added {tcl_word(odb_name(name))} {pin} {tcl_word(net_reference(net))}")
    with open(args.edits, "w") as edits:
        edits.write("\n".join(lines) + "\n")

    # report
    report = [f"changed inputs: {len(changed)}"]
    report += [f"  {key} {pin}" for key, _, pin in changed]
    report.append(f"added registers: {len(added)}")
    report += [f"  {name} {patched.cells[name]}" for name in added]
    report.append(f"cone cells copied: {len(copy_cells)}")
    report += [f"  {cell_name[cell]} {patched.cells[cell]} (patched {cell})" for cell in copy_cells]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:60]))
    print(f"eco cones: edits written to {args.edits}")


if __name__ == "__main__":
    main()
