#!/usr/bin/env python3
"""Bad copies of the hand-off views, each of which a check must fail on."""

import argparse
import os
import re
import sys
from pathlib import Path


def bad_lefs(good, out):
    """LEF copies with one fault each."""
    text = good.read_text()
    cases = {}

    # a pin moved from the west edge to the east edge
    match = re.search(r"(PIN burst_window\n.*?RECT\s+)0 ([\d.]+) 0\.096 ([\d.]+) ;", text, re.S)
    width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
    cases["moved_pin"] = text[:match.start()] + match.group(1) + \
        f"{width - 0.096:g} {match.group(2)} {width:g} {match.group(3)} ;" + text[match.end():]

    # a pin on another layer
    match = re.search(r"(PIN core_clk\n.*?LAYER )M5", text, re.S)
    cases["pin_layer"] = text[:match.start()] + match.group(1) + "M7" + text[match.end():]

    # a pin left out
    cases["missing_pin"] = re.sub(r"  PIN tap_ready\n.*?  END tap_ready\n", "", text, flags=re.S)

    # an outline one site wider
    cases["outline"] = re.sub(r"SIZE ([\d.]+) BY", lambda found: f"SIZE {float(found.group(1)) + 0.054:g} BY", text)

    # the supply pin without its M9 straps
    cases["supply"] = re.sub(r"(PIN VDD\n.*?)      LAYER M9 ;\n(?:        RECT .*\n)+", r"\1", text, count=1, flags=re.S)

    # no obstruction on M7
    cases["obstruction"] = re.sub(r"    LAYER M7 ;\n     RECT .*\n", "", text)

    for name, body in cases.items():
        if body == text:
            raise SystemExit(f"make_bad_views: the {name} case changed nothing")
        (out / f"{name}.lef").write_text(body)
    return list(cases)


def bad_model(good_dir, out, name="func_SS", pin="timing_valid", added=25.0):
    """The models with one of them 25 ps slow on one output."""
    folder = out / "slow_output"
    folder.mkdir(parents=True, exist_ok=True)
    for model in good_dir.glob("bpp_*.lib"):
        target = folder / model.name
        if target.exists():
            target.unlink()
        if model.stem != f"bpp_{name}":
            os.link(model, target)
    text = (good_dir / f"bpp_{name}.lib").read_text()
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    group = text[start:end]
    changed = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\n)(.*?)(\n\s*\})",
                     lambda found: found.group(1) + re.sub(r"-?\d+(?:\.\d+)?", lambda value:
                                                           f"{float(value.group(0)) + added:g}", found.group(2))
                     + found.group(3), group, flags=re.S)
    if changed == group:
        raise SystemExit(f"make_bad_views: no delay tables on {pin}")
    (folder / f"bpp_{name}.lib").write_text(text[:start] + changed + text[end:])
    return folder


def bad_spef(good, out, factor=1.5):
    """The parasitics with every capacitance half as large again."""
    target = out / "heavy.spef"
    section = None
    with open(good) as source, open(target, "w") as sink:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            sink.write(line)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder with good views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-spef", action="store_true", help="leave out the slow parasitics case")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = bad_lefs(handoff / "lef" / "bpp.lef", out)
    print(f"make_bad_views: LEF cases {', '.join(names)}")
    folder = bad_model(handoff / "liberty", out)
    print(f"make_bad_views: models with a slow timing_valid in {folder}")
    if not args.skip_spef:
        spef = bad_spef(handoff / "spef" / "bpp_SS.spef", out)
        print(f"make_bad_views: parasitics with heavier capacitance in {spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
