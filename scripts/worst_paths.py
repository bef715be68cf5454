#!/usr/bin/env python3
# Worst setup and hold paths of the sign-off timing reports

import argparse
import os
import re
import sys

CLOCK_EDGE = re.compile(r"^\s+-?[\d.]+\s+-?[\d.]+\s+clock (\S+) \((rise|fall) edge\)")
CELL_PIN = re.compile(r"\s[\^v]\s(\S+)/[^/\s]+\s\((\S+)\)\s*$")
PORT_PIN = re.compile(r"\s[\^v]\s(\S+)\s\((in|out)\)\s*$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
SIDES = {"setup": "setup.rpt", "hold": "hold.rpt"}


class ReportError(Exception):
    pass


def split_paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def parse_path(block, where):
    lines = block.splitlines()
    header = " ".join(line.strip() for line in lines[:6])
    start = re.match(r"Startpoint: (\S+)\s*\(([^)]*)\)", header)
    end = re.search(r"Endpoint: (\S+)\s*\(([^)]*)\)", header)
    if not start or not end:
        raise ReportError(f"{where}: a path without a readable start or end point")
    start_name, end_name, end_text = start.group(1), end.group(1), end.group(2)

    # Clocks are named in the header, and on the clock edge lines where a
    # path has no delay exception.
    launch = re.search(r"clocked by (\S+)", start.group(2))
    capture = re.search(r"(?:clocked by|clock) (\S+)$", end_text)
    launch = launch.group(1) if launch else None
    capture = capture.group(1) if capture else None

    # launch clock, data path and capture clock, in report order
    arrival = slack = None
    in_data = False
    cells = []
    for number, line in enumerate(lines):
        edge = CLOCK_EDGE.match(line)
        if edge and launch is None and arrival is None:
            launch = edge.group(1)
        elif edge and capture is None and arrival is not None:
            capture = edge.group(1)
        if "data arrival time" in line and arrival is None:
            arrival = number
            in_data = False
        if arrival is None and not in_data:
            port = PORT_PIN.search(line)
            pin = CELL_PIN.search(line)
            if (port and port.group(1) == start_name) or (pin and pin.group(1) == start_name):
                in_data = True
                continue
        if in_data:
            pin = CELL_PIN.search(line)
            if pin and pin.group(1) not in (start_name, end_name) and pin.group(1) not in cells:
                cells.append(pin.group(1))
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if arrival is None or slack is None:
        raise ReportError(f"{where}: path {start_name} to {end_name} has no arrival time or slack")
    if launch is None:
        raise ReportError(f"{where}: path {start_name} to {end_name} has no launch clock")
    # check kind from the required time, and any delay exception
    required = "\n".join(lines[arrival:])
    library = re.search(r"library (setup|hold|recovery|removal) time", required)
    check = library.group(1) if library else None
    if check is None:
        check = next((kind for kind in ("recovery", "removal") if end_text.startswith(kind)), None)
    exception = re.search(r"^\s+-?[\d.]+\s+-?[\d.]+\s+(max|min)_delay\s*$", required, re.MULTILINE)
    if exception:
        check = f"{check or ('setup' if exception.group(1) == 'max' else 'hold')}, {exception.group(1)} delay"
    return {"start": start_name, "end": end_name, "launch": launch, "capture": capture or "none",
            "slack": slack, "cells": len(cells), "check": check}


def worst_path(path, side):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    blocks = split_paths(text)
    if not blocks:
        raise ReportError(f"{path} holds no paths")
    paths = [parse_path(block, path) for block in blocks]
    worst = min(paths, key=lambda item: item["slack"])
    worst["check"] = worst["check"] or side
    return worst, len(paths)


def literal(text):
    return f"``{text}``"


def table(rows, title):
    heads = ["Mode", "Corner", "Check", "Slack (ps)", "Start point", "End point", "Clocks", "Cells"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 7 7 9 9 30 30 12 6", ""]
    lines.append("   * - " + "\n     - ".join(heads))
    for mode, corner, path in rows:
        values = [mode, corner, path["check"], f"{path['slack'] * 1000:+.1f}", literal(path["start"]),
                  literal(path["end"]), f"{path['launch']} to {path['capture']}", str(path["cells"])]
        lines.append("   * - " + "\n     - ".join(values))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Worst paths of each mode and corner as a table")
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--optional-corners", nargs="*", default=["TT"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for mode in args.modes:
            for corner in args.corners + args.optional_corners:
                folder = os.path.join(args.timing, mode, corner)
                if corner in args.optional_corners and not os.path.isdir(folder):
                    print(f"worst_paths: {mode} {corner}: no reports, left out")
                    continue
                for side, name in SIDES.items():
                    path, count = worst_path(os.path.join(folder, name), side)
                    rows.append((mode, corner, path))
                    print(f"worst_paths: {mode} {corner} {side}: {path['slack'] * 1000:+.1f} ps "
                          f"({path['check']}), {path['start']} to {path['end']}, "
                          f"{path['launch']} to {path['capture']}, {path['cells']} cells, of {count} paths")
    except ReportError as error:
        print(f"worst_paths: FAIL, {error}")
        return 1

    title = "Worst setup and hold path of each mode and corner (cells between start and end point)"
    with open(args.out, "w") as stream:
        stream.write(table(rows, title))
    print(f"worst_paths: wrote {len(rows)} rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
