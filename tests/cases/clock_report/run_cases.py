#!/usr/bin/env python3
"""Bad inputs that the clock check must fail on."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ["python3", str(ROOT / "scripts/check_clocks.py")]
LOOSE = ["--core-latency", "1e5", "--divided-latency", "1e5", "--skew", "1e5", "--pair-skew", "1e5"]
SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", default="build/clockrep/report", help="sessions of a layout with a tree")
    parser.add_argument("--layout", help="unrouted DEF with a built tree, for the moved clock pin")
    parser.add_argument("--placed", help="DEF of a placed layout without a tree")
    parser.add_argument("--router", default="openroad -no_init -threads 2 -exit")
    parser.add_argument("--work", default="build/clockrep/cases")
    return parser.parse_args()


def check(arguments):
    result = subprocess.run(CHECK + arguments, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy_sessions(good, target):
    for session in SESSIONS:
        (target / session).mkdir(parents=True, exist_ok=True)
        for table in (good / session).glob("*.tsv"):
            shutil.copy(table, target / session / table.name)


def main():
    args = parse_args()
    good = Path(args.good)
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    passed = failed = 0

    def expect(name, arguments, message, code=1):
        nonlocal passed, failed
        print(f"case {name}: running", flush=True)
        exit_code, output = check(arguments)
        lines = [line.strip() for line in output.splitlines() if re.search(message, line)]
        if exit_code == code and (lines or code == 0):
            passed += 1
            print(f"case {name}: exit {exit_code} as expected{', ' + lines[0] if lines else ''}")
        else:
            failed += 1
            print(f"case {name}: exit {exit_code}, expected {code} with '{message}'")
            print("\n".join(output.splitlines()[-12:]))

    # Judge a copy of the good sessions, so that their own reports stay.
    copy_sessions(good, work / "limits")
    good = work / "limits"

    # the good layout passes once every limit is loose
    expect("loose limits", ["--no-run", "--out", str(good)] + LOOSE, "CLOCK CHECK PASS", code=0)

    # each limit tightened alone
    expect("core latency", ["--no-run", "--out", str(good)] + LOOSE + ["--core-latency", "1"],
           "core insertion delay")
    expect("divided latency", ["--no-run", "--out", str(good)] + LOOSE + ["--divided-latency", "1"],
           "half insertion delay")
    expect("clock skew", ["--no-run", "--out", str(good)] + LOOSE + ["--skew", "1"], r"\w+ skew [0-9.]+ ps over 1 ps")
    expect("pair skew", ["--no-run", "--out", str(good)] + LOOSE + ["--pair-skew", "1"], "crossing pairs over")

    # damaged session files
    folder = work / "garbled"
    copy_sessions(good, folder)
    table = folder / "func_fast/sinks.tsv"
    lines = table.read_text().splitlines()
    lines[10] = lines[10].replace("\t", " ", 1)
    table.write_text("\n".join(lines) + "\n")
    expect("garbled line", ["--no-run", "--out", str(folder)] + LOOSE, "unparsed line")

    folder = work / "missing"
    copy_sessions(good, folder)
    (folder / "shift_slow/endpoints.tsv").unlink()
    expect("missing file", ["--no-run", "--out", str(folder)] + LOOSE, "is missing")

    folder = work / "unfinished"
    copy_sessions(good, folder)
    table = folder / "func_slow/session.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(True) if not line.startswith("complete")))
    expect("unfinished session", ["--no-run", "--out", str(folder)] + LOOSE, "did not finish")

    folder = work / "empty_clock"
    copy_sessions(good, folder)
    table = folder / "func_slow/sinks.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(True) if "\tquarter\t" not in line))
    expect("empty clock", ["--no-run", "--out", str(folder)] + LOOSE, "quarter reaches no register")

    # layouts without a tree, or with one pin on the root net
    if args.layout:
        moved = work / "moved.def"
        subprocess.run(["python3", str(Path(__file__).with_name("move_clock_pin.py")), args.layout, str(moved)],
                       check=True)
        expect("pin on root net", ["--def", str(moved), "--out", str(work / "moved"), "--router", args.router] +
               LOOSE, "no buffer between them and the clock source")
    else:
        print("case pin on root net: skipped, no --layout given")
    if args.placed:
        expect("no tree", ["--def", args.placed, "--out", str(work / "placed"), "--router", args.router] + LOOSE,
               "no buffer between them and the clock source")
    else:
        print("case no tree: skipped, no --placed given")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
