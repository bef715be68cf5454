#!/usr/bin/env python3
"""Run the hand-off checks on bad views, each of which must fail."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent


def run(command, label, log):
    """True when the check failed on a difference that it judged, as it
    should. A check that could not run proves nothing here."""
    print(f"case {label}: {' '.join(command[:3])} ...", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    verdict = [line for line in Path(log).read_text().splitlines() if " FAIL" in line or " PASS" in line]
    last = verdict[-1] if verdict else "no verdict"
    judged = any("MISS" in line for line in Path(log).read_text().splitlines())
    if status != 0 and "FAIL" in last and judged:
        print(f"case {label} fails as it should: {last}", flush=True)
        return True
    print(f"case {label}: NOT CAUGHT (exit {status}, {last}), log {log}", flush=True)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--jobs", default="3")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", choices=["lef", "model", "netlist"], help="run the cases of one check")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    make = [sys.executable, str(HERE / "make_bad_views.py"), "--handoff", args.handoff, "--out", str(work)]
    if args.only and args.only != "netlist":
        make.append("--skip-spef")
    if subprocess.run(make, cwd=ROOT).returncode != 0:
        print("HANDOFF CASES FAIL: the bad views could not be made")
        return 1
    caught = []

    # LEF against the routed DEF
    if args.only in (None, "lef"):
        for case in ("moved_pin", "pin_layer", "missing_pin", "outline", "supply", "obstruction"):
            caught.append(run([sys.executable, "scripts/check_handoff_lef.py", "--lef", str(work / f"{case}.lef"),
                               "--def", args.def_file], f"lef {case}", work / f"lef_{case}.log"))

    # a model 25 ps slow on one output
    if args.only in (None, "model"):
        caught.append(run([sys.executable, "scripts/check_handoff_model.py", "--handoff", args.handoff,
                           "--liberty-dir", str(work / "slow_output"), "--router", args.router, "--sta", args.sta,
                           "--jobs", args.jobs, "--work", str(work / "model")], "model slow_output", work / "model.log"))

    # the netlist with heavier parasitics
    if args.only in (None, "netlist"):
        caught.append(run([sys.executable, "scripts/check_handoff_netlist.py", "--handoff", args.handoff,
                           "--reference", args.reference, "--spef", str(work / "heavy.spef"), "--router", args.router, "--sta", args.openroad,
                           "--jobs", args.jobs, "--work", str(work / "netlist")], "netlist heavy_spef",
                          work / "netlist.log"))

    if not all(caught):
        print(f"HANDOFF CASES FAIL: {caught.count(False)} of {len(caught)} bad views passed a check")
        return 1
    print(f"HANDOFF CASES PASS: {len(caught)} of {len(caught)} bad views failed their check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
