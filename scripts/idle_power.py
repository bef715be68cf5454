#!/usr/bin/env python3
"""Write a scratch sign-off configuration that measures the power of one
idle interval of the bench's idle run (+test=idle) on a routed layout.

The idle run prints FIGURE idle_before_start_ns and idle_before_end_ns for
the interval ahead of its one burst, and idle_after_* for the one after it.
The scratch configuration is the project's sign-off configuration with
three changes: its design file lists only the idle run, the power check
reads the chosen interval, and the layout files may come from another
results folder. It is written into the build folder and never committed;
'make idle-power' runs sign-off's power check on it.

    scripts/idle_power.py --window before --out build/idle_power/before \
        [--results build/flow5/results/asap7/bpp/base --synth build/flow5/synth/bpp.v]
"""

import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"idle_power: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--window", choices=["before", "after"], required=True)
    parser.add_argument("--out", required=True, help="folder of the scratch files, under build/")
    parser.add_argument("--config", default="signoff/bpp.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--results", help="results folder with 6_final.def and 6_final.gds")
    parser.add_argument("--synth", help="synthesized netlist of the same layout")
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()
    with open(args.design) as handle:
        design = json.load(handle)

    runs = design.get("bench", {}).get("plusargs")
    if not isinstance(runs, list) or not runs:
        fail(f"{args.design} has no bench runs")
    design["bench"]["plusargs"] = ["+test=idle"]

    os.makedirs(args.out, exist_ok=True)
    design_path = os.path.join(args.out, "design.json")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # design file, name and power window
    text, count = re.subn(r'(?m)^design = ".*"$', f'design = "{design_path}"', text)
    if count != 1:
        fail(f"{args.config} has no single design line")
    text = f'name = "bpp-idle-{args.window}"\n' + text
    window = (f'workload = "test=idle"\n'
              f'from_ns = "idle_{args.window}_start_ns"\n'
              f'to_ns = "idle_{args.window}_end_ns"\n')
    text, count = re.subn(r"(?m)^\[power\]\n", "[power]\n" + window, text)
    if count != 1:
        fail(f"{args.config} has no single [power] section")
    if re.search(r"(?m)^\s*(workload|from_ns|to_ns)\s*=", text.split("[power]", 1)[0]):
        fail(f"{args.config} already sets a workload")

    # layout files of another run
    replacements = {}
    if args.results:
        replacements["def"] = os.path.join(args.results, "6_final.def")
        replacements["gds"] = os.path.join(args.results, "6_final.gds")
    if args.synth:
        replacements["synth"] = args.synth
    for key, path in replacements.items():
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        text, count = re.subn(rf'(?m)^{key} = ".*"$', f'{key} = "{path}"', text)
        if count != 1:
            fail(f"{args.config} has no single {key} line under [files]")

    config_path = os.path.join(args.out, "bpp_idle.toml")
    with open(config_path, "w") as handle:
        handle.write("# Scratch configuration written by scripts/idle_power.py: do not edit or commit.\n")
        handle.write(text)
    print(f"idle_power: {config_path} measures the idle interval {args.window} the burst")


if __name__ == "__main__":
    main()
