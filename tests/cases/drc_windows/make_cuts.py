# Small window cuts for the cases of scripts/drc_windows.py

"""Write run folders of window cuts, each cut a 4 um square of Metal2 drawn
at a window's centre, as sign-off's cuts keep a window's own shapes:

    good   three cuts in three windows of the compact die
    same   two cuts that the compact grid puts in one window
    off    a cut beyond the compact die's top edge
    empty  a folder with no cuts
    stopped  cuts of a draw that has no report (stopped)
    failed   cuts of a draw whose drc check failed

Every other run's report.json gives the drc check as passed.

Run it with a Python that has the klayout module.
"""

import json
import os
import sys

import klayout.db as db

# centres in um; the compact grid's windows are 9.813 x 9.45 um
RUNS = {
    "good": [(5.0, 5.0), (100.0, 50.0), (250.0, 165.0)],
    "same": [(5.0, 5.0), (8.0, 7.0)],
    "off": [(5.0, 5.0), (100.0, 175.0)],
    "empty": [],
    "stopped": [(5.0, 5.0)],
    "failed": [(5.0, 5.0)],
}
VERDICTS = {"stopped": None, "failed": "fail"}


def write_cut(path, centre):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bpp")
    metal2 = layout.layer(20, 0)
    x, y = centre
    top.shapes(metal2).insert(db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0))
    layout.write(path)


def main(out):
    for name, centres in RUNS.items():
        folder = os.path.join(out, name, "drc")
        os.makedirs(folder, exist_ok=True)
        for index, centre in enumerate(centres):
            write_cut(os.path.join(folder, f"window{index}.gds"), centre)
        verdict = VERDICTS.get(name, "pass")
        if verdict:
            with open(os.path.join(out, name, "report.json"), "w") as handle:
                json.dump({"checks": {"drc": {"status": verdict}}}, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
