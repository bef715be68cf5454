#!/usr/bin/env python3
"""Hold the hand-off LEF to the routed DEF: outline, pins, their layers,
shapes and sides.

Tolerance: none. Both files come from one database, so every coordinate must
agree to the database unit (1 nm). The LEF may hold more supply shapes than
the DEF's supply pins (the M8 straps that the top connects to), never fewer.
"""

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    """A file that cannot be read as expected, which fails the check."""


def read_lef(path, units):
    """(width, height, {pin: (direction, {(layer, rect)})}, [obstruction layers]) in database units."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    width, height = (round(float(value) * units) for value in size.groups())
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [round(float(value) * units) for value in words[1:5]]
                shapes.add((layer, tuple(values)))
        pins[name] = (direction.group(1) if direction else "", shapes)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = re.findall(r"LAYER (\S+)", obstruction.group(1)) if obstruction else []
    return width, height, pins, layers


def read_def(path):
    """(units, die box, {pin: (direction, {(layer, rect)})}) from a DEF, read up to the end of its pins."""
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS"):
                break
        statement = ""
        for line in handle:
            if line.startswith("END PINS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                raise Unreadable(f"{path}: cannot read the pin {statement.strip()[:80]}")
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            shapes = set()
            for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not place:
                    raise Unreadable(f"{path}: pin {name.group(1)} is not placed")
                x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                transform = ORIENTATIONS[orientation]
                for layer, *values in re.findall(r"\+ LAYER (\S+)(?: \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    x1, y1 = transform(int(values[0]), int(values[1]))
                    x2, y2 = transform(int(values[2]), int(values[3]))
                    shapes.add((layer, (x0 + min(x1, x2), y0 + min(y1, y2), x0 + max(x1, x2), y0 + max(y1, y2))))
            pins[name.group(1)] = (direction.group(1) if direction else "", shapes)
            statement = ""
    if units is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    return units, die, pins


def sides(shapes, width, height):
    """The die edges that a pin's shapes touch."""
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= 0:
            found.add("west")
        if x2 >= width:
            found.add("east")
        if y1 <= 0:
            found.add("south")
        if y2 >= height:
            found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        units, die, def_pins = read_def(args.def_file)
        width, height, lef_pins, obstruction_layers = read_lef(args.lef, units)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"HANDOFF LEF FAIL: {error}")
        return 1
    misses = []

    # outline
    if die[:2] != (0, 0) or (die[2], die[3]) != (width, height):
        misses.append(f"outline: LEF {width / units} x {height / units} um, DEF die {die}")
    print(f"outline: LEF {width / units} x {height / units} um, DEF {(die[2] - die[0]) / units} x "
          f"{(die[3] - die[1]) / units} um")

    # pin names and directions
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name} is in the LEF only")
    counts = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction != lef_direction:
            misses.append(f"pin {name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
        supply = name in ("VDD", "VSS")

        # Shapes must agree exactly; a supply pin may hold more.
        if not def_shapes:
            misses.append(f"pin {name} has no shape in the DEF")
        lost = def_shapes - lef_shapes
        extra = lef_shapes - def_shapes
        if lost:
            misses.append(f"pin {name}: {len(lost)} DEF shapes not in the LEF, such as {sorted(lost)[0]}")
        if extra and not supply:
            misses.append(f"pin {name}: {len(extra)} LEF shapes not in the DEF, such as {sorted(extra)[0]}")
        if supply:
            counts[name] = f"{len(lef_shapes)} shapes on {', '.join(sorted({layer for layer, _ in lef_shapes}))}"
            continue

        # A signal pin sits on exactly one edge, the same in both.
        def_sides = sides(def_shapes, width, height)
        lef_sides = sides(lef_shapes, width, height)
        if len(def_sides) != 1 or def_sides != lef_sides:
            misses.append(f"pin {name}: on {sorted(lef_sides) or 'no edge'} in the LEF, "
                          f"{sorted(def_sides) or 'no edge'} in the DEF")
        for side in def_sides:
            counts[side] = counts.get(side, 0) + 1

    # obstructions
    wanted = [f"M{number}" for number in range(1, 8)]
    if sorted(obstruction_layers, key=lambda layer: (len(layer), layer)) != wanted:
        misses.append(f"obstructions on {obstruction_layers}, not on M1 to M7")

    print("pins: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    for miss in misses[:40]:
        print(f"  MISS {miss}")
    if misses:
        print(f"HANDOFF LEF FAIL: {len(misses)} differences between {args.lef} and {args.def_file}")
        return 1
    print(f"HANDOFF LEF PASS: outline, {len(def_pins)} pins, their shapes and sides equal, obstructions on M1 to M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
