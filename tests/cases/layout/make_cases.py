#!/usr/bin/env python3
# Bad session logs and constraints for the routed layout check

import argparse
import pathlib

GOOD = """CONSTRAINTS BEGIN
CONSTRAINTS END
ENDPOINTS BEGIN
ENDPOINTS END
PORT DELAYS BEGIN
PORT DELAYS END
CLOCK PORTS BEGIN
core_clk
hclk
tap_clk
CLOCK PORTS END
CHECK macros 27
CHECK illegal_macros 0
CHECK unconnected_supplies 0
CHECK unrouted_nets 0
worst slack max 9.8
worst slack min 19.2
"""

LEFT_OUT = GOOD.replace("ENDPOINTS BEGIN\n", "ENDPOINTS BEGIN\nWarning: There are 2 unconstrained endpoints.\n  htrans[0]\n  tap_clk\n").replace(
    "PORT DELAYS BEGIN\n", "PORT DELAYS BEGIN\nWarning: There is 1 output port missing set_output_delay.\n  tap_clk\n")

CASES = {
    "good": GOOD,
    "left_out": LEFT_OUT,
    "unmatched": GOOD.replace("CONSTRAINTS BEGIN\n", "CONSTRAINTS BEGIN\nwarning: port 'nosuchport' not found\n"),
    "unconstrained": GOOD.replace("ENDPOINTS BEGIN\n", "ENDPOINTS BEGIN\nWarning: There are 1 unconstrained endpoints.\n  spare_out\n"),
    "no_input_delay": GOOD.replace("PORT DELAYS BEGIN\n", "PORT DELAYS BEGIN\nWarning: There is 1 input port missing set_input_delay.\n  burst_window\n"),
    "no_port_delays": GOOD.replace("PORT DELAYS BEGIN\nPORT DELAYS END\n", ""),
    "unclocked_port": LEFT_OUT.replace("tap_clk\nCLOCK PORTS END", "CLOCK PORTS END"),
    "no_clock_ports": GOOD.replace("CLOCK PORTS BEGIN\ncore_clk\nhclk\ntap_clk\nCLOCK PORTS END\n", ""),
    "macro": GOOD.replace("CHECK illegal_macros 0", "CHECK illegal_macros 1"),
    "supply": GOOD.replace("CHECK unconnected_supplies 0", "CHECK unconnected_supplies 3"),
    "unrouted": GOOD.replace("CHECK unrouted_nets 0", "CHECK unrouted_nets 2"),
    "setup": GOOD.replace("worst slack max 9.8", "worst slack max -4.1"),
    "hold": GOOD.replace("worst slack min 19.2", "worst slack min -0.5"),
    "truncated": GOOD.split("CHECK unrouted_nets")[0],
}

# sign-off configurations with and without the unread bus
CONFIGS = {
    "allow_bus.toml": '[[allow]]\nwhat = "unread_input"\nnames = ["htrans"]\nreason = "case"\n',
    "allow_other_kind.toml": '[[allow]]\nwhat = "undriven"\nnames = ["htrans[0]"]\nreason = "case"\n',
    "allow_other_bit.toml": '[[allow]]\nwhat = "unread_input"\nnames = ["htrans[1]"]\nreason = "case"\n',
    "allow_nothing.toml": "",
}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--constraints", help="folder of the project's SDC files, copied with one input delay removed")
args = parser.parse_args()
out = pathlib.Path(args.out)
for name, text in CASES.items():
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "layout_func_slow.log").write_text(text)
for name, text in CONFIGS.items():
    (out / name).write_text(text)
(out / "drc_clean.rpt").write_text("")
(out / "drc_dirty.rpt").write_text("violation type: Short\n\tsrcs: net:a net:b\n")
print(f"layout cases: {len(CASES)} logs and {len(CONFIGS)} configurations in {out}")

# Copy the constraints with the burst strobe's input delay taken out, so
# that its capture register is left without a constrained path.
if args.constraints:
    folder = out / "no_input_delay_sdc"
    folder.mkdir(parents=True, exist_ok=True)
    removed = 0
    for source in sorted(pathlib.Path(args.constraints).glob("*.sdc")):
        lines = source.read_text().splitlines(keepends=True)
        kept = [line for line in lines if not (line.startswith("set_input_delay") and line.rstrip().endswith("[get_ports burst_window]"))]
        removed += len(lines) - len(kept)
        (folder / source.name).write_text("".join(kept))
    if removed != 2:
        raise SystemExit(f"layout cases: expected the two input delays of burst_window, removed {removed} lines")
    print(f"layout cases: constraints without the input delay of burst_window in {folder}")
