# DRC windows reached by sign-off runs

"""Place each window that a sign-off DRC run cut from the GDS on the die's
grid of windows, and count the union over several runs.

    python scripts/drc_windows.py [--def FILE | --die WIDTH HEIGHT] [--list FILE] [--cuts] RUN_FOLDER...

The die comes from a DEF's DIEAREA (--def) or is given in um (--die); it
defaults to the compact outline of release 2.0, 255.15 x 170.1 um. Release
1.0's and 1.1's die was 261.846 x 174.69 um, route-7's 264.978 x 176.85 um.
The grid has one column for each started 10 um of width and one row for each
started 10 um of height (27 x 18 = 486 windows on release 1.1's die, 26 x 18 =
468 on the compact one), the counts that sign-off's report gives. Two cuts of
one run that land in the same window mean a wrong grid, and stop the count.

A run counts only if its report.json gives the drc check as passed, so a
draw that was stopped or that failed reaches no window. --cuts counts the
cuts of a stopped draw instead, to survey which windows a seed would draw;
those windows are not checked.

Run it with a Python that has the klayout module.
"""

import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# die of the compact outline, in um
DIE = (255.15, 170.1)
WINDOW = 10.0

# Layers whose extent inside a window cut stays within the window; the cut
# keeps wires that only cross it whole on the upper layers.
PROBE_LAYERS = ((35, 0), (45, 0), (55, 0), (65, 0), (30, 0), (20, 0), (19, 0))


def grid(die):
    width, height = die
    return math.ceil(width / WINDOW - 1e-9), math.ceil(height / WINDOW - 1e-9)


def die_of_def(path):
    with open(path) as handle:
        units = None
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError(f"{path}: no UNITS and DIEAREA lines")


def window_of(path, die):
    columns, rows = grid(die)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    for layer in PROBE_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 20 and box.height() < 20:
            centre = box.center()
            column = int(centre.x // (die[0] / columns))
            row = int(centre.y // (die[1] / rows))
            if 0 <= column < columns and 0 <= row < rows:
                return column, row
            return None
    return None


def drc_verdict(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle)["checks"]["drc"]["status"]
    except (OSError, ValueError, KeyError, TypeError):
        return None


def main(arguments):
    die = DIE
    listing = None
    cuts_only = False
    while arguments[:1] in (["--die"], ["--def"], ["--list"], ["--cuts"]):
        if arguments[0] == "--cuts":
            cuts_only = True
            arguments = arguments[1:]
        elif arguments[0] == "--die":
            die = (float(arguments[1]), float(arguments[2]))
            arguments = arguments[3:]
        elif arguments[0] == "--def":
            die = die_of_def(arguments[1])
            arguments = arguments[2:]
        else:
            listing = arguments[1]
            arguments = arguments[2:]
    folders = arguments
    if not folders:
        print("drc_windows: give one or more sign-off run folders")
        return 1
    columns, rows = grid(die)
    print(f"drc_windows: die {die[0]} x {die[1]} um, {columns} x {rows} = {columns * rows} windows")
    union = set()
    for folder in folders:
        if not cuts_only and drc_verdict(folder) != "pass":
            print(f"drc_windows: {folder}: no passed drc check in its report.json, so the run reached no window")
            return 1
        cuts = sorted(glob.glob(folder + "/drc/window*.gds"))
        windows = [window_of(cut, die) for cut in cuts]
        if not cuts or None in windows:
            print(f"drc_windows: {folder}: no window cuts, or a cut that could not be placed on the die")
            return 1
        if len(set(windows)) != len(windows):
            print(f"drc_windows: {folder}: {len(cuts)} cuts fall in {len(set(windows))} windows; "
                  "the grid does not match the run's die")
            return 1
        union |= set(windows)
        print(f"drc_windows: {folder}: {len(cuts)} cuts, {len(windows)} windows")
    reached = "cut, not judged" if cuts_only else "reached"
    print(f"drc_windows: {len(union)} of {columns * rows} windows {reached}")
    if listing:
        with open(listing, "w") as out:
            out.write("# window column row (x from 0 to %d, y from 0 to %d), reached or not\n" % (columns - 1, rows - 1))
            for column in range(columns):
                for row in range(rows):
                    out.write(f"{column} {row} {'reached' if (column, row) in union else 'not reached'}\n")
        print(f"drc_windows: window list written to {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
