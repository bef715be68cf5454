#!/usr/bin/env python3
"""Finish the block's LEF abstract for the top."""

import argparse
import csv
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]


def read_straps(path):
    """{net: {layer: [rect]}} of the supply straps, in microns."""
    straps = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rect = tuple(round(float(row[key]), 4) for key in ("x1_um", "y1_um", "x2_um", "y2_um"))
            straps.setdefault(row["net"], {}).setdefault(row["layer"], []).append(rect)
    return straps


def rect_of(line):
    numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
    return tuple(round(float(number), 4) for number in numbers[:4])


def finish(lines, straps):
    out = []
    pin = None
    in_port = False
    port_shapes = {}
    layer = None
    in_obs = False
    obs_layer = None
    added = 0
    for line in lines:
        text = line.strip()
        match = re.match(r"PIN (\S+)$", text)
        if match:
            pin = match.group(1)
            port_shapes = {}
        if pin in straps and text == "PORT":
            in_port = True
        elif in_port and text.startswith("LAYER"):
            layer = text.split()[1]
        elif in_port and text.startswith("RECT"):
            port_shapes.setdefault(layer, set()).add(rect_of(text))
        elif in_port and text == "END":
            # Add the straps that the abstract left out, layer by layer.
            for strap_layer in sorted(straps[pin]):
                missing = [rect for rect in straps[pin][strap_layer]
                           if rect not in port_shapes.get(strap_layer, set())]
                if not missing:
                    continue
                out.append(f"      LAYER {strap_layer} ;")
                for rect in missing:
                    out.append("        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
                added += len(missing)
            in_port = False
        if text == f"END {pin}":
            pin = None

        # Keep the obstructions of the signal layers only.
        if text == "OBS":
            in_obs = True
        elif in_obs and text == "END":
            in_obs = False
        elif in_obs:
            if text.startswith("LAYER"):
                obs_layer = text.split()[1]
            if obs_layer not in SIGNAL_LAYERS:
                continue
        out.append(line)
    return out, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("straps", help="supply straps on the power-only layers (tsv)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = Path(args.abstract).read_text().splitlines()
    straps = read_straps(args.straps)
    if not straps:
        raise SystemExit(f"handoff_lef: no supply straps in {args.straps}")
    out, added = finish(lines, straps)

    # Every supply pin must now hold all of its straps.
    text = "\n".join(out) + "\n"
    for net, layers in straps.items():
        block = re.search(rf"PIN {net}\n(.*?)END {net}\n", text, re.S)
        if not block:
            raise SystemExit(f"handoff_lef: the abstract has no pin {net}")
        shapes = set()
        layer = None
        for line in block.group(1).splitlines():
            if line.strip().startswith("LAYER"):
                layer = line.split()[1]
            elif line.strip().startswith("RECT"):
                shapes.add((layer, rect_of(line)))
        for strap_layer, rects in sorted(layers.items()):
            missing = [rect for rect in rects if (strap_layer, rect) not in shapes]
            if missing:
                raise SystemExit(f"handoff_lef: pin {net} lacks {len(missing)} straps on {strap_layer}")
        print(f"handoff_lef: pin {net} holds "
              + ", ".join(f"{len(rects)} straps on {name}" for name, rects in sorted(layers.items())))
    obs_layers = re.findall(r"^    LAYER (\S+) ;", text.split("  OBS\n")[-1], re.M) if "  OBS\n" in text else []
    if sorted(obs_layers, key=lambda name: int(name[1:])) != SIGNAL_LAYERS:
        raise SystemExit(f"handoff_lef: obstructions on {obs_layers}, not on M1 to M7")
    Path(args.output).write_text(text)
    print(f"handoff_lef: {added} supply shapes added, obstructions on M1 to M7, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
