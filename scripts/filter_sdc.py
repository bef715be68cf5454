#!/usr/bin/env python3
"""Copy a mode's constraints without their port drivers."""

import argparse
import re
import sys
from pathlib import Path


def filter_file(source, target):
    """Write source to target without its set_driving_cell commands, and
    return how many were dropped."""
    lines = source.read_text().splitlines()
    kept = []
    dropped = 0
    index = 0
    while index < len(lines):
        command = [lines[index]]
        while command[-1].endswith("\\") and index + 1 < len(lines):
            index += 1
            command.append(lines[index])
        index += 1
        words = " ".join(command).split()
        if words and words[0] == "set_driving_cell":
            kept.append("# set_driving_cell left out for the timing model")
            dropped += 1
            continue
        if any("set_driving_cell" in line for line in command) and not " ".join(command).lstrip().startswith("#"):
            raise SystemExit(f"filter_sdc: {source} sets a driving cell in a way that cannot be left out: {command[0]}")
        kept.extend(command)
    target.write_text("\n".join(kept) + "\n")
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode_sdc", help="the mode's constraint file")
    parser.add_argument("--out", required=True, help="folder for the filtered copies")
    args = parser.parse_args()

    # Copy every constraint file beside the mode's, so that files the mode
    # sources by their own folder are read filtered too.
    mode_sdc = Path(args.mode_sdc)
    if not mode_sdc.is_file():
        raise SystemExit(f"filter_sdc: {mode_sdc} not found")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for source in sorted(mode_sdc.parent.glob("*.sdc")):
        dropped = filter_file(source, out / source.name)
        total += dropped
        if dropped:
            print(f"filter_sdc: {source}: {dropped} set_driving_cell left out")

        # name the files read from elsewhere
        for line in source.read_text().splitlines():
            match = re.match(r"\s*source\s+(/\S+)", line)
            if match:
                print(f"filter_sdc: {source.name} also reads {match.group(1)}, which is not filtered")
    print(f"filter_sdc: {out / mode_sdc.name} written, {total} drivers left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
