#!/usr/bin/env python3
"""Write a chain list and a netlist that the scan flush test must reject"""

import argparse
import re
from pathlib import Path

# chain and positions to break, away from both ends of the chain
SWAP_CHAIN = 3
SWAP_POSITION = 700
BREAK_CHAIN = 5
BREAK_POSITION = 901


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain"):
            chains.append([line, []])
        elif line.strip():
            chains[-1][1].append(line)
    return chains


def write_chains(path, chains):
    lines = []
    for header, flops in chains:
        lines.append(header)
        lines.extend(flops)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def verilog_name(line):
    name = re.sub(r"\\(.)", r"\1", line.strip())
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def statement(text, name):
    match = re.search(rf"^\s*\w+\s+{re.escape(name.strip())}\s*\(", text, re.MULTILINE)
    return match.start(), text.index(";", match.start())


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(rf"\.{pin}\(([^)]*)\)", text[start:end])
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    chains = read_chains(args.chains)

    # Swap two neighbouring flops in the chain list
    swapped = [[header, list(flops)] for header, flops in chains]
    flops = swapped[SWAP_CHAIN][1]
    flops[SWAP_POSITION - 1], flops[SWAP_POSITION] = flops[SWAP_POSITION], flops[SWAP_POSITION - 1]
    write_chains(args.out / "swapped" / "scan_chains.txt", swapped)
    print(f"bad inputs: chain {SWAP_CHAIN} flops {SWAP_POSITION} and {SWAP_POSITION + 1} swapped in "
          f"{args.out / 'swapped' / 'scan_chains.txt'}")

    # Feed one flop's scan input from two flops back, which skips a flop
    text = args.netlist.read_text()
    flops = chains[BREAK_CHAIN][1]
    victim = verilog_name(flops[BREAK_POSITION - 1])
    source = verilog_name(flops[BREAK_POSITION - 3])
    skipped = pin_net(text, victim, "SI")
    bypass = pin_net(text, source, "QN")
    start, end = statement(text, victim)
    rewired = text[start:end].replace(f".SI({skipped})", f".SI({bypass})")
    netlist = args.out / "broken" / args.netlist.name
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.write_text(text[:start] + rewired + text[end:])
    print(f"bad inputs: chain {BREAK_CHAIN} flop {BREAK_POSITION} takes its scan input from flop "
          f"{BREAK_POSITION - 2} ({skipped} replaced by {bypass}) in {netlist}")


if __name__ == "__main__":
    main()
