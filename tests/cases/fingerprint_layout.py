import os
import sys

import klayout.db as kdb

DBU = 0.00025
TOP = [
    ((1, 0), kdb.Box(0, 0, 4000, 2000)),
    ((1, 0), kdb.Box(6000, 0, 9000, 2000)),
    ((2, 0), kdb.Path([kdb.Point(0, 3000), kdb.Point(9000, 3000), kdb.Point(9000, 8000)], 288)),
    ((3, 0), kdb.Text("clk", kdb.Trans(kdb.Point(500, 500)))),
]
CHILD = [
    ((1, 0), kdb.Box(0, 0, 864, 1080)),
    ((2, 0), kdb.Box(72, 108, 144, 972)),
    ((2, 0), kdb.Box(720, 108, 792, 972)),
    ((2, 0), kdb.Polygon([kdb.Point(0, 0), kdb.Point(432, 0), kdb.Point(432, 216), kdb.Point(216, 216),
                          kdb.Point(216, 432), kdb.Point(0, 432)])),
]


def build(reverse, moved):
    layout = kdb.Layout()
    layout.dbu = DBU
    names = ["TOP", "CHILD"]
    cells = {name: layout.create_cell(name) for name in (reversed(names) if reverse else names)}

    # SHAPES
    for name, shapes in (("TOP", TOP), ("CHILD", CHILD)):
        for index, ((layer, datatype), shape) in enumerate(reversed(shapes) if reverse else shapes):
            # The moved case shifts the last box of CHILD on 2/0 by one fin pitch.
            if moved and name == "CHILD" and shape == CHILD[2][1]:
                shape = shape.moved(0, 108)
            target = cells[name].shapes(layout.layer(layer, datatype))
            if name == "TOP" and layer == 2:
                target.insert(shape, layout.properties_id([[1, "VDD"]]))
            else:
                target.insert(shape)

    # PLACEMENTS
    child = cells["CHILD"].cell_index()
    placements = [
        kdb.CellInstArray(child, kdb.Trans(kdb.Point(1000, 4000))),
        kdb.CellInstArray(child, kdb.Trans(kdb.Trans.M0, kdb.Point(3000, 6000))),
        kdb.CellInstArray(child, kdb.Trans(kdb.Point(5000, 4000)), kdb.Vector(1000, 0), kdb.Vector(0, 1200), 3, 2),
    ]
    for placement in reversed(placements) if reverse else placements:
        cells["TOP"].insert(placement)
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # The reordered case also has its own library name and no timestamps.
    cases = [
        ("fingerprint_base.gds", False, False, "CASE", True),
        ("fingerprint_reordered.gds", True, False, "OTHER", False),
        ("fingerprint_moved.gds", False, True, "CASE", True),
    ]
    for name, reverse, moved, library, timestamps in cases:
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_libname = library
        options.gds2_write_timestamps = timestamps
        build(reverse, moved).write(os.path.join(folder, name), options)


if __name__ == "__main__":
    main()
