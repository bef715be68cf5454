#!/usr/bin/env python3
# Area of a placed or routed layout by class

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

ROW_HEIGHT_UM = 0.27
MACROS = ("fakeram_256x64", "fakeregfile_128x64")

# Instance names that the flow's steps give to the cells they add
CLOCK_TREE_NAMES = r"clkbuf_.*|clock_(core_match|macro_leaf|tap_repeater)_?\d*"
HOLD_NAMES = r"hold\d+"
REPAIR_NAMES = r"(rebuffer|split|input|output|wire|load_slew|slew_hold|max_cap|max_length|fanout)\d+"
LOGIC_NAMES = r"_\d+_|remap\d+|eco\d+_cell_\d+"
UNIT_NAME = r"(u_[a-z_]+)[.\[]"
BUFFER_MASTERS = r"(BUF|HB|INV|CKINV|CKBUF)"
REGISTER_MASTERS = r"(SDF|DFF|DHL|DLL)"

failures = []


def fail(text):
    print(f"area_classes: FAIL, {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# read the size, class and pin directions of every cell and macro
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "outputs": set()}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    cells[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


# read the outline, rows, cells, blockages and net connections of a DEF
def read_def(path):
    design = {"rows": [], "components": {}, "blockages": [], "nets": {}, "clock_nets": set()}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", line)][:4]
                elif words[0] == "ROW":
                    x, y, columns, rows = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                    design["rows"].append((x, y, columns * int(words[11]), rows))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(design, text)
            elif section == "BLOCKAGES":
                read_blockage(design, text)
            else:
                read_net(design, text)
    if "die" not in design or not design["components"]:
        fail(f"{path} holds no outline or no components")
    return design


def read_component(design, text):
    words = text.split()
    name, master = plain(words[1]), words[2]
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not placed:
        fail(f"{name} is not placed")
    design["components"][name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))


def read_blockage(design, text):
    if "PLACEMENT" not in text or "+ SOFT" in text or "+ PARTIAL" in text:
        return
    numbers = [int(n) for n in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
    design["blockages"].append(tuple(numbers[:4]))


def read_net(design, text):
    head = text.split(" + ", 1)
    name = plain(head[0].split()[1])
    design["nets"][name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0])]
    use = re.search(r"\+ USE (\w+)", text[:text.find("ROUTED")] if "ROUTED" in text else text)
    if use and use.group(1) == "CLOCK":
        design["clock_nets"].add(name)


def read_setting(path, name):
    with open(path) as stream:
        for line in stream:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
            if match:
                return float(match.group(1))
    return None


# area of the union of rectangles, slab by slab
def union_area(boxes):
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0
    for low, high in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
        covered, end = 0, None
        for left, right in spans:
            if end is None or left > end:
                covered += right - left
                end = right
            elif right > end:
                covered += right - end
                end = right
        total += covered * (high - low)
    return total


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--config", default="flow/config.mk", help="flow settings, for the macro halo")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                    help="the flow's platform folder (default: PLATFORM_DIR of the environment)")
parser.add_argument("--bin", type=float, default=10.0, help="side of the local density bins in um")
parser.add_argument("--region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                    help="window in um whose placement density is reported")
args = parser.parse_args()
if not args.platform or not os.path.isdir(args.platform):
    fail(f"the platform folder '{args.platform or ''}' is not found: set PLATFORM_DIR as the flow does, or give --platform")

# read the views, the settings and the layout
lefs = [f"{args.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{args.platform}/lef/{macro}.lef" for macro in MACROS]
views = read_lefs(lefs)
halo = (read_setting(args.config, "MACRO_ROWS_HALO_X"), read_setting(args.config, "MACRO_ROWS_HALO_Y"))
if None in halo:
    fail(f"{args.config} sets no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
print(f"area_classes: reading {args.def_file}")
design = read_def(args.def_file)
dbu = design["dbu"]
row_height = round(ROW_HEIGHT_UM * dbu)
components = design["components"]
unknown = sorted({master for master, *rest in components.values() if master not in views})
if unknown:
    fail(f"masters not in the views: {unknown[:5]}")

# find the core from the rows and the macros, as the floorplan check does
boxes = {}
for name, (master, x, y, orient) in components.items():
    width, height = views[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))
rows = [(x, y, x + length, y + count * row_height) for x, y, length, count in design["rows"]]
macro_names = [name for name, data in components.items() if views[data[0]]["class"] == "BLOCK"]
outline = rows + [boxes[name] for name in macro_names]
core = tuple(function(box[index] for box in outline) for index, function in enumerate((min, min, max, max)))
core_area = area(core) / dbu ** 2

# Each net's driver and loads, by the output pins of the views
drivers, loads, outputs = {}, defaultdict(list), defaultdict(list)
for net, pins in design["nets"].items():
    for inst, pin in pins:
        if inst == "PIN":
            continue
        if pin in views[components[inst][0]]["outputs"]:
            drivers[net] = inst
            outputs[inst].append(net)
        else:
            loads[net].append(inst)
inputs = defaultdict(list)
for net, sinks in loads.items():
    for inst in sinks:
        inputs[inst].append(net)


def drives_clock(name):
    return any(net in design["clock_nets"] for net in outputs[name])


# Each rule tests an instance on its own, and an instance must meet exactly one.
def is_macro(name, master, kind):
    return kind == "BLOCK"


def is_filler(name, master, kind):
    return kind == "CORE SPACER"


def is_tap(name, master, kind):
    return kind == "CORE WELLTAP"


def is_register(name, master, kind):
    return kind == "CORE" and re.match(REGISTER_MASTERS, master) is not None


def is_clock_gate(name, master, kind):
    return kind == "CORE" and master.startswith("ICG")


def is_clock_tree(name, master, kind):
    return kind == "CORE" and re.match(BUFFER_MASTERS, master) is not None \
        and (re.fullmatch(CLOCK_TREE_NAMES, name) is not None or drives_clock(name))


def is_hold(name, master, kind):
    return kind == "CORE" and re.fullmatch(HOLD_NAMES, name) is not None \
        and re.match(BUFFER_MASTERS, master) is not None and not drives_clock(name)


def is_repair(name, master, kind):
    return kind == "CORE" and re.fullmatch(REPAIR_NAMES, name) is not None \
        and re.match(BUFFER_MASTERS, master) is not None and not drives_clock(name)


def is_logic(name, master, kind):
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return True
    return kind == "CORE" and (re.fullmatch(LOGIC_NAMES, name) is not None or re.match(UNIT_NAME, name) is not None) \
        and not re.match(REGISTER_MASTERS, master) and not master.startswith("ICG") \
        and not (re.match(BUFFER_MASTERS, master) and drives_clock(name))


RULES = [
    ("macros", is_macro),
    ("registers", is_register),
    ("clock gates", is_clock_gate),
    ("clock tree", is_clock_tree),
    ("logic", is_logic),
    ("repair buffers", is_repair),
    ("hold cells", is_hold),
    ("taps", is_tap),
    ("fillers", is_filler),
]

print(f"area_classes: classifying {len(components):,} instances")
classes = defaultdict(list)
for name, (master, x, y, orient) in components.items():
    kind = views[master]["class"]
    matched = [label for label, rule in RULES if rule(name, master, kind)]
    if not matched:
        fail(f"instance {name} ({master}, {kind or 'no class'}) fits no class")
    if len(matched) > 1:
        fail(f"instance {name} ({master}) fits {' and '.join(matched)}")
    classes[matched[0]].append(name)

# Give the unnamed logic the unit of the nearest named cells in its fan-out,
# then, for what feeds no named cell, in its fan-in.
unit_of = {}
for name in components:
    match = re.match(UNIT_NAME, name)
    if match:
        unit_of[name] = match.group(1)
for towards in ("fan-out", "fan-in"):
    frontier = [name for name in unit_of]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            nets = inputs[name] if towards == "fan-out" else outputs[name]
            for net in nets:
                if towards == "fan-out":
                    neighbours = [drivers[net]] if net in drivers else []
                else:
                    neighbours = loads[net]
                for neighbour in neighbours:
                    if neighbour not in unit_of and views[components[neighbour][0]]["class"] == "CORE":
                        votes[neighbour][unit_of[name]] += 1
        for name, count in votes.items():
            unit_of[name] = max(sorted(count), key=count.get)
        frontier = list(votes)
logic_units = defaultdict(list)
for name in classes["logic"]:
    logic_units[unit_of.get(name, "no unit")].append(name)
if "no unit" in logic_units:
    fail(f"{len(logic_units['no unit'])} logic cells reach no named cell, such as {logic_units['no unit'][0]}")


def cell_area(names):
    return sum(views[components[name][0]]["size"][0] * views[components[name][0]]["size"][1] for name in names)


# the area outside the rows: macros, channels, halos and the rest
macro_boxes = [clip(boxes[name], core) for name in macro_names]
channel_boxes = [clip(box, core) for box in design["blockages"]]
halo_boxes = [clip((b[0] - round(halo[0] * dbu), b[1] - round(halo[1] * dbu),
                    b[2] + round(halo[0] * dbu), b[3] + round(halo[1] * dbu)), core) for b in macro_boxes]
macro_area = union_area(macro_boxes) / dbu ** 2
channel_area = (union_area(macro_boxes + channel_boxes) - union_area(macro_boxes)) / dbu ** 2
rows_area = union_area(rows) / dbu ** 2
keep_out = macro_boxes + channel_boxes + halo_boxes
halo_area = (union_area(keep_out + rows) - union_area(macro_boxes + channel_boxes + rows)) / dbu ** 2
other_area = core_area - rows_area - macro_area - channel_area - halo_area
blocked_rows = (union_area(rows) + union_area(channel_boxes) - union_area(rows + channel_boxes)) / dbu ** 2
if not design["blockages"]:
    failures.append("the layout has no hard placement blockages, so no pin channels")
if not halo_area > 0:
    failures.append(f"the macro halo of {halo[0]} x {halo[1]} um leaves no area")

# print the table
table = []


def line(label, count, value, indent=False):
    table.append((("  " if indent else "") + label, count, value))


counts = Counter(components[name][0] for name in classes["macros"])
line("Macros, " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())), len(classes["macros"]), macro_area)
line("Pin channels (hard placement blockages)", len(design["blockages"]), channel_area)
line(f"Macro halos ({halo[0]:g} x {halo[1]:g} um, outside the rows)", len(macro_names), halo_area)
line("Other area without rows", "", other_area)
registers = classes["registers"]
line("Registers", len(registers), cell_area(registers))
by_master = Counter(re.sub(r"x.*", "", components[name][0]) for name in registers)
for master, count in sorted(by_master.items()):
    names = [name for name in registers if re.sub(r"x.*", "", components[name][0]) == master]
    line(f"of which {master}", count, cell_area(names), indent=True)
register_units = defaultdict(list)
for name in registers:
    register_units[unit_of.get(name, "no unit")].append(name)
line("Clock gates (ICG)", len(classes["clock gates"]), cell_area(classes["clock gates"]))
line("Clock tree buffers", len(classes["clock tree"]), cell_area(classes["clock tree"]))
for unit in sorted(logic_units, key=lambda unit: -cell_area(logic_units[unit])):
    line(f"Logic {unit}", len(logic_units[unit]), cell_area(logic_units[unit]))
repair = classes["repair buffers"]
line("Repair buffers", len(repair), cell_area(repair))
for prefix in sorted({re.sub(r"\d+$", "", name) for name in repair}):
    names = [name for name in repair if re.sub(r"\d+$", "", name) == prefix]
    line(f"of which {prefix}", len(names), cell_area(names), indent=True)
hold = classes["hold cells"]
line("Hold cells", len(hold), cell_area(hold))
for master in sorted({re.sub(r"_ASAP7.*", "", components[name][0]) for name in hold}):
    names = [name for name in hold if re.sub(r"_ASAP7.*", "", components[name][0]) == master]
    line(f"of which {master}", len(names), cell_area(names), indent=True)
line("Tap and well cells", len(classes["taps"]), cell_area(classes["taps"]))
fill = classes["fillers"]
line("Fillers and decaps (white space)", len(fill), cell_area(fill))
placed_area = sum(cell_area(classes[label]) for label in classes if label != "macros")
line("Empty sites", "", round(rows_area - blocked_rows - placed_area, 1) + 0.0)

print(f"area_classes: die {(design['die'][2] - design['die'][0]) / dbu:.3f} x {(design['die'][3] - design['die'][1]) / dbu:.3f} um, "
      f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um ({core_area:,.0f} um2)")
print()
print(f"{'Class':58} {'Cells':>8} {'um2':>10} {'Core':>7}")
total = 0.0
for label, count, value in table:
    if not label.startswith("  "):
        total += value
    count = f"{count:,}" if count != "" else ""
    print(f"{label:58} {count:>8} {value:10,.1f} {100 * value / core_area:6.2f}%")
print(f"{'Total':58} {len(components):8,} {total:10,.1f} {100 * total / core_area:6.2f}%")
print()
print("Registers by unit:")
for unit in sorted(register_units, key=lambda unit: -len(register_units[unit])):
    print(f"  {unit:56} {len(register_units[unit]):8,} {cell_area(register_units[unit]):10,.1f}")
print()

# utilization and placeable density as the floorplan check counts them
cells = placed_area - cell_area(fill)
free_rows = rows_area - blocked_rows
logic_total = sum(cell_area(names) for names in logic_units.values())
print(f"area_classes: utilization {100 * (cells + macro_area) / core_area:.1f}% "
      f"(cells, taps and macros over the core, {cells + macro_area:,.0f} um2)")
print(f"area_classes: placeable area {free_rows:,.0f} um2 of free rows, placeable density {100 * cells / free_rows:.1f}% "
      f"({cells:,.0f} um2 of cells and taps)")
floorplan_placeable = core_area - macro_area - channel_area
print(f"area_classes: core less macros and channels {floorplan_placeable:,.0f} um2, "
      f"density {100 * cells / floorplan_placeable:.1f}% on it")
inferred = sum(1 for name in classes["logic"] if not re.match(UNIT_NAME, name))
print(f"area_classes: logic {logic_total:,.0f} um2 in {len(classes['logic']):,} cells, "
      f"{inferred:,} of them given a unit by their connections")

# Cells and free rows in bins, for the local density
def free_row_pieces():
    for row in rows:
        cuts = sorted((max(row[0], b[0]), min(row[2], b[2])) for b in design["blockages"]
                      if b[0] < row[2] and row[0] < b[2] and b[1] < row[3] and row[1] < b[3])
        start = row[0]
        for low, high in cuts:
            if low > start:
                yield (start, row[1], low, row[3])
            start = max(start, high)
        if start < row[2]:
            yield (start, row[1], row[2], row[3])


step = round(args.bin * dbu)
free_bins, cell_bins = defaultdict(float), defaultdict(float)


def spread(box, bins):
    for i in range((box[0] - core[0]) // step, (box[2] - 1 - core[0]) // step + 1):
        for j in range((box[1] - core[1]) // step, (box[3] - 1 - core[1]) // step + 1):
            window = (core[0] + i * step, core[1] + j * step, core[0] + (i + 1) * step, core[1] + (j + 1) * step)
            bins[i, j] += area(clip(box, window))


for piece in free_row_pieces():
    spread(piece, free_bins)
for label in classes:
    if label in ("macros", "fillers"):
        continue
    for name in classes[label]:
        spread(boxes[name], cell_bins)
full = step * step * 0.5
densities = sorted((cell_bins[key] / free_bins[key], key) for key in free_bins if free_bins[key] >= full)
if densities:
    values = [value for value, key in densities]

    def quantile(share):
        return values[min(len(values) - 1, int(share * len(values)))]

    print(f"area_classes: local density in {len(values)} bins of {args.bin:g} x {args.bin:g} um with at least half free rows: "
          f"median {100 * quantile(0.5):.1f}%, 90% {100 * quantile(0.9):.1f}%, 95% {100 * quantile(0.95):.1f}%, "
          f"99% {100 * quantile(0.99):.1f}%, max {100 * values[-1]:.1f}%")
    for value, (i, j) in reversed(densities[-5:]):
        x, y = (core[0] + i * step) / dbu, (core[1] + j * step) / dbu
        print(f"area_classes:   {100 * value:.1f}% at x = {x:.1f} to {x + args.bin:.1f}, y = {y:.1f} to {y + args.bin:.1f} um")

# Cells and free rows in a window, for its density
def window_density(window):
    free = sum(area(clip(piece, window)) for piece in free_row_pieces())
    used = sum(area(clip(boxes[name], window)) for name in components
               if views[components[name][0]]["class"] not in ("BLOCK", "CORE SPACER")
               and boxes[name][0] < window[2] and window[0] < boxes[name][2]
               and boxes[name][1] < window[3] and window[1] < boxes[name][3])
    text = f"{100 * used / free:.1f}%" if free else "no free rows"
    return f"{used / dbu ** 2:,.0f} um2 of cells on {free / dbu ** 2:,.0f} um2 of free rows, {text}"


# the middle band between the macro rows
south = [boxes[name] for name in macro_names if abs(boxes[name][1] - core[1]) <= 50]
north = [boxes[name] for name in macro_names if abs(boxes[name][3] - core[3]) <= 50]
band = (core[0], max((box[3] for box in south), default=0), core[2], min((box[1] for box in north), default=0))
if band[3] > band[1]:
    print(f"area_classes: middle band y = {band[1] / dbu:.2f} to {band[3] / dbu:.2f} um, "
          f"{(band[3] - band[1]) / dbu:.2f} um high: {window_density(band)}")

# density in the named windows
for region in args.region:
    label, numbers = region.split("=", 1)
    window = tuple(round(float(n) * dbu) for n in numbers.split(","))
    print(f"area_classes: region {label} ({numbers} um): {window_density(window)}")

# every class that the table needs must hold something
for label, rule in RULES:
    if not classes[label]:
        failures.append(f"the class {label} is empty")
if failures:
    for text in failures:
        print(f"area_classes: FAIL, {text}")
    sys.exit(1)
print(f"area_classes: PASS, {len(components):,} instances in {len(RULES)} classes, each in exactly one")
