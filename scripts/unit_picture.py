#!/usr/bin/env python3
# Placement picture by unit

import argparse
import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# RTL units, with the instance prefixes that belong to each
UNITS = [
    ("capture", "#e6194b", ["u_capture"]),
    ("sample store", "#f58231", ["u_sample_store"]),
    ("engine (fft)", "#4363d8", ["u_fft"]),
    ("spectra store", "#7fb8f0", ["u_spectra_store"]),
    ("correlator", "#2e9e44", ["u_correlator"]),
    ("estimate store", "#a8d86a", ["u_estimate_store"]),
    ("peak search", "#911eb4", ["u_peak"]),
    ("inverter", "#f032e6", ["u_inverter"]),
    ("tap buffer and port", "#9a6324", ["u_tap_buffer", "u_tap_port"]),
    ("AHB slave and bridge", "#f2c500", ["u_ahb", "u_bridge"]),
    ("control, clocks, resets", "#1b2a6b", ["u_control", "u_clocks", "u_resets"]),
]
CLOCK_TREE = ("clock tree", "#505050")
UNASSIGNED = ("not assigned", "#c8c8c8")
MACRO_FILL = "#f4f4f4"
INK = "#000000"

# Pin edges, by port name
BUSES = [
    ("sample bus", re.compile(r"^(rx_|burst_window)")),
    ("timing and tap port", re.compile(r"^(timing_|tap_)")),
    ("AHB", re.compile(r"^h")),
    ("clock, reset, scan and test", re.compile(r".")),
]

HIDDEN_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}

# Nets with more pins than this (resets, scan enable, test mode) would
# spread one unit over the whole die, so they are left out of the guess.
FANOUT_LIMIT = 48


def clean(name):
    return name.replace("\\", "")


def read_lefs(platform):
    masters = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(stream, end):
    text = []
    for line in stream:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": [], "pins": [], "nets": [], "die": None, "dbu": 1000}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                read_components(stream, design)
            elif line.startswith("PINS"):
                read_pins(stream, design)
            elif line.startswith("NETS"):
                read_nets(stream, design)
    return design


def read_components(stream, design):
    for text in statements(stream, "END COMPONENTS"):
        words = text.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if len(words) < 3 or not placed:
            continue
        design["components"].append((words[1], words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4)))


def read_pins(stream, design):
    for text in statements(stream, "END PINS"):
        words = text.split()
        use = re.search(r"\+ USE (\w+)", text)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if len(words) < 2 or not placed or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        design["pins"].append((clean(words[1]), int(placed.group(2)), int(placed.group(3))))


def read_nets(stream, design):
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    pins = None
    use = "SIGNAL"
    collecting = False
    for line in stream:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            if pins is not None:
                design["nets"].append((use, pins))
            pins = []
            use = "SIGNAL"
            collecting = True
            text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
        if not collecting:
            continue
        head, plus, tail = text.partition("+")
        pins.extend(instance for instance, _ in connection.findall(head) if instance != "PIN")
        if plus:
            collecting = False
            kind = re.search(r"USE (\w+)", plus + tail)
            if kind:
                use = kind.group(1)
        if text.endswith(";"):
            collecting = False
    if pins is not None:
        design["nets"].append((use, pins))


def unit_of(name):
    prefix = clean(name).split(".", 1)[0]
    for index, (_, _, prefixes) in enumerate(UNITS):
        if prefix in prefixes:
            return index
    return None


def assign_units(cells, nets):
    # Name the unit of every cell whose name carries its hierarchy.
    units = {name: unit_of(name) for name in cells}
    named = sum(unit is not None for unit in units.values())

    # Mark the clock tree by the nets it drives.
    clock_cells = set()
    neighbours = {name: [] for name in cells}
    for use, pins in nets:
        members = [pin for pin in pins if pin in neighbours]
        if use == "CLOCK":
            clock_cells.update(pin for pin in members if units[pin] is None)
            continue
        if len(members) < 2 or len(members) > FANOUT_LIMIT:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    for name in cells:
        if units[name] is None and re.match(r"(clkbuf|clock_|clkload|cts)", clean(name)):
            clock_cells.add(name)
    for name in clock_cells:
        units[name] = len(UNITS)

    # Give each remaining cell the unit that most of its neighbours have.
    open_cells = [name for name in cells if units[name] is None]
    rounds = 0
    while open_cells:
        rounds += 1
        found = {}
        for name in open_cells:
            votes = Counter(units[other] for other in neighbours[name]
                            if units[other] is not None and units[other] < len(UNITS))
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        units.update(found)
        open_cells = [name for name in open_cells if name not in found]
    guessed = len(cells) - named - len(clock_cells) - len(open_cells)
    print(f"unit_picture: {len(cells)} cells, {named} by name, {guessed} by their nets "
          f"in {rounds} rounds, {len(clock_cells)} in the clock tree, {len(open_cells)} not assigned")
    return units


def outline(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def macro_label(name):
    segments = clean(name).split(".")
    short = {"u_sample_store": "sample", "u_estimate_store": "estimate",
             "u_spectra_store": "spectra", "u_tap_buffer": "tap"}
    indices = re.findall(r"\[(\d+)\]", clean(name))
    if segments[0] in short and indices:
        return short[segments[0]] + " " + ".".join(indices)
    if len(segments) > 1:
        return segments[1].removeprefix("u_")
    return segments[0]


def add_text(shapes, text, x, y, height, dbu, vertical=False, centre=True):
    region = db.TextGenerator.default_generator().text(text, dbu, height)
    box = region.bbox()
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
    dx = int(x / dbu) - (box.center().x if centre else box.left)
    dy = int(y / dbu) - box.center().y
    region.move(dx, dy)
    shapes.insert(region)


def main():
    parser = argparse.ArgumentParser(description="Placement picture coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    # read the cells and the layout
    masters = read_lefs(args.platform)
    if not masters:
        sys.exit(f"unit_picture: no LEF macros under {args.platform}/lef")
    print(f"unit_picture: reading {args.def_file}")
    design = read_def(args.def_file)
    if design["die"] is None or not design["components"]:
        sys.exit("unit_picture: the DEF has no die area or no components")
    dbu_def = design["dbu"]
    missing = sorted({master for _, master, *_ in design["components"] if master not in masters})
    if missing:
        sys.exit(f"unit_picture: {len(missing)} masters have no LEF, such as {missing[0]}")

    # sort the components into macros, hidden cells and logic
    macros = []
    cells = {}
    for name, master, x, y, orient in design["components"]:
        kind = masters[master]["class"]
        box = outline(masters[master], x / dbu_def, y / dbu_def, orient)
        if kind.startswith("BLOCK"):
            macros.append((name, box))
        elif kind in HIDDEN_CLASSES or kind.startswith("ENDCAP"):
            continue
        else:
            cells[name] = box
    print(f"unit_picture: {len(macros)} macros, {len(cells)} cells shown, "
          f"{len(design['components']) - len(macros) - len(cells)} fill, decap and tap cells hidden")
    units = assign_units(cells, design["nets"])

    # set out the drawing in microns
    dbu = 0.001
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("units")
    legend_items = UNITS + [CLOCK_TREE, UNASSIGNED]
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(legend_items))]
    macro_layer = layout.layer(100, 0)
    ink_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)

    def micron_box(left, bottom, right, top_edge):
        return db.Box(int(left / dbu), int(bottom / dbu), int(right / dbu), int(top_edge / dbu))

    # standard cells
    counts = Counter()
    for name, box in cells.items():
        unit = units[name]
        index = len(legend_items) - 1 if unit is None else unit
        counts[index] += 1
        top.shapes(unit_layers[index]).insert(micron_box(*box))

    # die and macros, each labelled with its instance
    die = [value / dbu_def for value in design["die"]]
    top.shapes(die_layer).insert(micron_box(*die))
    for name, (left, bottom, right, top_edge) in macros:
        top.shapes(macro_layer).insert(micron_box(left, bottom, right, top_edge))
        add_text(top.shapes(ink_layer), macro_label(name), (left + right) / 2, (bottom + top_edge) / 2,
                 min(4.0, (right - left) * 0.55), dbu, vertical=True)

    # ports as marks outside their edge, and each edge named by its bus
    mark = 1.6
    edges = {}
    for name, x, y in design["pins"]:
        x, y = x / dbu_def, y / dbu_def
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        if side == "west":
            box = (die[0] - mark, y - 0.12, die[0], y + 0.12)
        elif side == "east":
            box = (die[2], y - 0.12, die[2] + mark, y + 0.12)
        elif side == "south":
            box = (x - 0.12, die[1] - mark, x + 0.12, die[1])
        else:
            box = (x - 0.12, die[3], x + 0.12, die[3] + mark)
        top.shapes(ink_layer).insert(micron_box(*box))
        bus = next(label for label, pattern in BUSES if pattern.search(name))
        edges.setdefault((side, bus), []).append(x if side in ("south", "north") else y)
    label_height = 5.0
    gap = mark + 4.0
    for (side, bus), places in sorted(edges.items()):
        middle = (min(places) + max(places)) / 2
        text = f"{bus} ({len(places)})"
        if side == "west":
            add_text(top.shapes(ink_layer), text, die[0] - gap, middle, label_height, dbu, vertical=True)
        elif side == "east":
            add_text(top.shapes(ink_layer), text, die[2] + gap, middle, label_height, dbu, vertical=True)
        elif side == "south":
            add_text(top.shapes(ink_layer), text, middle, die[1] - gap, label_height, dbu)
        else:
            add_text(top.shapes(ink_layer), text, middle, die[3] + gap, label_height, dbu)
    print("unit_picture: pin edges: " + ", ".join(
        f"{bus} {side} {len(places)}" for (side, bus), places in sorted(edges.items())))

    # legend under the die, three columns
    entries = [(label, unit_layers[index], counts[index]) for index, (label, _, *_) in enumerate(legend_items)]
    entries.append(("macro, by instance", macro_layer, len(macros)))
    columns = 3
    rows = -(-len(entries) // columns)
    column_width = (die[2] - die[0]) / columns
    row_height = 7.0
    legend_top = die[1] - gap - 8.0
    for index, (label, layer, count) in enumerate(entries):
        column, row = divmod(index, rows)
        left = die[0] + column * column_width
        middle = legend_top - row * row_height - row_height / 2
        top.shapes(layer).insert(micron_box(left, middle - 2.2, left + 6.0, middle + 2.2))
        add_text(top.shapes(ink_layer), f"{label} ({count})", left + 8.0, middle, 4.4, dbu, centre=False)
    note = "registers by instance name, other logic by the registers on its nets"
    add_text(top.shapes(ink_layer), note, die[0], legend_top - rows * row_height - 3.0, 3.6, dbu, centre=False)
    bottom = legend_top - rows * row_height - 7.0

    # draw the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer, colour, colour) for layer, (_, colour, *_) in zip(unit_layers, legend_items)]
    styles += [(macro_layer, MACRO_FILL, INK), (ink_layer, INK, INK), (die_layer, "#ffffff", INK)]
    for layer, fill, frame in sorted(styles, key=lambda style: style[0] == die_layer, reverse=True):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = gap + 14.0
    area = db.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin)
    height = int(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 1, 1, 0, area, False)
    print(f"unit_picture: wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    main()
