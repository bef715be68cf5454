#!/usr/bin/env python3
"""Crossing report of the hand-off, from the clock report of the layout."""

import argparse
import csv
import shutil
import sys
from pathlib import Path

CLOCKS = ["core", "half", "quarter"]
SESSIONS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="folder of the clock report (clock_report.txt and the two csv files)")
    parser.add_argument("--out", required=True, help="folder of the crossing report")
    args = parser.parse_args()

    report = Path(args.report)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = report / "clock_report.txt"
    endpoints = report / "crossing_report.csv"
    pairs = report / "crossing_pairs.csv"
    for path in (summary, endpoints, pairs):
        if not path.is_file():
            raise SystemExit(f"handoff_crossing: {path} not found; run the clock report first")
    if "CLOCK CHECK PASS" not in summary.read_text():
        print(f"handoff_crossing: note, {summary} does not end in a pass")

    # Keep the core, half and quarter endpoints, with SS and FF in the names.
    with open(endpoints) as handle:
        reader = csv.DictReader(handle)
        wanted = [f"{session}_{check}_ps" for session in SESSIONS for check in ("setup", "hold")]
        missing = [column for column in ["endpoint", "clock"] + wanted if column not in reader.fieldnames]
        if missing:
            raise SystemExit(f"handoff_crossing: {endpoints} lacks the columns {missing}")
        rows = [row for row in reader if row["clock"] in CLOCKS]
    renamed = {}
    for column in wanted:
        mode, corner, check, _ = column.split("_")
        renamed[column] = f"{mode}_{CORNER_NAMES[corner]}_{check}_ps"
    counts = {clock: 0 for clock in CLOCKS}
    unchecked = 0
    with open(out / "endpoints.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "clock"] + [renamed[column] for column in wanted])
        for row in rows:
            values = [row[column] for column in wanted]
            if any(value == "" for value in values[0::2]):
                raise SystemExit(f"handoff_crossing: {row['endpoint']} lacks a setup slack")

            # A synchronizer's first stage and the reset clears have no hold
            # check, under the constraints' false paths.
            if any(value == "" for value in values[1::2]):
                unchecked += 1
                values = [value or "none" for value in values]
            writer.writerow([row["endpoint"], row["clock"]] + values)
            counts[row["clock"]] += 1
    if not all(counts.values()):
        raise SystemExit(f"handoff_crossing: no endpoints of {[clock for clock, count in counts.items() if not count]}")

    # The pair skews are at both corners already.
    with open(pairs) as handle:
        reader = csv.DictReader(handle)
        if not {"skew_slow_ps", "skew_fast_ps"} <= set(reader.fieldnames):
            raise SystemExit(f"handoff_crossing: {pairs} lacks the skew columns")
        pair_rows = list(reader)
    with open(out / "pairs.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["launch_pin", "launch_clock", "capture_pin", "capture_clock", "skew_SS_ps", "skew_FF_ps"])
        for row in pair_rows:
            writer.writerow([row["launch_pin"], row["launch_clock"], row["capture_pin"], row["capture_clock"],
                             row["skew_slow_ps"], row["skew_fast_ps"]])
    shutil.copyfile(summary, out / "summary.txt")

    print(f"handoff_crossing: {sum(counts.values())} endpoints ("
          + ", ".join(f"{count} {clock}" for clock, count in counts.items())
          + f") and {len(pair_rows)} crossing pairs written to {out}, {unchecked} endpoints without a hold check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
