import json
import os
import re
import struct
import sys
import zlib

# UNITS
# Cells are grouped by instance path with its escapes removed, first match
# wins. Buffers that OpenROAD inserts take the module path of the net they
# repair, so the clock tree and repair buffers are picked out first, by the
# name OpenROAD gives them.
LANE_COLOURS = ["#1f5fa8", "#6baed6", "#0f8a7e", "#7fd1b9", "#3c8d2f", "#a6d96a", "#5e4fa2", "#b3a2e0"]
UNITS = [(f"lane {lane}", rf"^u_render/g_lane\[{lane}\]\.u_lane/", colour) for lane, colour in enumerate(LANE_COLOURS)]
UNITS += [
    ("sequencer", r"^u_render/u_seq/", "#d62728"),
    ("code generator", r"^u_render/u_codegen/", "#e377c2"),
    ("stream", r"^u_stream/", "#ff7f0e"),
    ("crossings", r"^u_cdc/", "#8c564b"),
    ("APB", r"^u_apb/", "#e6b800"),
    ("spare cells", r"^spare_\d+_", "#000000"),
    ("sample port and resets", r"^u_render/(u_port_gate/|u_reset_leaf/)?[^/]+$|^u_(core|apb)_reset/|^[^/]+$", "#404040"),
]
BUFFERS = ("clock and repair buffers", "#c8c8c8")
INSERTED = re.compile(
    r"^(clkbuf|delaybuf)_|_clock_buffer$|^scan_out_buffer_\d+$"
    r"|^(clkload|hold|place|input|output|wire|load_slew|rebuffer|split|max_cap|max_length|clone|fanout)\d+$"
)

# The SRAM wrappers' own cells (their clock gates and tie cells) are drawn
# with the clock buffers.
WRAPPER = re.compile(r"^u_render/u_(prm\d|state_[ab]_(lo|hi)|code_(even|odd))/(?!u_macro$)")

# Memory macros by instance path, with the label drawn on each
MEMORIES = [
    ("parameter", r"^u_render/u_prm(\d)/", "parameter {0}"),
    ("state", r"^u_render/u_state_([ab])_(lo|hi)/", "state {0} {1}"),
    ("code", r"^u_render/u_code_(even|odd)/", "code {0}"),
]


# DUMP, run by openroad -python

def dump(database_path, json_path):
    import odb

    if not os.path.isfile(database_path):
        sys.exit(f"layout_image: no database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"layout_image: {database_path} holds no block")
    block = chip.getBlock()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    groups = [name for name, _, _ in UNITS] + [BUFFERS[0]]
    shapes = {"dbu": block.getDbUnitsPerMicron(), "die": box(block.getDieArea()),
              "macros": [], "cells": {name: [] for name in groups}}
    memories = set()
    unmatched = []
    unplaced = []
    for instance in block.getInsts():
        master = instance.getMaster()
        name = instance.getName()
        path = name.replace("\\", "")
        if master.isBlock():
            memory = next(((kind, label, match) for kind, pattern, label in MEMORIES
                           for match in [re.search(pattern, path)] if match), None)
            if memory is None:
                sys.exit(f"layout_image: macro {name} is no known memory")
            kind, label, match = memory
            memories.add(kind)
            shapes["macros"].append({"label": label.format(*match.groups()), "box": box(instance.getBBox())})
            continue
        if master.getType() != "CORE":
            continue
        if not instance.isPlaced():
            unplaced.append(name)
            continue
        leaf = re.split(r"(?<!\\)/", name)[-1]
        if INSERTED.search(leaf) or WRAPPER.search(path):
            shapes["cells"][BUFFERS[0]].append(box(instance.getBBox()))
            continue
        unit = next((unit for unit, pattern, _ in UNITS if re.search(pattern, path)), None)
        if unit is None:
            unmatched.append(name)
            continue
        shapes["cells"][unit].append(box(instance.getBBox()))

    if unplaced:
        sys.exit(f"layout_image: {len(unplaced)} cells not placed, such as {', '.join(unplaced[:5])}")

    # A renamed unit or module leaves a group empty or a cell without one.
    empty = [name for name in groups if not shapes["cells"][name]]
    if empty:
        sys.exit(f"layout_image: no cells for {', '.join(empty)}")
    if unmatched:
        sys.exit(f"layout_image: {len(unmatched)} cells in no unit, such as {', '.join(unmatched[:5])}")
    missing = [kind for kind, _, _ in MEMORIES if kind not in memories]
    if missing:
        sys.exit(f"layout_image: no macro for the {', '.join(missing)} memory")
    for name in groups:
        print(f"layout_image: {len(shapes['cells'][name]):6d} cells  {name}")
    with open(json_path, "w") as handle:
        json.dump(shapes, handle)


# DRAW, run by a Python that has the klayout module

HEIGHT = 720
TEXT_HEIGHT = 12
WHITE = (255, 255, 255)
INK = (32, 32, 32)
MACRO_FILL = (236, 236, 236)

# Unit cells are widened by GROW um each side, so that a unit reads as an
# area, and a pixel at least FULL covered takes its whole colour. Fillers,
# taps and supply straps are not drawn.
GROW = 0.25
FULL = 0.7


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


class Canvas:
    def __init__(self, kdb, micron, left, bottom, width, height, pixel):
        self.kdb = kdb
        self.micron = micron
        self.left = left
        self.bottom = bottom
        self.width = width
        self.height = height
        self.pixel = pixel
        self.image = [list(WHITE) for _ in range(width * height)]
        self.font = kdb.TextGenerator.default_generator()

    def paint(self, region, colour, gain=1.0):
        box = region.bbox()
        if box.empty():
            return
        column0 = max(0, (box.left - self.left) // self.pixel)
        column1 = min(self.width, (box.right - self.left) // self.pixel + 1)
        row0 = max(0, (box.bottom - self.bottom) // self.pixel)
        row1 = min(self.height, (box.top - self.bottom) // self.pixel + 1)
        if column1 <= column0 or row1 <= row0:
            return
        origin = self.kdb.Point(self.left + column0 * self.pixel, self.bottom + row0 * self.pixel)
        step = self.kdb.Vector(self.pixel, self.pixel)
        areas = region.rasterize(origin, step, column1 - column0, row1 - row0)
        scale = gain / self.pixel ** 2
        for row, line in enumerate(areas):
            offset = (self.height - 1 - row0 - row) * self.width + column0
            for column, area in enumerate(line):
                if area <= 0:
                    continue
                alpha = min(1.0, area * scale)
                pixel = self.image[offset + column]
                for channel in range(3):
                    pixel[channel] += (colour[channel] - pixel[channel]) * alpha

    def boxes(self, boxes, colour, grow=0, gain=1.0):
        region = self.kdb.Region()
        for x0, y0, x1, y1 in boxes:
            region.insert(self.kdb.Box(x0, y0, x1, y1))
        if grow:
            region = region.sized(grow, grow // 2)
        self.paint(region, colour, gain)

    def frame(self, box, colour, width):
        outer = self.kdb.Region(box)
        inner = self.kdb.Region(box.enlarged(-width, -width))
        self.paint(outer - inner, colour)

    def text(self, string, x, y, colour, size=TEXT_HEIGHT, upright=False, centre=False, backing=None):
        # KLayout's stock font has capitals only. Its strokes are thickened,
        # since they are thin at this size.
        magnification = size * self.pixel / (self.font.dheight() * self.micron)
        region = self.font.text(string, 1.0 / self.micron, magnification)
        region = region.sized(int(self.pixel * 0.2))
        if upright:
            region = region.transformed(self.kdb.Trans(self.kdb.Trans.R90))
        box = region.bbox()
        if centre:
            shift = self.kdb.Vector(x - box.center().x, y - box.center().y)
        else:
            shift = self.kdb.Vector(x - box.left, y - box.bottom)
        region = region.moved(shift)
        if backing is not None:
            pad = int(self.pixel * 3)
            self.paint(self.kdb.Region(region.bbox().enlarged(pad, pad)), backing)
        self.paint(region, colour)

    def save(self, path):
        rows = bytearray()
        for row in range(self.height):
            rows.append(0)
            for pixel in self.image[row * self.width:(row + 1) * self.width]:
                rows.extend(int(round(value)) for value in pixel)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))


def draw(json_path, image_path):
    import klayout.db as kdb

    with open(json_path) as handle:
        shapes = json.load(handle)
    die = kdb.Box(*shapes["die"])
    micron = shapes["dbu"]
    margin = 4 * micron
    legend = 72 * micron
    pixel = -(-(die.height() + 2 * margin) // HEIGHT)
    width = -(-(die.width() + legend + 3 * margin) // pixel)
    canvas = Canvas(kdb, micron, die.left - margin, die.bottom - margin, width, HEIGHT, pixel)

    # CELLS
    for name, _, colour in UNITS:
        canvas.boxes(shapes["cells"][name], rgb(colour), int(GROW * micron), 1.0 / FULL)
    canvas.boxes(shapes["cells"][BUFFERS[0]], rgb(BUFFERS[1]), 0, 1.0 / FULL)

    # MACROS
    for macro in shapes["macros"]:
        box = kdb.Box(*macro["box"])
        canvas.paint(kdb.Region(box), MACRO_FILL)
        canvas.frame(box, INK, 2 * pixel)
        if box.height() > 2 * box.width():
            canvas.text(macro["label"], box.center().x, box.center().y, INK, upright=True, centre=True)
        else:
            first, second = macro["label"].split(" ", 1)
            offset = TEXT_HEIGHT * pixel * 2 // 3
            canvas.text(first, box.center().x, box.center().y + offset, INK, centre=True)
            canvas.text(second, box.center().x, box.center().y - offset, INK, centre=True)

    # LANE LABELS
    # at the centre of each lane's cell area
    for lane in range(len(LANE_COLOURS)):
        boxes = shapes["cells"][f"lane {lane}"]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        x = sum((x0 + x1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / area
        y = sum((y0 + y1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / area
        canvas.text(f"lane {lane}", int(x), int(y), INK, centre=True, backing=WHITE)

    # OUTLINE
    canvas.frame(die.enlarged(pixel, pixel), INK, 2 * pixel)

    # LEGEND
    x = die.right + 2 * margin
    y = die.top - TEXT_HEIGHT * pixel
    swatch = TEXT_HEIGHT * pixel
    row = int(1.7 * TEXT_HEIGHT * pixel)
    for lane, colour in enumerate(LANE_COLOURS):
        canvas.paint(kdb.Region(kdb.Box(x + lane * swatch // 2, y, x + (lane + 1) * swatch // 2, y + swatch)), rgb(colour))
    canvas.text(f"lanes 0 to {len(LANE_COLOURS) - 1}", x + (len(LANE_COLOURS) + 2) * swatch // 2, y, INK)
    for name, _, colour in UNITS[len(LANE_COLOURS):] + [(BUFFERS[0], None, BUFFERS[1])]:
        y -= row
        canvas.paint(kdb.Region(kdb.Box(x, y, x + swatch, y + swatch)), rgb(colour))
        canvas.text(name, x + swatch * 3 // 2, y, INK)
    y -= row
    canvas.paint(kdb.Region(kdb.Box(x, y, x + swatch, y + swatch)), MACRO_FILL)
    canvas.frame(kdb.Box(x, y, x + swatch, y + swatch), INK, 2 * pixel)
    canvas.text("SRAM macro", x + swatch * 3 // 2, y, INK)

    # SCALE
    y -= 2 * row
    canvas.paint(kdb.Region(kdb.Box(x, y, x + 20 * micron, y + 2 * pixel)), INK)
    canvas.text("20 um", x + 20 * micron + swatch // 2, y - swatch // 3, INK)
    canvas.save(image_path)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: layout_image.py dump ODB JSON | draw JSON PNG")
