#!/usr/bin/env python3
"""Slew at every clock network pin of a routed layout against the SDC's clock path limit."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
SESSIONS = [(mode, corner) for mode in MODES for corner in CORNERS]
KINDS = ["port", "buffer", "inverter", "gate", "logic", "register", "macro", "data"]


class Unmeasured(Exception):
    """A figure that could not be read, which fails the check."""


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", help="routed layout, the router's database (.odb) or a DEF")
    parser.add_argument("--spef", help="parasitics extracted from the routed layout")
    parser.add_argument("--out", default="build/clockslew", help="folder for the sessions and the report")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="the flow's platform folder (default: PLATFORM_DIR of the environment)")
    parser.add_argument("--router", default="openroad -no_init -threads 1 -exit",
                        help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions run at once")
    parser.add_argument("--no-run", action="store_true", help="judge the sessions already in --out")
    parser.add_argument("--sdc-func", default=str(ROOT / "constraints/bpp_func.sdc"))
    parser.add_argument("--sdc-shift", default=str(ROOT / "constraints/bpp_shift.sdc"))
    parser.add_argument("--worst", type=int, default=5, help="pins listed for each mode and corner")
    return parser.parse_args()


def shown(path):
    """A path as the checkout names it, through the build folder's link if it has to."""
    path = Path(path).absolute()
    if path.is_relative_to(ROOT):
        return str(path.relative_to(ROOT))
    for link in ROOT.iterdir():
        if link.is_symlink() and path.is_relative_to(link.resolve()):
            return str(link.relative_to(ROOT) / path.relative_to(link.resolve()))
    return str(path)


def run_sessions(args, out):
    for name, value in [("layout", args.layout), ("parasitics", args.spef)]:
        if not value or not Path(value).is_file():
            raise Unmeasured(f"{name} {value} not found")
    if not args.platform or not Path(args.platform).is_dir():
        raise Unmeasured(f"the platform folder '{args.platform or ''}' is not found: set PLATFORM_DIR as the "
                         f"flow does, or give --platform")
    for mode, corner in SESSIONS:
        for old in (out / f"{mode}_{corner}").glob("*"):
            old.unlink()

    def run(session):
        mode, corner = session
        folder = out / f"{mode}_{corner}"
        env = dict(os.environ)
        env.update(PLATFORM_DIR=str(Path(args.platform).absolute()), LAYOUT=str(Path(args.layout).absolute()),
                   SPEF_FILE=str(Path(args.spef).absolute()), MODE=mode, CORNER=corner,
                   SDC_FILE=str(Path(args.sdc_func if mode == "func" else args.sdc_shift).absolute()),
                   OUT_DIR=str(folder.absolute()))
        command = shlex.split(args.router) + [str(ROOT / "scripts/clock_slew.tcl")]
        print(f"running {mode} at {corner}, log {shown(folder)}.log", flush=True)
        started = time.time()
        with open(f"{folder}.log", "w") as log:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
        print(f"finished {mode} at {corner}: exit {result.returncode} after {time.time() - started:.0f} s",
              flush=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(run, SESSIONS))


def read_table(path, columns):
    """Rows of a tab-separated file whose header is exactly `columns`."""
    if not path.is_file():
        raise Unmeasured(f"{shown(path)} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise Unmeasured(f"{shown(path)} has no header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unmeasured(f"{shown(path)}:{number}: unparsed line '{line[:80]}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_limits(path):
    """Clock path slew limits by clock, and any limit on the whole design,
    from the constraints that the timer wrote back."""
    if not path.is_file():
        raise Unmeasured(f"{shown(path)} is missing")
    text = path.read_text().replace("\\\n", " ")
    clocks, design = {}, None
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("set_max_transition"):
            continue
        if "-data_path" in line:
            continue
        value = re.match(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.eE+-]+)\s", line)
        if not value:
            raise Unmeasured(f"{shown(path)}: cannot read the limit in '{line[:100]}'")
        limit = float(value.group(1))
        target = re.search(r"\[get_clocks \{([^}]*)\}\]", line)
        if "-clock_path" in line and target:
            for clock in target.group(1).split():
                clocks[clock] = min(limit, clocks.get(clock, limit))
        elif "[current_design]" in line and "-clock_path" not in line:
            design = limit if design is None else min(design, limit)
        elif "-clock_path" in line:
            raise Unmeasured(f"{shown(path)}: clock path limit on something other than clocks: '{line[:100]}'")
    return clocks, design


def load_session(out, mode, corner):
    folder = out / f"{mode}_{corner}"
    info = {row["key"]: row["value"] for row in read_table(folder / "session.tsv", ["key", "value"])}
    if info.get("complete") != "1":
        raise Unmeasured(f"session {mode} {corner} did not finish, see {shown(folder)}.log")
    clocks, design = read_limits(folder / "constraints.sdc")
    path = folder / "pins.tsv"
    pins = []
    for row in read_table(path, ["pin", "kind", "cell", "clocks", "slew_ps"]):
        try:
            slew = float(row["slew_ps"])
        except ValueError:
            raise Unmeasured(f"{shown(path)}: slew of {row['pin']} is '{row['slew_ps']}', not a number")
        if row["kind"] not in KINDS:
            raise Unmeasured(f"{shown(path)}: pin {row['pin']} of unknown kind '{row['kind']}'")
        pins.append(dict(row, slew=slew))
    for kind in ["register", "buffer"]:
        if not any(pin["kind"] == kind for pin in pins):
            raise Unmeasured(f"session {mode} {corner} lists no {kind} pin on a clock path")
    return dict(info=info, limits=clocks, design=design, pins=pins)


def pin_limit(pin, session):
    """The tightest limit that applies to a pin, or None."""
    limits = session["limits"]
    names = pin["clocks"].split("+")
    if pin["clocks"] == "none":
        found = list(limits.values())
    else:
        found = [limits[name] for name in names if name in limits]
    if session["design"] is not None:
        found.append(session["design"])
    return min(found) if found else None


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        if not args.no_run:
            run_sessions(args, out)
        sessions = {(mode, corner): load_session(out, mode, corner) for mode, corner in SESSIONS}
    except Unmeasured as error:
        print(f"CLOCK SLEW FAIL: could not measure: {error}")
        return 1

    lines = []
    misses = []

    def say(text=""):
        print(text)
        lines.append(text)

    info = sessions[SESSIONS[0]]["info"]
    say(f"Layout {shown(args.layout or info['layout'])}, parasitics {shown(args.spef or info['spef'])}")
    for mode in MODES:
        say(f"  {mode:5} constraints {shown(sessions[(mode, 'slow')]['info']['sdc'])}")

    say()
    say("Clock path slew, ps: every pin from the clock ports to the register and macro clock pins")
    say(f"  {'mode':5} {'corner':7} {'pins':>6} {'limit':>6} {'over':>5} {'worst':>7}  kinds over the limit")
    worst_lists = []
    for (mode, corner), session in sessions.items():
        if not session["limits"]:
            misses.append(f"{mode} {corner}: the SDC sets no clock path slew limit (set_max_transition -clock_path)")
        judged = []
        unlimited = 0
        for pin in session["pins"]:
            limit = pin_limit(pin, session)
            if limit is None:
                unlimited += 1
                continue
            judged.append((pin["slew"] - limit, pin, limit))
        judged.sort(key=lambda item: -item[0])
        over = [item for item in judged if item[0] > 0]
        limits = sorted({limit for _, _, limit in judged})
        limit_text = "/".join(f"{limit:g}" for limit in limits) or "none"
        worst = max((pin["slew"] for pin in session["pins"]), default=float("nan"))
        kinds = {}
        for _, pin, _ in over:
            kinds[pin["kind"]] = kinds.get(pin["kind"], 0) + 1
        kind_text = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "-"
        if unlimited:
            kind_text += f"; {unlimited} pins on clocks without a limit"
        say(f"  {mode:5} {corner:7} {len(session['pins']):6d} {limit_text:>6} {len(over):5d} {worst:7.1f}  {kind_text}")
        if over:
            misses.append(f"{mode} {corner}: {len(over)} clock network pins over the limit, worst "
                          f"{over[0][1]['slew']:.1f} ps at {over[0][1]['pin']} ({over[0][1]['kind']})")
        worst_lists.append((mode, corner, judged[:args.worst]))

    say()
    say(f"Worst {args.worst} pins of each mode and corner, ps")
    for mode, corner, judged in worst_lists:
        say(f"  {mode} {corner}")
        for margin, pin, limit in judged:
            say(f"    {pin['slew']:7.1f} {'over' if margin > 0 else 'ok':4} {limit:g}  {pin['kind']:8} "
                f"{pin['clocks']:10} {pin['pin']} ({pin['cell']})")

    say()
    for miss in misses:
        say(f"  {miss}")
    verdict = "CLOCK SLEW FAIL" if misses else "CLOCK SLEW PASS"
    say(f"{verdict}: {len(misses)} misses")
    (out / "clock_slew.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
