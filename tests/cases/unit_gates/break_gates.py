#!/usr/bin/env python3
# Broken copies of the RTL for the unit gate checks
"""Copy the RTL with one unit gate enable made too narrow.

write_tail: the sample store's unit clock no longer stays open for the edge
after a bank write, at which the bank takes the write. The write then waits
for the next open edge, so only the unit's own checks see it.

short_drain: the inverter's unit clock closes two half edges after a pass,
before the lanes have settled. The taps of every pass are still right, but
the tap data that the lanes leave behind differ from a free-running copy.
"""

import pathlib
import shutil
import sys

BREAKS = {
    "write_tail": (
        "bpp_sample_store.sv",
        "assign unit_clock_enable = ~rst_n | pass_start | running | stream_on | wr_en | write_delayed;",
        "assign unit_clock_enable = ~rst_n | pass_start | running | stream_on | wr_en;",
    ),
    "short_drain": (
        "bpp_inverter.sv",
        "localparam int DRAIN_TICKS = 16;",
        "localparam int DRAIN_TICKS = 2;",
    ),
}


def main():
    name = sys.argv[1]
    source, target = (pathlib.Path(arg) for arg in sys.argv[2:4])
    file_name, given, broken = BREAKS[name]
    shutil.copytree(source, target)
    path = target / file_name
    text = path.read_text()
    if text.count(given) != 1:
        print(f"break_gates: the line to break is not in {path}")
        return 1
    path.write_text(text.replace(given, broken))
    print(f"break_gates: {name} written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
