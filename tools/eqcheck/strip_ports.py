#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # find the port list of the first module
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"strip_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.ports:
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of {args.netlist}")
        names.remove(port)

        # Keep the port's net as a wire, since its drivers stay in the netlist.
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
        print(f"strip_ports: removed output {port}")

    # rewrite the port list
    ports = ",\n    ".join(names)
    start, end = header.span(1)
    text = text[:start] + ports + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
