#!/usr/bin/env python3
# Bad copies of a placed DEF for the floorplan check

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = pathlib.Path(args.def_file).read_text()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# every LVT logic cell turned into its SLVT twin
(out / "slvt.def").write_text(re.sub(r"(- \S+ \w+_ASAP7_75t_)L ", r"\1SL ", text))

# one macro turned on its side
(out / "turned.def").write_text(re.sub(r"(- \S+ fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \)) F?[NS] ", r"\1 E ", text, count=1))

# one signal net with a wire on M1
nets = text.index("\nNETS")
first = re.compile(r"(\n *- \S+( \( \S+ \S+ \))+)").search(text, nets)
wired = text[:first.end()] + "\n  + ROUTED M1 ( 10000 10000 ) ( 20000 10000 )" + text[first.end():]
(out / "m1_wire.def").write_text(wired)
print(f"floorplan cases: written to {out}")
