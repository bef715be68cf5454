#!/usr/bin/env python3
"""Bad inputs that the clock slew check must fail on."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ["python3", str(ROOT / "scripts/check_clock_slew.py")]
SESSIONS = [f"{mode}_{corner}" for mode in ["func", "shift"] for corner in ["slow", "typical", "fast"]]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", help="routed layout (.odb or DEF)")
    parser.add_argument("--spef", help="its extracted parasitics")
    parser.add_argument("--good", help="sessions of a run already made on a routed layout; "
                        "without it the sessions are run on --layout first")
    parser.add_argument("--router", default="openroad -no_init -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", default="build/clockslew_cases")
    return parser.parse_args()


def check(arguments, env=None):
    result = subprocess.run(CHECK + arguments, cwd=ROOT, capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def copy_sessions(good, target):
    for session in SESSIONS:
        (target / session).mkdir(parents=True, exist_ok=True)
        for name in ["session.tsv", "pins.tsv", "constraints.sdc"]:
            if (good / session / name).is_file():
                shutil.copy(good / session / name, target / session / name)


def set_limits(folder, value):
    """Rewrite every clock path limit of the sessions' constraints."""
    for session in SESSIONS:
        path = folder / session / "constraints.sdc"
        text = path.read_text()
        text, count = re.subn(r"(set_max_transition -clock_path )[0-9.]+", rf"\g<1>{value}", text)
        if not count:
            raise SystemExit(f"{path} holds no clock path limit to change")
        path.write_text(text)


def main():
    args = parse_args()
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    run = ["--router", args.router, "--jobs", str(args.jobs)]
    passed = failed = 0

    def expect(name, arguments, message, code=1, env=None):
        nonlocal passed, failed
        print(f"case {name}: running", flush=True)
        exit_code, output = check(arguments, env)
        lines = [line.strip() for line in output.splitlines() if re.search(message, line)]
        if exit_code == code and lines:
            passed += 1
            print(f"case {name}: exit {exit_code} as expected, {lines[0]}")
        else:
            failed += 1
            print(f"case {name}: exit {exit_code}, expected {code} with '{message}'")
            print("\n".join(output.splitlines()[-12:]))

    # sessions on the layout as it is, whatever their verdict
    if args.good:
        good = Path(args.good)
    elif args.layout and args.spef:
        good = work / "as_is"
        print("sessions on the layout as it is: running", flush=True)
        exit_code, output = check(["--layout", args.layout, "--spef", args.spef, "--out", str(good)] + run)
        print(f"sessions on the layout as it is: exit {exit_code}, "
              f"{output.strip().splitlines()[-1] if output.strip() else 'no output'}")
    else:
        print("give --good, or --layout and --spef")
        return 1

    # The good sessions pass once every limit is loose, so that each case
    # below fails on its own fault alone.
    folder = work / "loose"
    copy_sessions(good, folder)
    set_limits(folder, 100000)
    expect("loose limits", ["--no-run", "--out", str(folder)], "CLOCK SLEW PASS", code=0)

    folder = work / "tight"
    copy_sessions(good, folder)
    set_limits(folder, 1)
    expect("limit lowered", ["--no-run", "--out", str(folder)], "clock network pins over the limit")

    folder = work / "no_limit"
    copy_sessions(good, folder)
    set_limits(folder, 100000)
    path = folder / "func_typical/constraints.sdc"
    path.write_text("".join(line for line in path.read_text().splitlines(True)
                            if not line.startswith("set_max_transition")))
    expect("no limit", ["--no-run", "--out", str(folder)], "sets no clock path slew limit")

    folder = work / "unreadable_limit"
    copy_sessions(good, folder)
    set_limits(folder, 100000)
    path = folder / "shift_fast/constraints.sdc"
    path.write_text(path.read_text() + "set_max_transition -clock_path sixty [get_clocks {core}]\n")
    expect("unreadable limit", ["--no-run", "--out", str(folder)], "cannot read the limit")

    folder = work / "garbled"
    copy_sessions(good, folder)
    set_limits(folder, 100000)
    path = folder / "func_fast/pins.tsv"
    lines = path.read_text().splitlines()
    lines[10] = lines[10].replace("\t", " ", 1)
    path.write_text("\n".join(lines) + "\n")
    expect("garbled line", ["--no-run", "--out", str(folder)], "unparsed line")

    folder = work / "missing"
    copy_sessions(good, folder)
    set_limits(folder, 100000)
    (folder / "shift_typical/pins.tsv").unlink()
    expect("missing file", ["--no-run", "--out", str(folder)], "is missing")

    folder = work / "unfinished"
    copy_sessions(good, folder)
    set_limits(folder, 100000)
    path = folder / "func_slow/session.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("complete")))
    expect("unfinished session", ["--no-run", "--out", str(folder)], "did not finish")

    folder = work / "no_registers"
    copy_sessions(good, folder)
    set_limits(folder, 100000)
    path = folder / "shift_slow/pins.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "\tregister\t" not in line))
    expect("no registers", ["--no-run", "--out", str(folder)], "lists no register pin")

    # The layout's own sessions with the limit lowered in the SDC, which
    # shows that the limit is read from the constraints.
    if args.layout and args.spef:
        env = {key: value for key, value in os.environ.items() if key != "PLATFORM_DIR"}
        expect("no platform", ["--layout", args.layout, "--spef", args.spef, "--out", str(work / "no_platform")],
               "platform folder", env=env)

        arguments = []
        for mode in ["func", "shift"]:
            sdc = work / f"bpp_{mode}_lowered.sdc"
            sdc.write_text(f"source {ROOT / 'constraints' / f'bpp_{mode}.sdc'}\n\n"
                           "# clock path slew limit below any built tree\n"
                           "set_max_transition -clock_path 15 [all_clocks]\n")
            arguments += [f"--sdc-{mode}", str(sdc)]
        expect("limit lowered in the SDC", ["--layout", args.layout, "--spef", args.spef,
                                            "--out", str(work / "lowered")] + run + arguments,
               r"func\s+slow\s+\d+\s+15\s+[1-9]")
    else:
        print("cases no platform, limit lowered in the SDC: skipped, no layout given")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
