# DRC windows reached by sign-off runs

"""Place each window that a sign-off DRC run cut from the GDS on the die's
grid of windows, and count the union over several runs.

    python scripts/drc_windows.py [--die WIDTH HEIGHT] [--list FILE] RUN_FOLDER...

The die defaults to the present outline; route-7's was 264.978 x 176.85 um.

Run it with a Python that has the klayout module.
"""

import glob
import sys

import klayout.db as db

# die and window grid of the routed block
DIE_WIDTH = 261.846
DIE_HEIGHT = 174.69
COLUMNS = 27
ROWS = 18

# Layers whose extent inside a window cut stays within the window; the cut
# keeps wires that only cross it whole on the upper layers.
PROBE_LAYERS = ((35, 0), (45, 0), (55, 0), (65, 0), (30, 0), (20, 0), (19, 0))


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    for layer in PROBE_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 20 and box.height() < 20:
            centre = box.center()
            return (int(centre.x // (DIE_WIDTH / COLUMNS)), int(centre.y // (DIE_HEIGHT / ROWS)))
    return None


def main(folders):
    global DIE_WIDTH, DIE_HEIGHT
    listing = None
    if folders[:1] == ["--die"]:
        DIE_WIDTH, DIE_HEIGHT = float(folders[1]), float(folders[2])
        folders = folders[3:]
    if folders[:1] == ["--list"]:
        listing = folders[1]
        folders = folders[2:]
    if not folders:
        print("drc_windows: give one or more sign-off run folders")
        return 1
    union = set()
    for folder in folders:
        cuts = sorted(glob.glob(folder + "/drc/window*.gds"))
        windows = {window_of(cut) for cut in cuts}
        if not cuts or None in windows:
            print(f"drc_windows: {folder}: no window cuts, or a cut that could not be placed")
            return 1
        union |= windows
        print(f"drc_windows: {folder}: {len(cuts)} cuts, {len(windows)} windows")
    print(f"drc_windows: {len(union)} of {COLUMNS * ROWS} windows reached")
    if listing:
        with open(listing, "w") as out:
            out.write("# window column row (x from 0 to %d, y from 0 to %d), reached or not\n" % (COLUMNS - 1, ROWS - 1))
            for column in range(COLUMNS):
                for row in range(ROWS):
                    out.write(f"{column} {row} {'reached' if (column, row) in union else 'not reached'}\n")
        print(f"drc_windows: window list written to {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
