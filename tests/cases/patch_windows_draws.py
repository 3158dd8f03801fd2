import hashlib
import json
import os
import sys

import klayout.db as kdb

DIE = kdb.DBox(0, 0, 40, 30)
WINDOW = 10.0

# A window is clipped with 0.624 um around it, as in the sign-off's draws.
MARGIN = 0.624
CUT = 0.018
PITCH = 0.5
CUT_LAYERS = (21, 25, 35)
M2 = 20
BOUNDARY = 235
START = "tests/cases/patch_windows_start.def"
PATCHED = "tests/cases/patch_windows_patched.def"


def window_layout(column, row):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("mpr")
    clip = kdb.DBox(column * WINDOW, row * WINDOW, (column + 1) * WINDOW, (row + 1) * WINDOW).enlarged(MARGIN, MARGIN) & DIE

    # CUTS
    for index, layer in enumerate(CUT_LAYERS):
        shapes = top.shapes(layout.layer(layer, 0))
        columns = int((clip.width() - CUT) / PITCH) + 1
        rows = int((clip.height() - CUT) / PITCH) + 1
        for step_x in range(columns):
            for step_y in range(rows):
                x = clip.left + step_x * PITCH
                y = clip.bottom + step_y * PITCH
                shapes.insert(kdb.DBox(x, y, x + CUT, y + CUT))
        shapes.insert(kdb.DBox(clip.right - CUT, clip.top - CUT, clip.right, clip.top))

    # Wires that cross the window come whole, so one M2 wire runs across
    # the die, and the die boundary is drawn too.
    middle = clip.center().y
    top.shapes(layout.layer(M2, 0)).insert(kdb.DBox(DIE.left, middle - 0.009, DIE.right, middle + 0.009))
    top.shapes(layout.layer(BOUNDARY, 0)).insert(DIE)
    return layout


# The draws read the patched case DEF in place of a patched GDS, unless
# they are of another layout.
def write_folder(folder, status, windows, report=True, streams=True, layout_file=PATCHED):
    os.makedirs(folder, exist_ok=True)
    if report:
        with open(layout_file, "rb") as stream:
            inputs = {layout_file: hashlib.sha256(stream.read()).hexdigest()}
        with open(os.path.join(folder, "report.json"), "w") as stream:
            json.dump({"name": "mpr", "checks": {"drc": {"status": status, "items": []}}, "inputs": inputs}, stream, indent=1)
    if not streams:
        return
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    for index, (column, row) in enumerate(windows):
        window_layout(column, row).write(os.path.join(folder, "drc", f"window{index}.gds"))


def main():
    root = sys.argv[1]

    # The patch of patch_windows_patched.def lies in every window of the die
    # outside column 0, and in (3, 1) only through the spare cell. The draws
    # come in no grid order, as in the sign-off.
    covering = [(2, 2), (0, 0), (3, 1), (1, 2), (3, 2), (2, 1), (1, 1)]
    without_spare = [window for window in covering if window != (3, 1)]
    write_folder(os.path.join(root, "covered"), "pass", covering)
    write_folder(os.path.join(root, "spare_missed"), "pass", without_spare)
    write_folder(os.path.join(root, "spare_only"), "pass", [(0, 2), (3, 1)])
    write_folder(os.path.join(root, "drc_failed"), "fail", covering)
    write_folder(os.path.join(root, "other_layout"), "pass", covering, layout_file=START)
    write_folder(os.path.join(root, "no_report"), "pass", covering, report=False)
    write_folder(os.path.join(root, "no_streams"), "pass", covering, streams=False)

    # window1 of this folder is not a GDS stream
    write_folder(os.path.join(root, "bad_stream"), "pass", covering[:1])
    with open(os.path.join(root, "bad_stream", "drc", "window1.gds"), "w") as stream:
        stream.write("window1\n")


if __name__ == "__main__":
    main()
