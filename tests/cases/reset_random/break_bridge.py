#!/usr/bin/env python3
# Broken copy of the RTL for the random-start reset runs
"""Copy the RTL with the bridge's acknowledge follower broken.

The hclk side of the bridge then follows the acknowledge toggle only when it
takes an acknowledge, and no longer while no request is out. A start value
of its last-seen register, or an acknowledge that a reset leaves behind,
then ends the next access at once with the response of another. The other
runs of the testbench pass with this fault from a start of all zeros.
"""

import pathlib
import shutil
import sys

FOLLOW = "if (!pending || ack_seen) begin"
BROKEN = "if (ack_seen) begin"


def main():
    source, target = (pathlib.Path(arg) for arg in sys.argv[1:3])
    shutil.copytree(source, target)
    bridge = target / "bpp_bridge.sv"
    text = bridge.read_text()
    if text.count(FOLLOW) != 1:
        print(f"break_bridge: the acknowledge follower is not in {bridge}")
        return 1
    bridge.write_text(text.replace(FOLLOW, BROKEN))
    print(f"break_bridge: {bridge} follows the acknowledge only when it takes one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
