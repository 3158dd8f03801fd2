import sys

import klayout.lay as klay

# GDS layers of the routing metals and the die outline, with their colours.
# M8 and M9 carry only the supply mesh and would hide the rest.
LAYERS = [
    ("M2", 20, "#1f77b4"),
    ("M3", 30, "#2ca02c"),
    ("M4", 40, "#ff7f0e"),
    ("M5", 50, "#d62728"),
    ("M6", 60, "#9467bd"),
    ("M7", 70, "#8c564b"),
    ("DIEAREA", 235, "#000000"),
]
HEIGHT = 1200


def draw(gds_path, image_path):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds_path, False)
    view.clear_layers()
    for name, number, colour in LAYERS:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if name == "DIEAREA" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    width = int(HEIGHT * box.width() / box.height())
    view.save_image(image_path, width, HEIGHT)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py GDS PNG")
    draw(sys.argv[1], sys.argv[2])
