#!/usr/bin/env python3
"""Netlist with one gate of another function"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AND2x2", help="cell to replace, without its threshold suffix")
    parser.add_argument("--by", default="OR2x2", help="cell of the same pins to put in its place")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, in file order")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # find the instances of the cell, of any threshold
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(_ASAP7_75t_[A-Z]+)(\s+)(\S+)", re.M)
    found = list(pattern.finditer(text))
    if len(found) <= args.index:
        sys.exit(f"make_bad_netlist: only {len(found)} instances of {args.cell}")

    # swap the cell of one instance, keeping its threshold and pins
    match = found[args.index]
    indent, suffix, space, instance = match.groups()
    text = text[:match.start()] + f"{indent}{args.by}{suffix}{space}{instance}" + text[match.end():]
    print(f"make_bad_netlist: {instance} changed from {args.cell}{suffix} to {args.by}{suffix}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
