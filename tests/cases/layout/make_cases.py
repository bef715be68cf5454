#!/usr/bin/env python3
# Bad session logs for the routed layout check

import argparse
import pathlib

GOOD = """CONSTRAINTS BEGIN
CONSTRAINTS END
ENDPOINTS BEGIN
ENDPOINTS END
CHECK macros 27
CHECK illegal_macros 0
CHECK unconnected_supplies 0
CHECK unrouted_nets 0
worst slack max 9.8
worst slack min 19.2
"""

CASES = {
    "good": GOOD,
    "unmatched": GOOD.replace("CONSTRAINTS BEGIN\n", "CONSTRAINTS BEGIN\nwarning: port 'nosuchport' not found\n"),
    "unconstrained": GOOD.replace("ENDPOINTS BEGIN\n", "ENDPOINTS BEGIN\nWarning: There are 1 unconstrained endpoints.\n  spare_out\n"),
    "macro": GOOD.replace("CHECK illegal_macros 0", "CHECK illegal_macros 1"),
    "supply": GOOD.replace("CHECK unconnected_supplies 0", "CHECK unconnected_supplies 3"),
    "unrouted": GOOD.replace("CHECK unrouted_nets 0", "CHECK unrouted_nets 2"),
    "setup": GOOD.replace("worst slack max 9.8", "worst slack max -4.1"),
    "hold": GOOD.replace("worst slack min 19.2", "worst slack min -0.5"),
    "truncated": GOOD.split("CHECK unrouted_nets")[0],
}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
for name, text in CASES.items():
    folder = pathlib.Path(args.out) / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "layout_func_slow.log").write_text(text)
(pathlib.Path(args.out) / "drc_clean.rpt").write_text("")
(pathlib.Path(args.out) / "drc_dirty.rpt").write_text("violation type: Short\n\tsrcs: net:a net:b\n")
print(f"layout cases: {len(CASES)} logs in {args.out}")
