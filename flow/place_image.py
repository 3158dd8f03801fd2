import json
import re
import sys

# Cell groups by instance path, first match wins, and their colours
GROUPS = [
    ("lanes even", r"g_lane\\?\[[0246]\\?\]", "#1f77b4"),
    ("lanes odd", r"g_lane\\?\[[1357]\\?\]", "#17becf"),
    ("sequencer", r"u_seq/", "#d62728"),
    ("code generator", r"u_codegen/", "#9467bd"),
    ("stream", r"u_stream/", "#2ca02c"),
    ("configuration", r"u_(apb|cdc)/", "#ff7f0e"),
    ("other", r".", "#7f7f7f"),
]
MACRO_COLOUR = "#404040"
OUTLINE_COLOUR = "#000000"
BLOCKAGE_COLOUR = "#e377c2"


# DUMP, run by openroad -python

def dump(database_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    shapes = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
              "macros": [], "blockages": [], "cells": {name: [] for name, _, _ in GROUPS}}
    for blockage in block.getBlockages():
        shapes["blockages"].append(box(blockage.getBBox()))
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            shapes["macros"].append(box(instance.getBBox()))
        elif master.getType() == "CORE" and instance.isPlaced():
            name = instance.getName()
            for group, pattern, _ in GROUPS:
                if re.search(pattern, name):
                    shapes["cells"][group].append(box(instance.getBBox()))
                    break
    with open(json_path, "w") as handle:
        json.dump(shapes, handle)


# DRAW, run by a Python that has the klayout module

def draw(json_path, image_path):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(json_path) as handle:
        shapes = json.load(handle)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mpr")
    layers = []

    def add(name, boxes, colour, fill, index):
        layer = layout.layer(index, 0, name)
        for x0, y0, x1, y1 in boxes:
            top.shapes(layer).insert(kdb.Box(x0, y0, x1, y1))
        layers.append((layer, colour, fill))

    index = 1
    for group, _, colour in GROUPS:
        add(group, shapes["cells"][group], colour, True, index)
        index += 1
    add("blockages", shapes["blockages"], BLOCKAGE_COLOUR, False, index)
    add("macros", shapes["macros"], MACRO_COLOUR, True, index + 1)
    add("outline", [shapes["die"], shapes["core"]], OUTLINE_COLOUR, False, index + 2)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour, fill in layers:
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = shapes["die"]
    height = 1200
    width = int(height * (die[2] - die[0]) / (die[3] - die[1]))
    view.save_image(image_path, width, height)


# DENSITY MAP
# Cell area over the free area of each bin, macros taken out, in five
# classes. The bins that pass DENSITY_LIMIT are listed.
DENSITY_BIN = 10800            # dbu, two M8 strap pitches
DENSITY_CLASSES = [(0.3, "#ffffcc"), (0.5, "#fed976"), (0.65, "#fd8d3c"), (0.8, "#e31a1c"), (2.0, "#800026")]
DENSITY_LIMIT = 0.8


def overlap(box, x0, y0, x1, y1):
    return max(0, min(box[2], x1) - max(box[0], x0)) * max(0, min(box[3], y1) - max(box[1], y0))


def density(json_path, image_path):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(json_path) as handle:
        shapes = json.load(handle)
    core = shapes["core"]
    columns = range(core[0], core[2], DENSITY_BIN)
    rows = range(core[1], core[3], DENSITY_BIN)
    used = {(x, y): 0 for x in columns for y in rows}
    for boxes in shapes["cells"].values():
        for box in boxes:
            for x in range(core[0] + (box[0] - core[0]) // DENSITY_BIN * DENSITY_BIN, box[2], DENSITY_BIN):
                for y in range(core[1] + (box[1] - core[1]) // DENSITY_BIN * DENSITY_BIN, box[3], DENSITY_BIN):
                    if (x, y) in used:
                        used[(x, y)] += overlap(box, x, y, x + DENSITY_BIN, y + DENSITY_BIN)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mpr")
    layers = [layout.layer(index + 1, 0) for index in range(len(DENSITY_CLASSES))]
    crowded = []
    for (x, y), area in sorted(used.items()):
        x1, y1 = min(x + DENSITY_BIN, core[2]), min(y + DENSITY_BIN, core[3])
        free = (x1 - x) * (y1 - y) - sum(overlap(macro, x, y, x1, y1) for macro in shapes["macros"])
        if free <= 0.1 * (x1 - x) * (y1 - y):
            continue
        value = area / free
        index = next(index for index, (bound, _) in enumerate(DENSITY_CLASSES) if value < bound)
        top.shapes(layers[index]).insert(kdb.Box(x, y, x1, y1))
        if value > DENSITY_LIMIT:
            crowded.append(f"  bin at ({x / 1000:.1f}, {y / 1000:.1f}) um: {100 * value:.0f}%")
    macro_layer = layout.layer(len(DENSITY_CLASSES) + 1, 0)
    for macro in shapes["macros"]:
        top.shapes(macro_layer).insert(kdb.Box(*macro))
    outline_layer = layout.layer(len(DENSITY_CLASSES) + 2, 0)
    top.shapes(outline_layer).insert(kdb.Box(*shapes["die"]))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer, colour, 0) for layer, (_, colour) in zip(layers, DENSITY_CLASSES)]
    styles += [(macro_layer, MACRO_COLOUR, 0), (outline_layer, OUTLINE_COLOUR, 1)]
    for layer, colour, dither in styles:
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = shapes["die"]
    height = 600
    view.save_image(image_path, int(height * (die[2] - die[0]) / (die[3] - die[1])), height)
    bounds = ", ".join(f"{int(100 * bound)}%" for bound, _ in DENSITY_CLASSES[:-1])
    print(f"density map: {len(used)} bins of {DENSITY_BIN / 1000:.1f} um, classes below {bounds} and above, "
          f"{len(crowded)} bins over {int(100 * DENSITY_LIMIT)}%")
    print("\n".join(crowded))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "density":
        density(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: place_image.py dump ODB JSON | draw JSON PNG | density JSON PNG")
