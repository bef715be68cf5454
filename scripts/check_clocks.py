#!/usr/bin/env python3
"""Clock tree limits and crossing report of a layout."""

import argparse
import csv
import math
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
FAMILY = ["core", "half", "quarter"]
MEASURED = FAMILY + ["hclk"]


class Unmeasured(Exception):
    """A figure that could not be read, which fails the check."""


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="layout to time (DEF with a built clock tree)")
    parser.add_argument("--out", default="build/clockrep/report", help="folder for the sessions and the reports")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="the flow's platform folder (default: PLATFORM_DIR of the environment)")
    parser.add_argument("--router", default="openroad -no_init -threads 2 -exit",
                        help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions run at once")
    parser.add_argument("--no-run", action="store_true", help="judge the sessions already in --out")
    parser.add_argument("--sdc-func", default=str(ROOT / "constraints/bpp_func.sdc"))
    parser.add_argument("--sdc-shift", default=str(ROOT / "constraints/bpp_shift.sdc"))
    parser.add_argument("--core-latency", type=float, default=380.0, help="core insertion delay limit, ps")
    parser.add_argument("--divided-latency", type=float, default=450.0,
                        help="half and quarter insertion delay limit, ps")
    parser.add_argument("--skew", type=float, default=60.0, help="skew limit within a clock, ps")
    parser.add_argument("--pair-skew", type=float, default=60.0, help="skew limit at crossing pairs, ps")
    parser.add_argument("--skew-clocks", default="core,half,quarter,hclk",
                        help="clocks whose own skew is judged")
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
    """Run the functional sessions first, so that the shift sessions can
    reuse the parasitics that they extract."""
    if not args.def_file or not Path(args.def_file).is_file():
        raise Unmeasured(f"layout {args.def_file} not found")
    if not args.platform or not Path(args.platform).is_dir():
        raise Unmeasured(f"the platform folder '{args.platform or ''}' is not found: set PLATFORM_DIR as the "
                         f"flow does, or give --platform")
    for mode, corner in SESSIONS:
        folder = out / f"{mode}_{corner}"
        for old in folder.glob("*"):
            old.unlink()

    def run(session, spef):
        mode, corner = session
        folder = out / f"{mode}_{corner}"
        env = dict(os.environ)
        env.update(DEF_FILE=str(Path(args.def_file).absolute()), MODE=mode, CORNER=corner, OUT_DIR=str(folder),
                   SDC_FILE=str(Path(args.sdc_func if mode == "func" else args.sdc_shift).absolute()),
                   PLATFORM_DIR=str(Path(args.platform).absolute()))
        if spef:
            env["SPEF_FILE"] = str(spef)
        command = shlex.split(args.router) + [str(ROOT / "scripts/clock_report.tcl")]
        print(f"running {mode} at {corner}, log {folder}.log", flush=True)
        started = time.time()
        with open(f"{folder}.log", "w") as log:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
        print(f"finished {mode} at {corner}: exit {result.returncode} after {time.time() - started:.0f} s",
              flush=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda session: run(session, None), SESSIONS[:2]))
        spef = out / "func_slow" / "bpp.spef"
        list(pool.map(lambda session: run(session, spef if spef.is_file() else None), SESSIONS[2:]))


def read_table(path, columns):
    """Rows of a tab-separated file whose header is exactly `columns`."""
    if not path.is_file():
        raise Unmeasured(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise Unmeasured(f"{path} has no header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unmeasured(f"{path}:{number}: unparsed line '{line[:80]}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise Unmeasured(f"{path}: {key} of {next(iter(row.values()))} is '{row[key]}', not a number")


def load_session(out, mode, corner):
    folder = out / f"{mode}_{corner}"
    info = {row["key"]: row["value"] for row in read_table(folder / "session.tsv", ["key", "value"])}
    if info.get("complete") != "1":
        raise Unmeasured(f"session {mode} {corner} did not finish, see {folder}.log")
    expected = 740.7 if mode == "func" else 10000.0
    if "period_core" not in info or abs(number(info, "period_core", folder / "session.tsv") - expected) > 0.05:
        raise Unmeasured(f"session {mode} {corner}: core period {info.get('period_core')} is not "
                         f"{expected} ps, so the time unit is not ps")

    path = folder / "sinks.tsv"
    sinks = {}
    for row in read_table(path, ["pin", "kind", "clock", "depth", "early_ps", "late_ps", "slew_ps"]):
        early, late = number(row, "early_ps", path), number(row, "late_ps", path)
        sinks[row["pin"]] = dict(kind=row["kind"], clock=row["clock"], depth=number(row, "depth", path), early=early,
                                 late=late, nominal=(early + late) / 2, slew=number(row, "slew_ps", path))
    if not sinks:
        raise Unmeasured(f"{path} lists no clock pin")

    path = folder / "endpoints.tsv"
    endpoints = {}
    for row in read_table(path, ["check", "endpoint", "clock", "slack_ps"]):
        key = (row["endpoint"], row["clock"], row["check"])
        slack = number(row, "slack_ps", path)
        endpoints[key] = min(slack, endpoints.get(key, slack))
    if not endpoints:
        raise Unmeasured(f"{path} lists no endpoint")

    path = folder / "pairs.tsv"
    pairs = read_table(path, ["launch_pin", "launch_clock", "capture_pin", "capture_clock"])
    return dict(info=info, sinks=sinks, endpoints=endpoints, pairs=pairs)


def tree_faults(session, mode, corner):
    """Clock pins with no buffer above them, or reached by no single clock."""
    faults = []
    sinks = session["sinks"]
    for label, test in [("have no buffer between them and the clock source", lambda sink: sink["depth"] == 0),
                        ("are not reached from a clock port", lambda sink: sink["depth"] < 0),
                        ("are reached by no clock", lambda sink: sink["clock"] == "none"),
                        ("have no rising clock arrival", lambda sink: not math.isfinite(sink["nominal"])),
                        ("are reached by more than one clock", lambda sink: "+" in sink["clock"])]:
        pins = sorted(pin for pin, sink in sinks.items() if test(sink))
        if pins:
            faults.append(f"{mode} {corner}: {len(pins)} clock pins {label} (first {pins[0]})")
    return faults


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    misses = []

    try:
        if not args.no_run:
            run_sessions(args, out)
        sessions = {(mode, corner): load_session(out, mode, corner) for mode, corner in SESSIONS}
    except Unmeasured as error:
        print(f"CLOCK CHECK FAIL: could not measure: {error}")
        return 1

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    say(f"Layout {shown(sessions[('func', 'slow')]['info']['def'])}")
    for (mode, corner), session in sessions.items():
        info = session["info"]
        parasitics = info["parasitics"]
        if parasitics.startswith("spef "):
            parasitics = f"spef {shown(parasitics[5:])}"
        roots = ", ".join(f"{key[13:]} {float(value):.1f} ps" for key, value in info.items()
                          if key.startswith("root_arrival_"))
        say(f"  {mode:5} {corner:4}  parasitics {parasitics}, {info['total_s']} s, {info['peak_mb']} MB, "
            f"root net arrival {roots or 'not read'}")

    # refuse a layout without a built tree
    for (mode, corner), session in sessions.items():
        misses += tree_faults(session, mode, corner)

    # insertion delay and skew of each clock in functional mode
    latency_limits = {"core": args.core_latency, "half": args.divided_latency, "quarter": args.divided_latency}
    skew_clocks = [clock for clock in args.skew_clocks.split(",") if clock]
    say()
    say("Insertion delay and skew in func, ps (nominal: midway between early and late arrival)")
    say(f"  {'clock':8} {'corner':6} {'sinks':>6} {'macros':>6} {'depth':>5} {'min':>7} {'mean':>7} {'max':>7} "
        f"{'late':>7} {'skew':>6}  limits")
    for clock in MEASURED:
        for corner in ["slow", "fast"]:
            sinks = [sink for sink in sessions[("func", corner)]["sinks"].values()
                     if sink["clock"] == clock and math.isfinite(sink["nominal"])]
            if not sinks:
                misses.append(f"func {corner}: clock {clock} reaches no register, so it cannot be measured")
                continue
            nominal = [sink["nominal"] for sink in sinks]
            low, high = min(nominal), max(nominal)
            skew = high - low
            macros = sum(sink["kind"] == "macro" for sink in sinks)
            depths = sorted({sink["depth"] for sink in sinks})
            depth = f"{depths[0]:.0f}-{depths[-1]:.0f}" if len(depths) > 1 else f"{depths[0]:.0f}"
            verdicts = []
            if clock in latency_limits:
                limit = latency_limits[clock]
                verdicts.append(f"latency {'ok' if high <= limit else 'MISS'} <= {limit:g}")
                if high > limit:
                    misses.append(f"func {corner}: {clock} insertion delay {high:.1f} ps over {limit:g} ps")
            if clock in skew_clocks:
                verdicts.append(f"skew {'ok' if skew <= args.skew else 'MISS'} <= {args.skew:g}")
                if skew > args.skew:
                    misses.append(f"func {corner}: {clock} skew {skew:.1f} ps over {args.skew:g} ps")
            say(f"  {clock:8} {corner:6} {len(sinks):6d} {macros:6d} {depth:>5} {low:7.1f} "
                f"{sum(nominal) / len(nominal):7.1f} {high:7.1f} {max(sink['late'] for sink in sinks):7.1f} "
                f"{skew:6.1f}  {', '.join(verdicts) or 'reported only'}")

    say()
    say("Earliest and latest clock pins in func, ps")
    for clock in MEASURED:
        for corner in ["slow", "fast"]:
            sinks = [(sink["nominal"], pin) for pin, sink in sessions[("func", corner)]["sinks"].items()
                     if sink["clock"] == clock and math.isfinite(sink["nominal"])]
            if sinks:
                say(f"  {clock:8} {corner:6} {min(sinks)[0]:7.1f} {min(sinks)[1]}")
                say(f"  {'':8} {'':6} {max(sinks)[0]:7.1f} {max(sinks)[1]}")

    # skew at every crossing register pair, at both corners
    pairs = {}
    for corner in ["slow", "fast"]:
        for row in sessions[("func", corner)]["pairs"]:
            pairs.setdefault((row["launch_pin"], row["capture_pin"]), (row["launch_clock"], row["capture_clock"]))
    if not pairs:
        misses.append("func: no crossing register pair was found among core, half and quarter")

    # A two-port macro that is written on one clock and read on another is
    # a crossing with no timing path, so its write and read pins are paired.
    macro_pins = {}
    for pin, sink in sessions[("func", "slow")]["sinks"].items():
        if sink["kind"] == "macro" and sink["clock"] in FAMILY:
            macro_pins.setdefault(pin.rsplit("/", 1)[0], {})[pin.rsplit("/", 1)[1]] = (pin, sink["clock"])
    for clocks in macro_pins.values():
        if "wclk" in clocks and "rclk" in clocks and clocks["wclk"][1] != clocks["rclk"][1]:
            pairs[(clocks["wclk"][0], clocks["rclk"][0])] = (clocks["wclk"][1], clocks["rclk"][1])
    skews = {}
    for corner in ["slow", "fast"]:
        sinks = sessions[("func", corner)]["sinks"]
        for (launch, capture) in pairs:
            if launch not in sinks or capture not in sinks:
                misses.append(f"func {corner}: pair {launch} to {capture} has a pin without a clock arrival")
                continue
            skews[(launch, capture, corner)] = sinks[capture]["nominal"] - sinks[launch]["nominal"]
    say()
    say("Crossing register pairs, skew = capture minus launch arrival, ps")
    say(f"  {'clocks':16} {'pairs':>6} {'slow min':>9} {'slow max':>9} {'fast min':>9} {'fast max':>9}")
    kinds = sorted(set(pairs.values()), key=lambda kind: (FAMILY.index(kind[0]), FAMILY.index(kind[1])))
    for kind in kinds:
        members = [pair for pair, clocks in pairs.items() if clocks == kind]
        figures = []
        for corner in ["slow", "fast"]:
            values = [skews[(*pair, corner)] for pair in members if (*pair, corner) in skews]
            figures += [min(values), max(values)] if values else [float("nan")] * 2
        say(f"  {kind[0] + ' to ' + kind[1]:16} {len(members):6d} " + " ".join(f"{value:9.1f}" for value in figures))
    for corner in ["slow", "fast"]:
        measured = [(abs(value), pair) for (*pair, pair_corner), value in skews.items() if pair_corner == corner]
        if not measured:
            continue
        worst, (launch, capture) = max(measured)
        over = sum(value > args.pair_skew for value, _ in measured)
        say(f"  worst at {corner}: {worst:.1f} ps, {launch} to {capture}; "
            f"{over} of {len(measured)} over {args.pair_skew:g} ps")
        if over:
            misses.append(f"func {corner}: {over} crossing pairs over {args.pair_skew:g} ps of skew, "
                          f"worst {worst:.1f} ps ({launch} to {capture})")
    for corner in ["slow", "fast"]:
        gate_ends = sessions[("func", corner)]["info"].get("gate_ends")
        if gate_ends is None:
            misses.append(f"func {corner}: the session does not count the crossings into clock gates")
        else:
            say(f"  {corner}: {gate_ends} crossing paths end on a clock gate's enable, timed by its gating "
                "check and not paired")

    # slack of every endpoint by mode and corner
    table = {}
    for (mode, corner), session in sessions.items():
        for (endpoint, clock, check), slack in session["endpoints"].items():
            row = table.setdefault(endpoint, {})
            if mode == "func":
                row.setdefault("clocks", set()).add(clock)
            row[(mode, corner, check)] = min(slack, row.get((mode, corner, check), slack))
    columns = [(mode, corner, check) for mode, corner in SESSIONS for check in ["setup", "hold"]]
    report = out / "crossing_report.csv"
    with open(report, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "clock"] + [f"{mode}_{corner}_{check}_ps" for mode, corner, check in columns])
        for endpoint in sorted(table):
            row = table[endpoint]
            clock = "+".join(sorted(row.get("clocks", {"shift only"})))
            writer.writerow([endpoint, clock] + [f"{row[key]:.1f}" if key in row else "" for key in columns])
    with open(out / "crossing_pairs.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["launch_pin", "launch_clock", "capture_pin", "capture_clock", "skew_slow_ps", "skew_fast_ps"])
        for (launch, capture), (launch_clock, capture_clock) in sorted(pairs.items()):
            writer.writerow([launch, launch_clock, capture, capture_clock] +
                            [f"{skews[(launch, capture, corner)]:.1f}" if (launch, capture, corner) in skews else ""
                             for corner in ["slow", "fast"]])

    say()
    say("Endpoints and worst slack, ps (clock as in func; shift times every register on core)")
    say(f"  {'clock':10} {'mode':5} {'corner':6} {'endpoints':>9} {'setup':>8} {'hold':>8}")
    for clock in MEASURED + ["tap_clk", "none", "shift only"]:
        rows = [row for row in table.values() if "+".join(sorted(row.get("clocks", {"shift only"}))) == clock]
        for mode, corner in SESSIONS:
            timed = [row for row in rows if (mode, corner, "setup") in row or (mode, corner, "hold") in row]
            if not timed:
                continue
            worst = []
            for check in ["setup", "hold"]:
                values = [row[(mode, corner, check)] for row in timed if (mode, corner, check) in row]
                worst.append(f"{min(values):8.1f}" if values else f"{'-':>8}")
            say(f"  {clock:10} {mode:5} {corner:6} {len(timed):9d} " + " ".join(worst))
    say(f"  full lists: {shown(report)} and {shown(out / 'crossing_pairs.csv')}")

    say()
    for miss in misses:
        say(f"  {miss}")
    verdict = "CLOCK CHECK FAIL" if misses else "CLOCK CHECK PASS"
    say(f"{verdict}: {len(misses)} misses")
    (out / "clock_report.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
