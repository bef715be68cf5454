#!/usr/bin/env python3
# Broken copy of the RTL for the idle check of the unit clock gates
"""Copy the RTL with the peak search's unit gate held open.

The idle check must then find the gate open in every cycle of both idle
intervals, while the results stay correct.
"""

import pathlib
import re
import shutil
import sys

GATE = re.compile(r"(\bbpp_clock_gate\s*(?:#\s*\(.*?\)\s*)?u_unit_gate\s*\(.*?\.enable\s*\()([^()]*)(\))", re.DOTALL)


def main():
    source, target = (pathlib.Path(arg) for arg in sys.argv[1:3])
    shutil.copytree(source, target)
    unit = target / "bpp_peak.sv"
    text, count = GATE.subn(r"\g<1>1'b1\g<3>", unit.read_text(), count=1)
    if count != 1:
        print(f"open_gate: no unit gate in {unit}")
        return 1
    unit.write_text(text)
    print(f"open_gate: the unit gate of {unit} is held open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
