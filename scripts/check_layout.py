#!/usr/bin/env python3
# Routed layout check against the pending list

import argparse
import re
import sys
import tomllib

failures = []


def report(ok, text, key=None, pending=None):
    waived = not ok and key is not None and pending is not None and key in pending
    state = "ok  " if ok else ("open" if waived else "FAIL")
    note = f" (pending: {pending[key]})" if waived else ""
    print(f"check_layout: {state} {text}{note}")
    if not ok and not waived:
        failures.append(text)


def read_pending(path):
    rows = {}
    try:
        stream = open(path)
    except FileNotFoundError:
        return rows
    with stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def read_unread_inputs(path):
    """Patterns of the inputs that the sign-off configuration allows as
    unread. As in that configuration, * is the only wildcard and a bus's
    name covers every bit."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        report(False, f"cannot read the sign-off configuration {path}: {error}")
        return []
    patterns = []
    for entry in config.get("allow", []):
        if entry.get("what") != "unread_input":
            continue
        for name in entry.get("names", []):
            pattern = ".*".join(re.escape(part) for part in name.split("*"))
            patterns.append(re.compile(rf"{pattern}(\[\d+\])?"))
    return patterns


def block(lines, name):
    try:
        start = lines.index(f"{name} BEGIN")
        end = lines.index(f"{name} END")
    except ValueError:
        return None
    return [line for line in lines[start + 1:end] if line.strip()]


def check_session(path, pending, unread_inputs):
    match = re.search(r"layout_(\w+)_(\w+)\.log$", path)
    if not match:
        report(False, f"{path}: name is not layout_MODE_CORNER.log")
        return
    mode, corner = match.groups()
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    label = f"{mode} {corner}"

    constraints = block(lines, "CONSTRAINTS")
    if constraints is None:
        report(False, f"{label}: the constraints were not read")
    else:
        noisy = [line for line in constraints if re.search(r"warning|error", line, re.IGNORECASE)]
        report(not noisy, f"{label}: {len(noisy)} messages while reading the constraints" + (f", such as {noisy[0]}" if noisy else ""),
               f"layout-sdc-{mode}", pending)

    # Leave out the unread inputs that sign-off allows and the ports that
    # carry a clock, which have no delay of their own to meet.
    clock_ports = block(lines, "CLOCK PORTS")
    if not clock_ports:
        report(False, f"{label}: the ports that carry a clock were not listed")
        clock_ports = []
    clock_ports = {port.strip() for port in clock_ports}

    def listed(section, what):
        found = block(lines, section)
        if found is None:
            report(False, f"{label}: {what} were not listed")
            return None
        names = []
        for line in found:
            line = line.strip()
            if re.match(r"Warning: There (is|are) \d+ ", line):
                continue
            if " " in line:
                report(False, f"{label}: unparsed line among the {what}: {line}")
                continue
            names.append(line)
        left_out = {}
        for name in names:
            if any(pattern.fullmatch(name) for pattern in unread_inputs):
                left_out[name] = "allowed as an unread input"
            elif name in clock_ports:
                left_out[name] = "carries a clock"
        if left_out:
            print(f"check_layout: note {label}: {what} left out: " + ", ".join(f"{name} ({why})" for name, why in left_out.items()))
        return [name for name in names if name not in left_out]

    # A pending row covers only the endpoints that its reason names.
    names = listed("ENDPOINTS", "unconstrained endpoints")
    if names is not None:
        key = f"layout-unconstrained-{mode}"
        reason = pending.get(key, "") + " " + pending.get("layout-unconstrained-func", "")
        unnamed = [name for name in names if not re.search(rf"(^|\s){re.escape(name)}(\s|,|$)", reason)]
        report(not names, f"{label}: {len(names)} unconstrained endpoints" + (f", such as {names[:3]}" if names else ""),
               key if not unnamed else None, pending)

    names = listed("PORT DELAYS", "ports without an input or output delay")
    if names is not None:
        report(not names, f"{label}: {len(names)} ports without an input or output delay" + (f", such as {names[:3]}" if names else ""),
               f"layout-port-delays-{mode}", pending)

    figures = {}
    for line in lines:
        found = re.match(r"CHECK (\w+) (-?\d+)$", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    for name, text in (("illegal_macros", "illegal macros"), ("unconnected_supplies", "unconnected supply pins"),
                       ("unrouted_nets", "unrouted nets")):
        if name not in figures:
            report(False, f"{label}: no count of {text}")
        else:
            report(figures[name] == 0, f"{label}: {figures[name]} {text}", f"layout-{name}", pending)
    if figures.get("macros", 0) != 27:
        report(False, f"{label}: {figures.get('macros', 0)} macros found, 27 expected")

    for kind, check in (("max", "setup"), ("min", "hold")):
        found = [float(m.group(1)) for line in lines for m in [re.match(rf"worst slack {kind} (-?[\d.]+)", line)] if m]
        if not found:
            report(False, f"{label}: no worst {check} slack")
            continue
        report(found[-1] >= 0, f"{label}: worst {check} slack {found[-1]:.1f} ps", f"layout-{check}-{mode}-{corner}", pending)


def check_drc(path, pending):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError:
        report(False, f"no router DRC report at {path}")
        return
    count = len(re.findall(r"^\s*violation type", text, re.MULTILINE | re.IGNORECASE))
    report(count == 0, f"{count} router DRC violations in {path}", "layout-drc", pending)


parser = argparse.ArgumentParser()
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--config", default="signoff/bpp.toml", help="sign-off configuration, for its allowed unread inputs")
parser.add_argument("--drc", required=True)
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

pending = read_pending(args.pending)
unread_inputs = read_unread_inputs(args.config)
for log in args.logs:
    check_session(log, pending, unread_inputs)
check_drc(args.drc, pending)

if failures:
    print(f"check_layout: FAIL, {len(failures)} of the checks above")
    sys.exit(1)
print("check_layout: PASS")
