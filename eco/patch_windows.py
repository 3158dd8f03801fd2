import argparse
import hashlib
import json
import math
import os
import re
import sys

# The sign-off command's DRC runs on a draw of the die's 10 um windows: the
# die is cut into ceil(width / 10) by ceil(height / 10) equal windows, and
# each drawn window is streamed to OUT/drc/windowN.gds with a margin.
WINDOW_UM = 10.0
# The cuts V1 to V7 (GDS layers 21 to 75 of the kit's map) place a window,
# since cells that cross its edge come whole. Over a macro only the upper
# cuts are drawn. V8 is left out: a strap crossing's cut array comes whole.
CUT_LAYERS = {21, 25, 35, 45, 55, 65, 75}

# the widest spare cell, SDFHx1
SPARE_WIDTH_UM = 1.35


class Unreadable(Exception):
    pass


# DEF
def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and nets and components):
        raise Unreadable(f"{path}: no UNITS, DIEAREA, COMPONENTS or NETS section")
    scale = float(units.group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for name, layers in re.findall(r"- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section.group(1)):
            vias[name] = layers.split()
    entries = {}
    for entry in re.split(r"^    - ", nets.group(2), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        entries[name] = entry
    places = {}
    cells = re.split(r"^    - ", components.group(2), flags=re.M)[1:]

    # The counts are held to the section headers because entries are found
    # by the indent that OpenROAD writes, and a DEF written otherwise would
    # read as empty.
    if len(entries) != int(nets.group(1)) or len(cells) != int(components.group(1)):
        raise Unreadable(f"{path}: {len(entries)} nets and {len(cells)} components read, the headers give {nets.group(1)} and {components.group(1)}")
    for entry in cells:
        match = re.match(r"(\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            places[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    box = [int(value) / scale for value in die.groups()]
    return {"scale": scale, "die": box, "vias": vias, "nets": entries, "places": places}


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return [f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"]
    raise Unreadable(f"via {name} is neither in the DEF's VIAS nor a VIAnm of the kit")


# a routed net's shapes as (layers, box in um)
def wiring(entry, scale, vias):
    if "+ ROUTED" not in entry:
        return []
    shapes = []
    body = entry.split("+ ROUTED", 1)[1]
    for statement in re.split(r"\bNEW\b", body):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = [None, None]
        via = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = [x, y]
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                x, y = last if last[0] is not None else (0, 0)
                shapes.append(([layer], (x + dx1, y + dy1, x + dx2, y + dy2)))
                index = close + 1
            elif word == "+" or word in ("USE", "SOURCE", "WEIGHT", "SHAPE", "FIXED", "COVER", "TAPER", "VIRTUAL"):
                if word == "VIRTUAL":
                    close = words.index(")", index)
                    index = close + 1
                else:
                    index += 1
            elif word.startswith("MASK") or word.isdigit():
                index += 1
            else:
                via = word
                index += 1
        if len(points) >= 1:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.append(([layer], (min(xs), min(ys), max(xs), max(ys))))
        if via and points:
            x, y = points[-1]
            shapes.append((via_layers(via, vias), (x, y, x, y)))
    return [(tuple(layers), tuple(value / scale for value in box)) for layers, box in shapes]


# WINDOWS
def grid(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    return columns, rows, width / columns, height / rows


def windows_of(box, die):
    columns, rows, step_x, step_y = grid(die)
    first_column = max(0, min(columns - 1, int((box[0] - die[0]) // step_x)))
    last_column = max(0, min(columns - 1, int((box[2] - die[0]) // step_x)))
    first_row = max(0, min(rows - 1, int((box[1] - die[1]) // step_y)))
    last_row = max(0, min(rows - 1, int((box[3] - die[1]) // step_y)))
    return {(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}


def drawn_windows(folder, die):
    import klayout.db as kdb

    report = os.path.join(folder, "report.json")
    try:
        with open(report) as stream:
            report_data = json.load(stream)
        status = report_data["checks"]["drc"]["status"]
        judged = set(report_data["inputs"].values())
    except (OSError, KeyError, TypeError, ValueError, AttributeError) as error:
        raise Unreadable(f"{report}: no drc check ({error})")
    try:
        names = os.listdir(os.path.join(folder, "drc"))
    except OSError as error:
        raise Unreadable(f"{folder}: no drc folder ({error})")
    streams = sorted(name for name in names if re.fullmatch(r"window\d+\.gds", name))
    if not streams:
        raise Unreadable(f"{folder}/drc holds no window streams")
    columns, rows, step_x, step_y = grid(die)
    drawn = set()
    unplaced = []
    for name in streams:
        layout = kdb.Layout()
        try:
            layout.read(os.path.join(folder, "drc", name))
            top = layout.top_cell()
        except RuntimeError as error:
            raise Unreadable(f"{folder}/drc/{name}: {error}")
        xs = []
        ys = []
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer not in CUT_LAYERS:
                continue
            for shape in top.shapes(layer).each():
                box = shape.bbox()
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
        if len(xs) < 10:
            unplaced.append(name)
            continue
        # Clipped wires reach a little past the window on every side, so
        # the cuts' extent is the window with that margin. Over a macro the
        # cuts may cover only part of it, and a draw whose cuts span less
        # than half a window either way is not placed.
        left, right, bottom, top_edge = min(xs), max(xs), min(ys), max(ys)
        if right - left > step_x + 2.5 or top_edge - bottom > step_y + 2.5:
            raise Unreadable(f"{name}: cuts span {right - left:.2f} x {top_edge - bottom:.2f} um, more than one window")
        if right - left < step_x / 2 or top_edge - bottom < step_y / 2:
            unplaced.append(name)
            continue
        column = int(((left + right) / 2 - die[0]) // step_x)
        row = int(((bottom + top_edge) / 2 - die[1]) // step_y)
        drawn.add((column, row))
    return status, drawn, unplaced, judged


def main():
    arguments = argparse.ArgumentParser(description="nets, layers and DRC windows that a metal-only patch changed")
    arguments.add_argument("start", help="DEF of the released layout")
    arguments.add_argument("patched", help="DEF of the patched layout")
    arguments.add_argument("--drc", nargs="+", default=[], help="sign-off output folders whose DRC draws must cover the patch")
    arguments.add_argument("--gds", help="the patched GDS, which each draw must have read")
    arguments.add_argument("--json", help="write the findings here")
    options = arguments.parse_args()
    try:
        start = read_def(options.start)
        patched = read_def(options.patched)
        if start["die"] != patched["die"]:
            print(f"the die differs: {start['die']} against {patched['die']}")
            return 1
        die = start["die"]
        gds_digest = None
        if options.gds:
            try:
                with open(options.gds, "rb") as stream:
                    gds_digest = hashlib.sha256(stream.read()).hexdigest()
            except OSError as error:
                raise Unreadable(f"{options.gds}: {error}")
        changed = sorted(
            name for name in set(start["nets"]) | set(patched["nets"])
            if start["nets"].get(name) != patched["nets"].get(name)
        )
        rerouted = []
        used_cells = set()
        layers = set()
        windows = set()
        for name in changed:
            old = start["nets"].get(name, "")
            new = patched["nets"].get(name, "")
            old_shapes = wiring(old, start["scale"], start["vias"]) if old else []
            new_shapes = wiring(new, patched["scale"], patched["vias"]) if new else []
            if sorted(old_shapes) != sorted(new_shapes):
                rerouted.append(name)
                for shape_layers, box in set(old_shapes) ^ set(new_shapes):
                    layers.update(shape_layers)
                    windows |= windows_of(box, die)
            old_pins = set(pins(old)) if old else set()
            new_pins = set(pins(new)) if new else set()
            for cell, pin in old_pins ^ new_pins:
                if cell.startswith("spare_"):
                    used_cells.add(cell)
        for cell in used_cells:
            if cell not in patched["places"]:
                raise Unreadable(f"used spare cell {cell} has no place")
            x, y = patched["places"][cell]
            windows |= windows_of((x, y, x + SPARE_WIDTH_UM, y + 0.27), die)
        print(f"nets changed: {len(changed)}, rerouted: {len(rerouted)}")
        if not changed:
            print("no change between the two layouts")
            return 1
        print(f"spare cells used: {' '.join(sorted(used_cells))}")
        print(f"layers changed: {' '.join(sorted(layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0)))}")
        print(f"windows holding the patch: {len(windows)}: {' '.join(f'{column},{row}' for column, row in sorted(windows))}")
        result = {
            "nets_changed": changed,
            "nets_rerouted": rerouted,
            "spare_cells_used": sorted(used_cells),
            "layers_changed": sorted(layers),
            "windows": sorted(windows),
            "draws": {},
        }
        missing = set(windows)
        failed = False
        for folder in options.drc:
            status, drawn, unplaced, judged = drawn_windows(folder, die)
            if gds_digest and gds_digest not in judged:
                print(f"{folder}: its run did not read the patched GDS")
                status = "other layout"
            hits = sorted(windows & drawn)
            result["draws"][folder] = {"status": status, "windows": sorted(drawn), "unplaced": unplaced, "patch_windows": hits}
            print(f"{folder}: drc {status}, {len(drawn)} windows placed ({len(unplaced)} over macros, not counted), {len(hits)} of the patch's: {' '.join(f'{c},{r}' for c, r in hits)}")
            if status != "pass":
                failed = True
            else:
                missing -= drawn
        if options.drc:
            result["uncovered"] = sorted(missing)
            print(f"patch windows no passing draw checked: {len(missing)}: {' '.join(f'{c},{r}' for c, r in sorted(missing))}")
            failed = failed or bool(missing)
        if options.json:
            with open(options.json, "w") as stream:
                json.dump(result, stream, indent=1)
        return 1 if failed else 0
    except Unreadable as error:
        print(f"unreadable: {error}")
        return 2
    except (ValueError, IndexError) as error:
        print(f"unparsed line: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
