#!/usr/bin/env python3
"""Copy of a layout with one register clock pin moved onto the clock root net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF with a built clock tree")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--port", default="core_clk", help="clock port whose net takes the pin")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    # list the flops
    components = text[text.index("\nCOMPONENTS "):start]
    flops = set(re.findall(r"\n\s*- (\S+) (?:SDF|DFF)\S*", components))

    # find the root net and the first flop clock pin on a leaf of the tree
    if not re.search(r"\( PIN " + re.escape(args.port) + r" \)", nets):
        sys.exit(f"no net reaches port {args.port}")
    # Prefer a leaf of the core tree, so that the pin keeps its clock.
    leaves = list(re.finditer(r"\n\s*- clknet_leaf\S* [^;]*;", nets))
    leaves.sort(key=lambda leaf: "core" not in leaf.group(0).split()[1])
    for leaf in leaves:
        found = [pin for pin in re.finditer(r"\( (\S+) CLK \) ?", leaf.group(0)) if pin.group(1) in flops]
        if found:
            break
    else:
        sys.exit("no flop clock pin on a leaf net of the clock tree")
    instance = found[0].group(1)
    print(f"moving {instance} CLK onto the net of port {args.port}")

    # take the pin off its leaf, then add it to the root net
    cut = leaf.start() + found[0].start(), leaf.start() + found[0].end()
    nets = nets[:cut[0]] + nets[cut[1]:]
    root = re.search(r"\n\s*- \S+ [^;]*\( PIN " + re.escape(args.port) + r" \)", nets)
    nets = nets[:root.end()] + f" ( {instance} CLK )" + nets[root.end():]

    with open(args.target, "w") as handle:
        handle.write(text[:start] + nets + text[end:])


if __name__ == "__main__":
    main()
