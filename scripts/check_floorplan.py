#!/usr/bin/env python3
# Floorplan and scan check of the placed design

import argparse
import os
import re
import sys
from collections import defaultdict

ASPECT = 1.5
UTILIZATION = (0.66, 0.80)
DENSITY_LIMIT = 0.85
SLVT_LIMIT = 0.35
MACRO_COUNT = 27
SCAN_CHAINS = 17
CHAIN_LIMIT = 2000
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
POWER_LAYERS = {"M8", "M9"}
EDGE_UM = 0.5
ROW_HEIGHT_UM = 0.27

SIDES = {
    "west": r"rx_.*|burst_window",
    "east": r"timing_.*|tap_.*",
    "north": r"h.*",
    "south": r"core_clk|core_rst_n|test_mode|scan_.*",
}

failures = []


def report(ok, text):
    print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def plain(name):
    return name.replace("\\", "")


# read the cell sizes of the kit and the macros
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# read what the check needs from the DEF
def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special": defaultdict(set),
              "wire_layers": defaultdict(set)}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count = int(words[3]), int(words[4]), int(words[7])
                design["rows"].append((x, y, count * int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            name, master = text.split()[1:3]
            design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if placed:
            design["pins"][name] = (layer.group(1) if layer else None, int(placed.group(2)), int(placed.group(3)))
    elif section == "BLOCKAGES":
        if "PLACEMENT" in text and "+ SOFT" not in text:
            numbers = [int(n) for n in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
            design["blockages"].append(numbers[:4])
    elif section == "NETS":
        name = text.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
        design["nets"][name] = connections
        # A wire runs between two points; a lone point holds only a via
        # from that layer up, such as the router's step off an M1 pin.
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)(?: \d+)? \( [^)]*\) \(", text):
            design["wire_layers"][layer].add(name)
    elif section == "SPECIALNETS":
        name = text.split()[1]
        design["special"][name] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))


def check_outline(design, sizes):
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    report(abs(width / height - ASPECT) < 0.01 * ASPECT, f"die {width:.2f} x {height:.2f} um, west to east {width / height:.3f}:1")

    # The core spans the rows and the macros, which stand flush with its edges.
    boxes = [(x, y, x + length, y + round(ROW_HEIGHT_UM * dbu)) for x, y, length in design["rows"]]
    for name, (master, x, y, orient) in design["components"].items():
        if master in MACROS:
            w, h = sizes[master]
            boxes.append((x, y, x + round(w * dbu), y + round(h * dbu)))
    core = tuple(function(box[index] for box in boxes) for index, function in enumerate((min, min, max, max)))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2

    # utilization: cells, taps and macros over the core
    used = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        w, h = sizes[master]
        used += w * h
    share = used / core_area
    report(UTILIZATION[0] - 0.005 <= share <= UTILIZATION[1],
           f"utilization {100 * share:.1f}%, {used:.0f} um2 of a {core_area:.0f} um2 core (from {100 * UTILIZATION[0]:.0f}% to {100 * UTILIZATION[1]:.0f}%)")

    # placeable density: standard cells over the rows left free of blockages
    row_height = round(ROW_HEIGHT_UM * dbu)
    free = 0.0
    for x, y, length in design["rows"]:
        row = (x, y, x + length, y + row_height)
        blocked = sum(max(0, min(row[2], b[2]) - max(row[0], b[0])) * max(0, min(row[3], b[3]) - max(row[1], b[1]))
                      for b in design["blockages"])
        free += (length * row_height - blocked) / dbu ** 2
    cells = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master in MACROS or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        w, h = sizes[master]
        cells += w * h
    density = cells / free if free else float("inf")
    report(density <= DENSITY_LIMIT,
           f"placeable density {100 * density:.1f}%, {cells:.0f} um2 of cells on {free:.0f} um2 of free rows (at most {100 * DENSITY_LIMIT:.0f}%)")

    # flavours: SLVT share of the logic cells
    logic = [master for master, x, y, orient in design["components"].values()
             if master not in MACROS and not master.startswith(("FILLER", "DECAP", "TAPCELL"))]
    slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(logic) if logic else 1.0
    report(bool(logic) and share <= SLVT_LIMIT,
           f"SLVT share {100 * share:.1f}%, {slvt} of {len(logic)} cells (at most {100 * SLVT_LIMIT:.0f}%)")
    return core


def check_macros(design, sizes, core):
    dbu = design["dbu"]
    macros = {name: data for name, data in design["components"].items() if data[0] in MACROS}
    report(len(macros) == MACRO_COUNT, f"{len(macros)} macros ({MACRO_COUNT} expected)")

    # flush with the north or south core edge
    rows = {"south": [], "north": []}
    loose = []
    for name, (master, x, y, orient) in macros.items():
        w, h = sizes[master]
        box = (x, y, x + round(w * dbu), y + round(h * dbu), orient, name)
        if abs(y - core[1]) <= 50:
            rows["south"].append(box)
        elif abs(box[3] - core[3]) <= 50:
            rows["north"].append(box)
        else:
            loose.append(plain(name))
    report(not loose, f"macros flush with the north and south core edges ({len(rows['south'])} south, {len(rows['north'])} north)"
           + (f": {loose[:3]} are not" if loose else ""))

    # Pins stay on a vertical side: the south row stands upright (R0 or MY),
    # the north row is mirrored about x (MX or R180).
    upright = {"south": ("N", "FN"), "north": ("FS", "S")}
    turned = [plain(box[5]) for row, boxes in rows.items() for box in boxes if box[4] not in upright[row]]
    report(not turned, "south row in R0 or MY, north row in MX or R180" + (f": {turned[:3]} are not" if turned else ""))

    # Each channel that pins face is kept out by a hard placement blockage.
    channels = 0
    open_channels = []
    for row, boxes in rows.items():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            if overlap(left[:4], right[:4]):
                open_channels.append(f"{plain(left[5])} overlaps {plain(right[5])}")
            facing = left[4] in ("FN", "S") or right[4] in ("N", "FS")
            if not facing or right[0] <= left[2]:
                continue
            channels += 1
            channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            if not any(covers(blockage, channel) for blockage in design["blockages"]):
                open_channels.append(f"channel east of {plain(left[5])}")
    report(not open_channels, f"{channels} pin channels under hard placement blockages" + (f": {open_channels[:3]}" if open_channels else ""))

    # No cell lies in a blockage or on a macro.
    intruders = []
    keep_outs = design["blockages"] + [box[:4] for boxes in rows.values() for box in boxes]
    for name, (master, x, y, orient) in design["components"].items():
        if master in MACROS or x is None:
            continue
        w, h = sizes[master]
        box = (x, y, x + round(w * dbu), y + round(h * dbu))
        if any(overlap(box, keep_out) for keep_out in keep_outs):
            intruders.append(plain(name))
    report(not intruders, "no cell in a keep-out" + (f": {len(intruders)} cells, such as {intruders[:3]}" if intruders else ""))
    return rows


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_pins(design, rows, core):
    die = design["die"]
    tolerance = EDGE_UM * design["dbu"]
    band = (max(box[3] for box in rows["south"]), min(box[1] for box in rows["north"]))
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = next((side for side, pattern in SIDES.items() if re.fullmatch(pattern, plain(name))), None)
        at = {"west": abs(x - die[0]) <= tolerance, "east": abs(x - die[2]) <= tolerance,
              "south": abs(y - die[1]) <= tolerance, "north": abs(y - die[3]) <= tolerance}
        if side is None or not at[side]:
            wrong.append(f"{name} ({side or 'no side'})")
        elif side in ("west", "east") and not band[0] <= y <= band[1]:
            wrong.append(f"{name} (outside the middle band)")
        elif layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} (on {layer})")
    report(not wrong, f"{len(design['pins']) - 2} pins on their edges, west and east in the middle band" + (f": {wrong[:4]}" if wrong else ""))


# Follow the netlist from a net through buffers and inverters.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}


def build_netlist(design):
    driver, loads, pin_net = {}, defaultdict(list), {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[inst, pin] = net
            if inst == "PIN":
                if pin_direction(design, pin) == "input":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return driver, loads, pin_net


def pin_direction(design, pin):
    return "output" if re.fullmatch(r"timing_.*|tap_(?!ready).*|hreadyout|hresp|hrdata.*|scan_out.*", plain(pin)) else "input"


def master_of(design, inst):
    return design["components"][inst][0]


def clock_port(design, netlist, inst, memo):
    driver, loads, pin_net = netlist
    net = pin_net.get((inst, "CLK"))
    seen = []
    while net is not None:
        if net in memo:
            break
        seen.append(net)
        source = driver.get(net)
        if source is None:
            memo[net] = None
            break
        if source[0] == "PIN":
            memo[net] = plain(source[1])
            break
        master = master_of(design, source[0])
        if master.startswith("ICG"):
            net = pin_net.get((source[0], "CLK"))
        elif re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master):
            net = pin_net.get((source[0], "A"))
        else:
            memo[net] = None
            break
    result = memo.get(net) if net is not None else None
    for passed in seen:
        memo[passed] = result
    return result


def sources(design, netlist, net, depth):
    driver, loads, pin_net = netlist
    found = []
    source = driver.get(net)
    if source is None or source[0] == "PIN":
        return found
    master = master_of(design, source[0])
    if re.match(r"(SDF|DFF)", master):
        return [source[0]]
    if depth > 0 and master not in MACROS:
        for pin in INPUT_PINS.get(master, ()):
            if (source[0], pin) in pin_net:
                found += sources(design, netlist, pin_net[source[0], pin], depth - 1)
    return found


def check_chains(design):
    netlist = build_netlist(design)
    driver, loads, pin_net = netlist
    for inst, pin in pin_net:
        if inst != "PIN":
            INPUT_PINS.setdefault(master_of(design, inst), set())
            if pin not in OUTPUT_PINS:
                INPUT_PINS[master_of(design, inst)].add(pin)

    # every plain flop swapped, but those with an asynchronous clear
    flops = {name for name, data in design["components"].items() if data[0].startswith("SDFH")}
    plain_flops = [plain(name) for name, data in design["components"].items() if re.match(r"DFFHQN|DFFLQN", data[0])]
    kept = sum(1 for data in design["components"].values() if data[0].startswith("DFFASRHQN"))
    report(not plain_flops, f"{len(flops)} scan flops, {kept} flops with asynchronous clear off the chains"
           + (f": {plain_flops[:3]} are not scan flops" if plain_flops else ""))

    # walk each chain from its scan input to its scan output
    memo = {}
    on_chain = set()
    problems = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ended = False
        while net is not None and not ended:
            stage = next_stage(design, netlist, net)
            if stage is None:
                problems.append(f"chain {chain} breaks after {len(order)} flops")
                break
            if stage == "end":
                ended = True
            else:
                order.append(stage)
                net = pin_net.get((stage, "QN"))
                if len(order) > len(flops):
                    problems.append(f"chain {chain} loops")
                    break
        if not ended:
            lengths.append(len(order))
            continue
        if not order or pin_net.get(("PIN", f"scan_out[{chain}]")) is None:
            problems.append(f"chain {chain} is empty")
            continue
        lengths.append(len(order))
        on_chain |= set(order)
        clocks = {clock_port(design, netlist, inst, memo) for inst in order}
        wanted = "hclk" if chain == SCAN_CHAINS - 1 else "core_clk"
        if clocks != {wanted}:
            problems.append(f"chain {chain} is clocked by {sorted(c or 'none' for c in clocks)}, not {wanted}")
        if len(order) > CHAIN_LIMIT:
            problems.append(f"chain {chain} has {len(order)} flops")
        last = order[-1]
        if any(clock_port(design, netlist, source, memo) != clock_port(design, netlist, last, memo)
               for source in sources(design, netlist, pin_net.get((last, "D")), 4)):
            problems.append(f"chain {chain} ends on a synchronizer's first stage, {plain(last)}")
    missing = flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {plain(sorted(missing)[0])}")
    report(not problems, f"{SCAN_CHAINS} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
           f"16 on core_clk and 1 on hclk, none over {CHAIN_LIMIT}" + (f": {problems[:3]}" if problems else ""))


INPUT_PINS = {}


# the next flop's scan input, or the scan output, behind a net
def next_stage(design, netlist, net):
    driver, loads, pin_net = netlist
    pending = [net]
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and plain(pin).startswith("scan_out"):
                return "end"
            if inst == "PIN":
                continue
            master = master_of(design, inst)
            if pin == "SI" and master.startswith("SDFH"):
                return inst
            if re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) and pin == "A":
                out = pin_net.get((inst, "Y"))
                if out:
                    pending.append(out)
    return None


def check_layers(design, settings):
    signal_wires = {layer for layer, nets in design["wire_layers"].items() if nets}
    report(signal_wires <= SIGNAL_LAYERS, f"signal wires on {sorted(signal_wires) or 'no layer yet'} (M2 to M7 allowed)")
    supply = design["special"].get("VDD", set()) | design["special"].get("VSS", set())
    report(POWER_LAYERS <= supply, f"supply straps on {sorted(supply)}, M8 and M9 among them")
    others = [net for net in design["special"] if net not in ("VDD", "VSS")]
    report(not others, "M8 and M9 carry power only" + (f": special nets {others}" if others else ""))
    report(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
           f"flow routes signals from {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match and match.group(1) not in settings:
                    settings[match.group(1)] = match.group(2)
    return settings


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                    help="the flow's platform folder (default: PLATFORM_DIR of the environment)")
args = parser.parse_args()
if not args.platform or not os.path.isdir(args.platform):
    print(f"check_floorplan: FAIL, the platform folder '{args.platform or ''}' is not found: "
          f"set PLATFORM_DIR as the flow does, or give --platform")
    sys.exit(1)

MACROS = {"fakeram_256x64", "fakeregfile_128x64"}
lefs = [f"{args.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{args.platform}/lef/{macro}.lef" for macro in sorted(MACROS)]
sizes = read_lef_sizes(lefs)

print(f"check_floorplan: reading {args.def_file}")
design = read_def(args.def_file)
core = check_outline(design, sizes)
rows = check_macros(design, sizes, core)
check_pins(design, rows, core)
check_chains(design)
check_layers(design, read_settings([args.config, f"{args.platform}/config.mk"]))

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} of the checks above")
    sys.exit(1)
print("check_floorplan: PASS")
