#!/usr/bin/env python3
"""Time the hand-off netlist with its SPEF under the mode constraints that
sign-off read, and again under the stand-alone constraints.

Tolerances:

* Worst setup and hold of each mode and corner under the mode constraints,
  in OpenROAD as sign-off runs it: within 0.5 ps of sign-off's. The
  session reads the same netlist, extraction, constraints and physical
  views, and matched all twelve figures of route-7 to 0.01 ps. More means
  that the netlist or the parasitics are not the ones that were signed off.
  The open timer passes no clock edge through an ASAP7 clock gate whose
  enable is held at 1, as every gate is in shift, so its sessions read a
  run-time copy of the kit's sequential libraries in which the gates' output
  arcs have no condition.
* Each input port under the stand-alone constraints, against the mode
  constraints in the router's timer: within 0.1 ps, since only the rounding
  of the evaluated budgets differs.
* Each output port likewise: never over 0.1 ps better, and at most 40 ps
  worse. A reference pin lets the timer give back the pessimism of the
  clock path that the launching register shares with the pin, 10 to 18 ps
  on route-7, and a plain number cannot.
"""

import argparse
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_sessions import CORNERS, MODES, Unmeasured, read_result, run_sessions  # noqa: E402


def read_reference(path):
    """{(mode, corner, check): ps} from a sign-off report.json, or
    {(None, None, check): ps} from the runs table of sign-off figures."""
    path = Path(path)
    if not path.is_file():
        raise Unmeasured(f"reference {path} not found")
    found = {}
    if path.suffix == ".json":
        figures = json.loads(path.read_text()).get("figures", {})
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key in figures:
                        found[(mode, corner, check)] = figures[key] * 1000
    else:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row.get("name") == "bpp" and row.get("figure") in ("setup_slack_ns", "hold_slack_ns"):
                    found[(None, None, row["figure"].split("_")[0])] = float(row["value"]) * 1000
    if not found:
        raise Unmeasured(f"reference {path} holds no setup or hold slack")
    return found


def write_gate_libraries(platform, out):
    """Copies of the sequential libraries of every corner whose clock gates
    pass the clock whatever their enables."""
    out.mkdir(parents=True, exist_ok=True)
    written = 0
    for source in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib")):
        cell = pin = None
        timing_depth = None
        depth = 0
        lines = []
        dropped = 0
        for line in source.read_text().splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
            if found:
                cell, pin = found.group(1), None
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
            if found:
                pin = found.group(1)
            if re.match(r"\s*timing\s*\(\s*\)", line):
                timing_depth = depth
            depth += line.count("{") - line.count("}")
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None

            # Drop the condition of the gate's passing arcs, those that hold
            # while an enable is 1, and keep that of the closed gate.
            if cell and cell.startswith("ICG") and pin == "GCLK" and timing_depth is not None \
                    and re.match(r"\s*when\s*:", line) and re.search(r"(?<!!)\b(ENA|SE)\b", line):
                dropped += 1
                continue
            lines.append(line)
        if not dropped:
            raise Unmeasured(f"{source} has no clock gate arc with a condition")
        (out / source.name).write_text("\n".join(lines) + "\n")
        written += 1
    if not written:
        raise Unmeasured(f"no sequential libraries in {platform}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--reference", required=True,
                        help="sign-off figures: a report.json, or runs/signoff.csv for the worst of all modes")
    parser.add_argument("--router", required=True, help="command that runs a timing script")
    parser.add_argument("--sta", required=True,
                        help="command that runs a timing script in the open timer with physical views, as sign-off does")
    parser.add_argument("--work", required=True, help="folder for the sessions")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--constraints", default=str(Path(__file__).resolve().parent.parent / "constraints"),
                        help="folder of the mode constraints")
    parser.add_argument("--port-tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--output-credit", type=float, default=40.0,
                        help="ps that an output may lose under the stand-alone constraints")
    parser.add_argument("--spef", help="parasitics to read at every corner, the hand-off's own by default")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    constraints = Path(args.constraints).resolve()
    try:
        reference = read_reference(args.reference)
        gate_libraries = write_gate_libraries(Path(os.environ["PLATFORM_DIR"]), work / "liberty")
        sessions = []
        for mode in MODES:
            for corner in CORNERS:
                spef = Path(args.spef).resolve() if args.spef else handoff / "spef" / f"bpp_{corner}.spef"
                for kind, timer, sdc in (("signoff", args.sta, constraints / f"bpp_{mode}.sdc"),
                                         ("mode", args.router, constraints / f"bpp_{mode}.sdc"),
                                         ("alone", args.router, handoff / "sdc" / f"bpp_{mode}_{corner}.sdc")):
                    name = f"{kind}_{mode}_{corner}"
                    environment = {"CORNER": corner, "NETLIST": str(handoff / "netlist" / "bpp.v"),
                                   "SPEF_FILE": str(spef), "SDC_FILE": str(sdc)}
                    for key in ("NETLIST", "SPEF_FILE", "SDC_FILE"):
                        if not Path(environment[key]).is_file():
                            raise Unmeasured(f"{environment[key]} not found")
                    if kind == "signoff":
                        environment["SEQ_LIBRARY_DIR"] = str(gate_libraries)
                        environment["READ_LEF"] = "1"
                    sessions.append((name, timer, environment, work / f"{name}.log", work / f"{name}.tsv"))
        sessions.sort(key=lambda session: not session[0].startswith("signoff"))
        failed = run_sessions(sessions, args.jobs)
        if failed:
            raise Unmeasured(f"sessions failed: {', '.join(failed)}")
        measured = {}
        ports = {}
        for mode in MODES:
            for corner in CORNERS:
                worst, _ = read_result(work / f"signoff_{mode}_{corner}.tsv")
                _, ports[(mode, corner, "mode")] = read_result(work / f"mode_{mode}_{corner}.tsv")
                _, ports[(mode, corner, "alone")] = read_result(work / f"alone_{mode}_{corner}.tsv")
                for check in ("setup", "hold"):
                    measured[(mode, corner, check)] = worst[check]
    except (Unmeasured, OSError, ValueError, KeyError) as error:
        print(f"HANDOFF NETLIST FAIL: {error}")
        return 1

    # Compare each figure that the reference holds. The runs table holds only
    # the worst of all modes and corners.
    misses = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'hand-off':>9} {'sign-off':>9} {'diff':>7}  (ps, at most {args.tolerance})")
    for (mode, corner, check), expected in sorted(reference.items(), key=lambda item: str(item[0])):
        if mode is None:
            value = min(measured[(m, c, check)] for m in MODES for c in CORNERS)
        else:
            value = measured[(mode, corner, check)]
        difference = value - expected
        bad = not math.isfinite(value) or abs(difference) > args.tolerance
        misses += bad
        print(f"{mode or 'all':6} {corner or 'all':6} {check:6} {value:9.2f} {expected:9.2f} {difference:+7.2f}"
              f"  {'MISS' if bad else 'ok'}")

    # Hold the stand-alone constraints to the mode's at every port.
    print(f"stand-alone constraints against the mode's in the router's timer, clock ports left out, ps (inputs within {args.port_tolerance}, "
          f"outputs {args.port_tolerance} better to {args.output_credit} worse)")
    port_misses = 0
    for mode in MODES:
        for corner in CORNERS:
            clock_ports = set(re.findall(r"^create_(?:generated_)?clock .*\[get_ports \{(\S+)\}\]",
                                         (handoff / "sdc" / f"bpp_{mode}_{corner}.sdc").read_text(), re.M))
            mode_ports = ports[(mode, corner, "mode")]
            alone_ports = ports[(mode, corner, "alone")]
            if set(mode_ports) != set(alone_ports):
                print(f"{mode} {corner}: the sessions list different ports")
                port_misses += 1
                continue
            spread = {"input": [0.0, 0.0], "output": [0.0, 0.0]}
            for port, (direction, *mode_slacks) in sorted(mode_ports.items()):
                if port in clock_ports:
                    continue
                for mode_slack, alone_slack in zip(mode_slacks, alone_ports[port][1:]):
                    if math.isinf(mode_slack) and math.isinf(alone_slack):
                        continue
                    difference = alone_slack - mode_slack
                    low = -args.output_credit if direction == "output" else -args.port_tolerance
                    if not math.isfinite(difference) or difference < low or difference > args.port_tolerance:
                        port_misses += 1
                        print(f"  MISS {mode} {corner} {port}: {alone_slack:.2f} against {mode_slack:.2f}")
                        continue
                    bounds = spread[direction]
                    bounds[0] = min(bounds[0], difference)
                    bounds[1] = max(bounds[1], difference)
            print(f"{mode:6} {corner:6} inputs {spread['input'][0]:+.3f} to {spread['input'][1]:+.3f}, "
                  f"outputs {spread['output'][0]:+.2f} to {spread['output'][1]:+.2f}")

    if misses or port_misses:
        print(f"HANDOFF NETLIST FAIL: {misses} of {len(reference)} figures differ from sign-off by over "
              f"{args.tolerance} ps, {port_misses} port slacks out of bounds")
        return 1
    print(f"HANDOFF NETLIST PASS: {len(reference)} figures within {args.tolerance} ps of sign-off, "
          f"stand-alone constraints within bounds at every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
