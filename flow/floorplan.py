# Bauchite-BPP floorplan

import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.66
ASPECT = 1.5
MARGIN_UM = 2.16
MIN_ROW_UM = 14.0

# Only about half of the vertical tracks in a channel carry the macros'
# signals, since power straps, vias and the M4 pin stubs take the rest.
CHANNEL_LAYERS = ("M3", "M5", "M7")
CHANNEL_USE = 0.5

# Macro rows, west to east, after the floorplan table of the architecture.
# Each group is a name, an instance pattern, and which of its instances
# (sorted by name) belong to this row. Room that the row leaves goes to the
# gap, beside the correlator in the south and the bus slave in the north.
SOUTH_ROW = [
    ("sample bank 0", r"u_sample_store\.g_bank\[0\]\.", 4, slice(0, 4)),
    ("spectra store", r"u_spectra_store\.", 4, slice(0, 4)),
    "gap",
    ("estimate set 0", r"u_estimate_store\.g_set\[0\]\.", 5, slice(0, 5)),
    ("tap buffer bits 128-191", r"u_tap_buffer\.", 3, slice(2, 3)),
]
NORTH_ROW = [
    ("sample bank 1", r"u_sample_store\.g_bank\[1\]\.", 4, slice(0, 4)),
    "gap",
    ("estimate set 1", r"u_estimate_store\.g_set\[1\]\.", 5, slice(0, 5)),
    ("preamble and phasor tables", r"u_correlator\.|u_inverter\.", 2, slice(0, 2)),
    ("tap buffer bits 0-127", r"u_tap_buffer\.", 3, slice(0, 2)),
]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain_name(inst):
    return inst.getName().replace("\\", "")


def fail(message):
    print(f"floorplan: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def-out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--core-width", type=float, help="force the core width in um")
parser.add_argument("--die-area", type=float, help="size a 3:2 die of at most this area in um2")
parser.add_argument("--channel-use", type=float, default=CHANNEL_USE,
                    help=f"share of the channel tracks planned for the macro pins (default {CHANNEL_USE})")
args = parser.parse_args()

# read the kit and the synthesized netlist
tech = Tech()
tech.readLef(f"{args.platform}/lef/asap7_tech_1x_201209.lef")
for lef in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"):
    tech.readLef(f"{args.platform}/lef/{lef}")
design = Design(tech)
design.readVerilog(args.netlist)
design.link("bpp")
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# measure the synthesized area
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
cell_area = sum(um(c.getMaster().getWidth()) * um(c.getMaster().getHeight()) for c in cells)
print(f"floorplan: {len(cells)} cells of {cell_area:.0f} um2, {len(macros)} macros of {macro_area:.0f} um2")

# Size a 3:2 die for the target utilization. Its height H solves
# (1.5 H - 2 m) (H - 2 m) = core area, for a margin m on every side.
site = next(lib.findSite("asap7sc7p5t") for lib in block.getDb().getLibs() if lib.findSite("asap7sc7p5t"))
site_width = um(site.getWidth())
row_height = um(site.getHeight())
core_target = (cell_area + macro_area) / UTILIZATION
die_height = (5 * MARGIN_UM + math.sqrt(MARGIN_UM ** 2 + 6 * core_target)) / 3
core_height = math.ceil((die_height - 2 * MARGIN_UM) / row_height) * row_height
core_width = math.ceil((ASPECT * die_height - 2 * MARGIN_UM) / site_width) * site_width

# A die of a given area is sized 3:2 for it, and its core is cut down to
# whole rows and sites, so that the die stays within that area.
if args.die_area:
    die_height = math.sqrt(args.die_area / ASPECT)
    core_height = math.floor(round((die_height - 2 * MARGIN_UM) / row_height, 6)) * row_height
    die_height = core_height + 2 * MARGIN_UM
    core_width = math.floor(round((ASPECT * die_height - 2 * MARGIN_UM) / site_width, 6)) * site_width
if args.core_width:
    core_width = math.floor(args.core_width / site_width) * site_width
die_width = core_width + 2 * MARGIN_UM
die_height = core_height + 2 * MARGIN_UM
core = (MARGIN_UM, MARGIN_UM, MARGIN_UM + core_width, MARGIN_UM + core_height)
design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
design.evalTclString(f"source {args.platform}/openRoad/make_tracks.tcl")
core_box = block.getCoreArea()
core = (um(core_box.xMin()), um(core_box.yMin()), um(core_box.xMax()), um(core_box.yMax()))
core_width = core[2] - core[0]
core_height = core[3] - core[1]
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

# find the macro groups
remaining = {m.getName() for m in macros}
rows = {}
for row_name, groups in (("south", SOUTH_ROW), ("north", NORTH_ROW)):
    rows[row_name] = []
    for group in groups:
        if group == "gap":
            rows[row_name].append(("gap", []))
            continue
        name, pattern, count, part = group
        found = sorted((m for m in macros if re.match(pattern, plain_name(m))), key=lambda m: natural_key(plain_name(m)))
        if len(found) != count:
            fail(f"{name}: {len(found)} macros match {pattern}, expected {count}")
        members = found[part]
        for member in members:
            remaining.discard(member.getName())
        rows[row_name].append((name, members))
if remaining:
    fail(f"macros in no group: {sorted(remaining)}")

# derive the channel width from the pins that face it
tracks_per_um = sum(1.0 / um(db_tech.findLayer(layer).getPitch()) for layer in CHANNEL_LAYERS)


def signal_pins(inst):
    return sum(1 for term in inst.getMaster().getMTerms() if term.getSigType() not in ("POWER", "GROUND"))


def channel_width(pins):
    return math.ceil(pins / (tracks_per_um * args.channel_use) / site_width) * site_width


# Lay out each group as mirrored pairs around a shared pin channel; an odd
# macro at the end gets a channel of its own on its pin side.
def row_layout(groups):
    layout = []
    for name, members in groups:
        if name == "gap":
            layout.append({"group": "gap", "pins": 0, "width": 0.0})
        for first in range(0, len(members), 2):
            pair = members[first:first + 2]
            pins = sum(signal_pins(inst) for inst in pair)
            channel = {"group": name, "pins": pins, "width": channel_width(pins)}
            if len(pair) == 2:
                layout += [(pair[0], "MY"), channel, (pair[1], "R0")]
            else:
                layout += [channel, (pair[0], "R0")]
    return layout


def macro_width(inst):
    return um(inst.getMaster().getWidth())


# check that each row fits the core width
report = []
layouts = {}
for row_name in ("south", "north"):
    layout = row_layout(rows[row_name])
    channels = [item for item in layout if isinstance(item, dict)]
    macro_length = sum(macro_width(item[0]) for item in layout if isinstance(item, tuple))
    length = macro_length + sum(channel["width"] for channel in channels)
    count = sum(1 for channel in channels if channel["group"] != "gap")
    print(f"floorplan: {row_name} row needs {length:.2f} um of {core_width:.2f} um, {count} channels")
    if length > core_width:
        fail(f"the {row_name} row needs {length:.2f} um and the core is {core_width:.2f} um wide")

    # Leave the room as a gap wide enough for rows with taps, or else widen
    # the channels in proportion.
    room = core_width - length
    gap = next(item for item in channels if item["group"] == "gap")
    if room >= MIN_ROW_UM:
        gap["width"] = math.floor(room * dbu) / dbu
        report.append(f"{row_name} row: {length:.2f} um needed of {core_width:.2f} um, gap of {gap['width']:.2f} um")
    else:
        scale = (core_width - macro_length) / (length - macro_length)
        report.append(f"{row_name} row: {length:.2f} um needed of {core_width:.2f} um, channels widened by {scale:.3f}")
        for channel in channels:
            channel["width"] = math.floor(channel["width"] * scale * dbu) / dbu
    for channel in channels:
        if channel["group"] != "gap":
            report.append(f"  channel in {channel['group']}: {channel['pins']} pins, {channel['width']:.2f} um")
    layouts[row_name] = layout

# Place a macro with its pins centred on the M4 tracks, and flush with the
# core edge of its row.
m4_grid = block.findTrackGrid(db_tech.findLayer("M4"))
track_origin, track_count, track_step = m4_grid.getGridPatternY(0)


def pin_centre_y(master):
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer().getName() == "M4":
                    return (box.yMin() + box.yMax()) // 2
    fail(f"{master.getName()} has no signal pin on M4")


def place_on_track(inst, x, row_name, orientation):
    master = inst.getMaster()
    offset = pin_centre_y(master)
    if orientation in ("MX", "R180"):
        offset = master.getHeight() - offset
    if row_name == "south":
        tracks = math.ceil((core_box.yMin() + offset - track_origin) / track_step)
    else:
        tracks = math.floor((core_box.yMax() - master.getHeight() + offset - track_origin) / track_step)
    inst.setOrient(orientation)
    inst.setLocation(x, track_origin + track_step * tracks - offset)
    inst.setPlacementStatus("FIRM")


# place both rows west to east
channel_boxes = []
for row_name in ("south", "north"):
    x = core_box.xMin()
    for index, item in enumerate(layouts[row_name]):
        if isinstance(item, dict):
            if item["group"] != "gap":
                next_macro = layouts[row_name][index + 1][0]
                channel_boxes.append((x, x + to_dbu(item["width"]), next_macro))
            x += to_dbu(item["width"])
            continue
        inst, orientation = item
        # Mirror the north row about x, so that the clock pin at the top of
        # each pin column faces the middle band and its leaf buffer.
        if row_name == "north":
            orientation = {"R0": "MX", "MY": "R180"}[orientation]
        place_on_track(inst, x, row_name, orientation)
        x = inst.getBBox().xMax()

# check the placed macros against each other and the core
placed = sorted(macros, key=lambda m: (m.getBBox().yMin(), m.getBBox().xMin()))
for inst in placed:
    box = inst.getBBox()
    if box.xMin() < core_box.xMin() or box.xMax() > core_box.xMax() \
            or box.yMin() < core_box.yMin() or box.yMax() > core_box.yMax():
        fail(f"{inst.getName()} lies outside the core")
for index, first in enumerate(placed):
    for second in placed[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMax() > b.xMin() and b.xMax() > a.xMin() and a.yMax() > b.yMin() and b.yMax() > a.yMin():
            fail(f"{first.getName()} overlaps {second.getName()}")

# Block placement in each channel, which is routing only, over the height
# of its macros.
for low, high, beside in channel_boxes:
    box = beside.getBBox()
    odb.dbBlockage_create(block, low, box.yMin(), high, box.yMax())

# Cut the rows out of the channels, so that no tap or filler lands there.
site_dbu = site.getWidth()
for row in list(block.getRows()):
    row_box = row.getBBox()
    cuts = sorted((low, high) for low, high, beside in channel_boxes
                  if beside.getBBox().yMin() < row_box.yMax() and row_box.yMin() < beside.getBBox().yMax()
                  and low < row_box.xMax() and row_box.xMin() < high)
    if not cuts:
        continue
    pieces = []
    start = row_box.xMin()
    for low, high in cuts:
        pieces.append((start, low))
        start = high
    pieces.append((start, row_box.xMax()))
    name, orient, origin_y = row.getName(), row.getOrient(), row_box.yMin()
    odb.dbRow_destroy(row)
    for index, (low, high) in enumerate(pieces):
        first_site = math.ceil((low - core_box.xMin()) / site_dbu)
        last_site = math.floor((high - core_box.xMin()) / site_dbu)
        if last_site > first_site:
            odb.dbRow_create(block, f"{name}_{index}", site, core_box.xMin() + first_site * site_dbu, origin_y,
                             orient, "HORIZONTAL", last_site - first_site, site_dbu)

# report the utilization and the placeable density
core_area = core_width * core_height
blocked_area = sum(um(b.getBBox().xMax() - b.getBBox().xMin()) * um(b.getBBox().yMax() - b.getBBox().yMin())
                   for b in block.getBlockages())
placeable = core_area - macro_area - blocked_area
report.append(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
if args.die_area:
    report.append(f"die area {die_width * die_height:.0f} um2 of at most {args.die_area:.0f} um2")
report.append(f"utilization {100 * (cell_area + macro_area) / core_area:.1f}% (cells and macros over the core)")
report.append(f"placeable area {placeable:.0f} um2, placeable density {100 * cell_area / placeable:.1f}%")

# place the pins on their edges
design.evalTclString("suppress_message PPL 70")
pin_length = 0.096


def bus_bits(pattern):
    terms = [t for t in block.getBTerms() if re.fullmatch(pattern, t.getName())]
    return sorted(terms, key=lambda t: natural_key(t.getName()))


def place_side(terms, side, low, high):
    if not terms:
        return
    layer = "M4" if side in ("west", "east") else "M5"
    step = (high - low) / len(terms)
    for index, term in enumerate(terms):
        along = low + step * (index + 0.5)
        if side == "west":
            location, size = (0.0, along), (pin_length, 0.024)
        elif side == "east":
            location, size = (die_width, along), (pin_length, 0.024)
        elif side == "south":
            location, size = (along, 0.0), (0.024, pin_length)
        else:
            location, size = (along, die_height), (0.024, pin_length)
        design.evalTclString(
            f"place_pin -pin_name {{{term.getName()}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
            f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status")


# The west and east pins use the middle band between the macro rows.
south_top = max(um(m.getBBox().yMax()) for m in macros if m.getBBox().yMin() == core_box.yMin())
north_bottom = min(um(m.getBBox().yMin()) for m in macros if m.getBBox().yMin() != core_box.yMin())
band = (south_top + 1.0, north_bottom - 1.0)
west = bus_bits(r"rx_data\[\d+\]")
west = west[:128] + bus_bits(r"rx_valid|burst_window|rx_burst_id\[\d+\]") + west[128:]
place_side(west, "west", *band)
east = bus_bits(r"timing_.*") + bus_bits(r"tap_(valid|ready|clk|addr.*|timing.*|burst_id.*)") + bus_bits(r"tap_data\[\d+\]")
place_side(east, "east", *band)
report.append(f"west and east pins between y = {band[0]:.2f} and {band[1]:.2f} um")

# The AHB pins sit over the gap between sample bank 1 and estimate set 1.
north = bus_bits(r"h.*")
centre = (um(rows["north"][0][1][-1].getBBox().xMax()) + um(rows["north"][2][1][0].getBBox().xMin())) / 2
span = 0.288 * len(north)
place_side(north, "north", centre - span / 2, centre + span / 2)

# The core clock enters at the middle of the south edge, with the reset and
# test controls beside it and the scan ports spread on either side.
south_centre = die_width / 2
place_side(bus_bits(r"core_clk"), "south", south_centre - 0.2, south_centre + 0.2)
place_side(bus_bits(r"core_rst_n|test_mode|scan_en"), "south", south_centre + 2.0, south_centre + 4.0)
place_side(bus_bits(r"scan_in\[\d+\]"), "south", core[0] + 0.2 * core_width, south_centre - 2.0)
place_side(bus_bits(r"scan_out\[\d+\]"), "south", south_centre + 6.0, core[2] - 0.2 * core_width)

unplaced = [t.getName() for t in block.getBTerms() if t.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
if unplaced:
    fail(f"pins without a place: {unplaced}")

# Leave the tracks to the flow, which makes its own.
for grid in list(block.getTrackGrids()):
    odb.dbTrackGrid_destroy(grid)

# write the floorplan
design.writeDef(args.def_out)
with open(args.report, "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(report))
print(f"floorplan: wrote {args.def_out}")
