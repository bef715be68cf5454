#!/usr/bin/env python3
"""Write the netlist include of the scan capture testbench"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_gate_enables import Design, NetlistError, default_liberty, describe, read_liberty  # noqa: E402
from gen_scan_chains import read_chains, render  # noqa: E402

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
SCAN_FLOP = re.compile(r"^SDFH")
FAULT = re.compile(r"^(?P<instance>.+)/(?P<pin>\w+)=(?P<value>[01])$")
FAULT_NET = "scan_capture_fault"
MODEL_OUTPUT = re.compile(r"^\s*output\s+reg\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.MULTILINE)
MODEL_MEMORY = re.compile(r"^\s*reg\s+\[(\d+):(\d+)\]\s+(\w+)\s*\[(\d+):(\d+)\]\s*;", re.MULTILINE)


def fail(message):
    print(f"capture model: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def reference(instance, pin):
    if SIMPLE_NAME.match(instance):
        return f"dut.{instance}.{pin}"
    return f"dut.\\{instance} .{pin}"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def gate_class(name, scope):
    if name.startswith(scope):
        return "divider"
    if ".u_unit_gate" in name:
        return "unit"
    if name.endswith(".u_cell"):
        return "instantiated"
    return "inferred"


class ClockPaths:
    """Clock root, inversion and gates of each clock pin, shared along the tree."""

    def __init__(self, design):
        self.design = design
        self.known = {}

    def trace(self, instance, pin):
        design = self.design
        steps = []
        source = design.pin_source(instance, pin)
        while True:
            if source[0] == "input":
                result = (source[1], False, ())
                break
            if source[0] != "cell":
                raise NetlistError(f"clock of {instance}/{pin} reaches {describe(source)}")
            cell, output = source[1], source[2]
            if (cell, output) in self.known:
                result = self.known[(cell, output)]
                break
            if design.kind(cell) == "clock gate":
                steps.append((cell, output, "gate"))
                source = design.pin_source(cell, "CLK")
                continue
            step = design.buffer_input(cell, output)
            if step is None:
                raise NetlistError(f"clock of {instance}/{pin} reaches {cell} ({design.cells[cell][0]}), "
                                   "which is no buffer, inverter or clock gate")
            steps.append((cell, output, "inverter" if step[1] else "buffer"))
            if len(steps) > 512:
                raise NetlistError(f"clock of {instance}/{pin} runs through more than 512 cells")
            source = design.pin_source(cell, step[0])
        root, inverted, gates = result
        for cell, output, kind in reversed(steps):
            if kind == "gate":
                gates = gates + (cell,)
            elif kind == "inverter":
                inverted = not inverted
            result = (root, inverted, gates)
            self.known[(cell, output)] = result
        return result


def read_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.MULTILINE)
        output = MODEL_OUTPUT.search(text)
        memory = MODEL_MEMORY.search(text)
        if not (module and output and memory):
            fail(f"{path}: no module with an output register and a memory array")
        models[module.group(1)] = {
            "output": output.group(3),
            "words": abs(int(memory.group(5)) - int(memory.group(4))) + 1,
            "memory": memory.group(3),
            "width": abs(int(output.group(1)) - int(output.group(2))) + 1,
        }
    return models


def isolate_pin(text, instance, pin, net_name):
    """Move one instance pin onto a net of its own, assigned from its old net,
    so that a force on the new net reaches that pin alone."""
    if re.search(rf"\b{net_name}\b", text):
        fail(f"the netlist already has a net {net_name}")
    written = re.escape("\\" + instance) + r"\s"
    if SIMPLE_NAME.match(instance):
        written = rf"(?:{written}|{re.escape(instance)}\b)"
    starts = [match.start() for match in re.finditer(rf"^\s*[A-Za-z_]\w*\s+{written}", text, re.MULTILINE)]
    if len(starts) != 1:
        fail(f"found {len(starts)} statements of {instance} in the netlist")
    start = starts[0]
    end = text.index(";", start)
    connection = re.compile(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)")
    found = connection.findall(text[start:end])
    if len(found) != 1 or not found[0]:
        fail(f"{instance} has no single connection of pin {pin}")
    statement = connection.sub(f".{pin}({net_name})", text[start:end])
    declaration = f"\n wire {net_name};\n assign {net_name} = {found[0]} ;\n"
    return text[:start] + declaration + statement + text[end:], found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--liberty", nargs="*")
    parser.add_argument("--scope", default="u_clocks.", help="instance prefix of the divider gates")
    parser.add_argument("--fault", help="INSTANCE/PIN=VALUE held during the capture edge")
    parser.add_argument("--fault-netlist", type=Path, help="copy of the netlist with the fault pin on a net of its own")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Give the fault pin a net of its own in a copy of the netlist
    fault = None
    if args.fault:
        match = FAULT.match(args.fault)
        if not match or not args.fault_netlist:
            fail(f"cannot read the fault '{args.fault}', give INSTANCE/PIN=0 or 1 and --fault-netlist")
        fault = (match.group("instance"), match.group("pin"), match.group("value"))
        text, old_net = isolate_pin(args.netlist.read_text(), fault[0], fault[1], FAULT_NET)
        args.fault_netlist.parent.mkdir(parents=True, exist_ok=True)
        args.fault_netlist.write_text(text)
        print(f"capture model: {fault[0]}/{fault[1]} moved from net {old_net} onto {FAULT_NET} "
              f"in {args.fault_netlist}")
        args.netlist = args.fault_netlist

    # Read the chains, the cells and the netlist
    chains = read_chains(args.chains)
    print(f"capture model: {len(chains)} chains in {args.chains}")
    library = read_liberty(args.liberty or default_liberty())
    print(f"capture model: reading {args.netlist}")
    try:
        design = Design(args.netlist, library)
    except (OSError, NetlistError) as error:
        fail(f"cannot read the netlist: {error}")
    print(f"capture model: {len(design.cells)} instances")
    macro_models = read_models(args.models)

    # Trace the clock of every chain flop
    paths = ClockPaths(design)
    flops = []
    problems = []
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"], 1):
            cell = design.cells.get(name)
            if cell is None or not SCAN_FLOP.match(cell[0]):
                problems.append(f"chain {index} flop {position} ({name}) is {'missing' if cell is None else cell[0]}")
                continue
            try:
                root, inverted, gates = paths.trace(name, "CLK")
            except NetlistError as error:
                problems.append(str(error))
                continue
            if root != chain["clock"] or inverted:
                problems.append(f"{name} on chain {index} ({chain['clock']}) is clocked by "
                                f"{'the inverse of ' if inverted else ''}{root}")
                continue
            flops.append((index, position, name, gates))
    for problem in problems[:10]:
        print(f"capture model: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} chain flops cannot be modelled")

    # Number the gates, the gate paths and the units
    all_gates = sorted(name for name in design.cells if design.kind(name) == "clock gate")
    gate_index = {name: number for number, name in enumerate(all_gates)}
    path_index = {}
    for _, _, _, gates in flops:
        path_index.setdefault(gates, len(path_index))
    units = sorted({unit_of(name) for _, _, name, _ in flops})
    unit_index = {unit: number for number, unit in enumerate(units)}
    classes = Counter(gate_class(name, args.scope) for name in all_gates)
    print(f"capture model: {len(all_gates)} clock gates ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(classes.items()))
          + f"), {len(path_index)} distinct gate paths, {len(units)} units")
    for gate in all_gates:
        if "ENA" not in design.cells[gate][1] or "SE" not in design.cells[gate][1]:
            fail(f"clock gate {gate} has no ENA or SE pin")

    # Check the fault site
    fault_lines = []
    release_lines = []
    if fault:
        instance, pin, value = fault
        cell_type, pins = design.cells[instance]
        model = library.get(cell_type)
        if model is None or model.directions.get(pin) != "input":
            fail(f"{instance}/{pin} is no input pin of {cell_type}")
        source = design.source(FAULT_NET)
        print(f"capture model: fault {instance}/{pin} ({cell_type}) stuck at {value}, "
              f"fault-free value from {describe(source)}")
        fault_lines = [f"  force dut.{FAULT_NET} = 1'b{value};"]
        release_lines = [f"  release dut.{FAULT_NET};"]

    # Write the include
    lines = [render(chains, args.chains.name).rstrip("\n"), ""]
    lines += [
        f"localparam int GATE_COUNT = {len(all_gates)};",
        f"localparam int PATH_COUNT = {len(path_index)};",
        f"localparam int UNIT_COUNT = {len(units)};",
        f"localparam int MODELLED_FLOPS = {len(flops)};",
        f"localparam bit FAULT_GIVEN = 1'b{1 if args.fault else 0};",
        f"localparam string FAULT_TEXT = \"{args.fault or ''}\";",
        "",
        "// Name the units, gates and gate classes",
        "string unit_name [UNIT_COUNT];",
        "string gate_name [GATE_COUNT];",
        "string gate_kind [GATE_COUNT];",
        "int    path_gates [PATH_COUNT][$];",
        "function automatic void name_items();",
    ]
    for unit, number in unit_index.items():
        lines.append(f"  unit_name[{number}] = \"{unit}\";")
    for gate, number in gate_index.items():
        lines.append(f"  gate_name[{number}] = \"{gate}\";")
        lines.append(f"  gate_kind[{number}] = \"{gate_class(gate, args.scope)}\";")
    for gates, number in path_index.items():
        members = ", ".join(str(gate_index[gate]) for gate in gates)
        lines.append(f"  path_gates[{number}] = '{{{members}}};" if gates else f"  path_gates[{number}] = {{}};")
    lines += ["endfunction", ""]

    lines += [
        "// Read each gate's enable and test enable while core_clk is low",
        "logic gate_enable [GATE_COUNT];",
        "logic gate_test [GATE_COUNT];",
        "logic path_open [PATH_COUNT];",
        "function automatic void sample_gates();",
    ]
    for gate, number in gate_index.items():
        lines.append(f"  gate_enable[{number}] = {reference(gate, 'ENA')};")
        lines.append(f"  gate_test[{number}] = {reference(gate, 'SE')};")
    for gates, number in path_index.items():
        terms = " & ".join(f"(gate_enable[{gate_index[gate]}] | gate_test[{gate_index[gate]}])" for gate in gates)
        always_open = "1'b1"
        lines.append(f"  path_open[{number}] = {terms or always_open};")
    lines += ["endfunction", ""]

    # SDFH keeps only QN, so the next QN is the inverse of the selected input.
    lines += [
        "// Record each chain flop before the capture edge:",
        "// chain, position, unit, gate path, functional gate above it, clock open, next QN",
        "function automatic void sample_flops();",
    ]
    for index, position, name, gates in flops:
        functional = any(gate_class(gate, args.scope) != "divider" for gate in gates)
        on_core = chains[index]["clock"] == "core_clk"
        clocked = f"path_open[{path_index[gates]}]" if on_core else "1'b0"
        next_value = f"~({reference(name, 'SE')} ? {reference(name, 'SI')} : {reference(name, 'D')})"
        lines.append(f"  note_flop({index}, {position}, {unit_index[unit_of(name)]}, {path_index[gates]}, "
                     f"1'b{int(functional)}, {clocked}, {next_value});")
    lines += ["endfunction", ""]

    macros = sorted((name, cell_type) for name, (cell_type, _) in design.cells.items() if cell_type in macro_models)
    missing = sorted({cell_type for name, (cell_type, _) in design.cells.items()
                      if design.kind(name) == "macro" and cell_type not in macro_models})
    if missing:
        fail(f"no simulation model given for the macros {', '.join(missing)}")
    lines += [
        "// Give every macro seeded contents and read data, so that no unknown",
        "// from an unwritten word reaches the capture",
        "function automatic void fill_macros();",
    ]
    for name, cell_type in macros:
        model = macro_models[cell_type]
        words = (model["width"] + 31) // 32
        value = "{" + ", ".join("$urandom" for _ in range(words)) + "}"
        lines.append(f"  {reference(name, model['output'])} = {value};")
        lines.append(f"  for (int word = 0; word < {model['words']}; word++) "
                     f"{reference(name, model['memory'])}[word] = {value};")
    lines += ["endfunction", ""]

    on_chains = {name for chain in chains for name in chain["flops"]}
    unscanned = sorted(name for name in design.cells
                       if design.kind(name) in ("flop", "latch") and name not in on_chains)
    lines += ["// Show the flops off the chains", "function automatic void show_unscanned();",
              "  int unknown;",
              "  unknown = 0;"]
    for name in unscanned:
        model = library[design.cells[name][0]]
        output = model.outputs()[0]
        lines.append(f"  $display(\"scan capture: unscanned {name} {output} %b\", {reference(name, output)});")
        lines.append(f"  if ($isunknown({reference(name, output)})) unknown++;")
    lines += [f"  $display(\"scan capture: {len(unscanned)} unscanned flops and latches, %0d unknown\", unknown);",
              "endfunction", ""]

    lines += ["// Hold the fault site during the capture edge", "task automatic apply_fault();"]
    lines += fault_lines + ["endtask", "", "task automatic release_fault();"] + release_lines + ["endtask", ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    gated = sum(1 for _, _, _, gates in flops if any(gate_class(gate, args.scope) != "divider" for gate in gates))
    print(f"capture model: {len(flops)} chain flops, {gated} of them behind a functional gate, "
          f"{len(macros)} macros, include written to {args.out}")


if __name__ == "__main__":
    main()
