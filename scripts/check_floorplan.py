import argparse
import json
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# TARGETS
# The die, the macro columns, the pin edges and the spare grid come from the
# outline's file in flow/outlines/.
UTILISATION = 54.0            # percent of the core, cells and macros at synthesis
UTILISATION_TOLERANCE = 2.0   # percentage points
EDGE_CLEARANCE = 14.0         # um, unless flush with the core edge
CHANNEL_WIDTH = 10.0          # um, channels are 15 to 20 um and joints about 2 um
ROW_REACH = 5.0               # um from a pin shape to the nearest row
CHAIN_LIMIT = 1050            # the specification gives about 1,000 flip-flops a chain
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
TOP_ROUTING_LAYER = "M7"
MACRO_ROLES = {"parameter": "fakeram_256x128", "state": "fakeram7_128x64", "code": "fakeram_256x64"}
CLOCK_PORT = "clk"
CHAIN_CLOCKS = {0: "pclk", **{index: "clk" for index in range(1, 10)}}
SPARE_ROLES = {"tie_low": "TIELOx1", "tie_high": "TIEHIx1", "flop_0": "SDFHx1", "flop_1": "SDFHx1",
               "gate": "ICGx2", "nand_0": "NAND2x1", "nand_1": "NAND2x1", "nor_0": "NOR2x1", "nor_1": "NOR2x1",
               "inv_0": "INVx1", "inv_1": "INVx1", "buf": "BUFx2", "aoi": "AOI21x1", "oai": "OAI21x1",
               "xor": "XOR2x2", "ao22": "AO22x1"}
SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
NON_SCAN = re.compile(r"^(DFF|DHL|DLL|SDFL)")
FIRST_STAGE = re.compile(r"(^|[/.])stage1(\\\[\d+\\\])?(\$|$)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
PORT_BUFFER = re.compile(r"^(input|output)_buffer_")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.misses += 1


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return database, chip.getBlock()


def flow_settings(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isfile(config):
        raise CheckError(f"cannot read the flow settings (FLOW_HOME={flow_home}, {config})")
    command = ["make", "-s", "-C", flow_home, f"DESIGN_CONFIG={os.path.abspath(config)}"]
    command += [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if not separator and line.endswith(":"):
            name, value = line[:-1], ""
        values[name] = value.strip()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise CheckError(f"make printed no value for {missing}")
    return values


def read_outline(path):
    try:
        with open(path) as stream:
            settings = json.load(stream)
        die = tuple(float(value) for value in settings["die"])
        margin = float(settings["core_margin"])
        columns = []
        for column in settings["columns"]:
            contents = {}
            for macro in column["macros"]:
                master = MACRO_ROLES[macro.split()[0]]
                contents[master] = contents.get(master, 0) + 1
            columns.append((column["name"], contents, column["pins"]))
        pin_rules = []
        for entry in settings["pins"]:
            patterns = [rf"{entry['lanes']}\[\d+\]"] if "lanes" in entry else entry["ports"] + entry.get("middle_ports", [])
            pin_rules += [(re.compile(pattern), entry["edge"], entry["layer"]) for pattern in patterns]
        return {
            "name": settings["name"],
            "die": die,
            "core": (die[0] + margin, die[1] + margin, round(die[2] - margin, 3), round(die[3] - margin, 3)),
            "columns": columns,
            "pin_rules": pin_rules,
            "spare_grid": (int(settings["spare_grid"]["columns"]), int(settings["spare_grid"]["rows"])),
            "pins_near_rows": bool(settings.get("pins_near_rows", False)),
            "clock_pin_clear_of_macros": bool(settings.get("clock_pin_clear_of_macros", False)),
        }
    except (OSError, ValueError, KeyError, TypeError, IndexError, AttributeError, re.error) as error:
        raise CheckError(f"cannot read the outline {path}: {type(error).__name__} {error}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# UTILISATION AT FLOORPLAN

def check_outline(report, block, outline):
    dbu = block.getDbUnitsPerMicron()
    for name, box, frozen in (("die", block.getDieArea(), outline["die"]), ("core", block.getCoreArea(), outline["core"])):
        edges = [value / dbu for value in rect(box)]
        same = all(abs(edge - value) < 0.0005 for edge, value in zip(edges, frozen))
        report.item(same, f"{name} outline",
                    f"({', '.join(f'{edge:.3f}' for edge in edges)}) um against the frozen "
                    f"({', '.join(f'{value:.3f}' for value in frozen)})")


def check_utilisation(report, block, database):
    core = rect(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise CheckError("the floorplan database has no core area")
    now = 0
    synthesis = 0
    added = {"spare": [0, 0], "buffer": [0, 0]}
    spare_groups = set()
    for instance in block.getInsts():
        master = instance.getMaster()
        if PHYSICAL_ONLY.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight()
        spare = SPARE.match(instance.getName())
        kind = "spare" if spare else "buffer" if PORT_BUFFER.match(instance.getName()) else None
        if kind:
            added[kind][0] += 1
            added[kind][1] += area
            if spare:
                spare_groups.add(spare.group(1))
            continue
        now += area
        twin = re.sub(r"^SDFH(x[123]_)", r"DFFHQN\1", master.getName())
        if twin != master.getName():
            twin_master = database.findMaster(twin)
            if twin_master is None:
                raise CheckError(f"{twin} is not in the loaded LEFs")
            area = twin_master.getWidth() * twin_master.getHeight()
        synthesis += area
    with_scan = 100.0 * now / core_area
    before_scan = 100.0 * synthesis / core_area
    report.item(abs(before_scan - UTILISATION) <= UTILISATION_TOLERANCE, "utilisation",
                f"{before_scan:.1f}% of the {microns(block, core[2] - core[0]):.2f} x "
                f"{microns(block, core[3] - core[1]):.2f} um core at synthesis (target {UTILISATION:g} "
                f"+- {UTILISATION_TOLERANCE:g}), {with_scan:.1f}% with scan flip-flops")

    # Spare groups and port buffers are placed by the floorplan stage, not
    # synthesised, so they stand apart from the figure above.
    dbu_area = block.getDbUnitsPerMicron() ** 2
    for kind, label in (("spare", f"spare cells: {len(spare_groups)} groups,"), ("buffer", "port buffers:")):
        count, area = added[kind]
        print(f"{label} {count} cells, {area / dbu_area:.1f} um2, {100.0 * area / core_area:.2f} points of utilisation, "
              f"not in the figure at synthesis")


# MACROS

def pin_side(instance):
    box = rect(instance.getBBox())
    centres = []
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = rect(iterm.getBBox())
        centres.append((pin[0] + pin[2]) / 2)
    if not centres:
        raise CheckError(f"macro {instance.getName()} has no signal pins")
    middle = sum(centres) / len(centres)
    return "east" if middle > (box[0] + box[2]) / 2 else "west"


def check_macros(report, block, database, settings, outline):
    macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
    report.item(len(macros) == 9, "macro count", f"{len(macros)} macros")
    core = rect(block.getCoreArea())
    grid = database.getTech().getManufacturingGrid()
    clearance = EDGE_CLEARANCE * block.getDbUnitsPerMicron()

    # grid and core edges
    for instance in macros:
        name = plain(instance.getName())
        box = rect(instance.getBBox())
        placed = instance.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
        on_grid = grid > 0 and box[0] % grid == 0 and box[1] % grid == 0
        report.item(placed and on_grid, f"macro grid {name}",
                    f"{instance.getPlacementStatus()} at ({microns(block, box[0]):.3f}, {microns(block, box[1]):.3f}) um, "
                    f"manufacturing grid {microns(block, grid):.3f} um")
        distances = {"west": box[0] - core[0], "south": box[1] - core[1],
                     "east": core[2] - box[2], "north": core[3] - box[3]}
        bad = {side: distance for side, distance in distances.items()
               if distance < 0 or 0 < distance < clearance}
        report.item(not bad, f"macro edges {name}",
                    ", ".join(f"{side} {microns(block, distance):.2f}" for side, distance in distances.items()) + " um")

    # columns, orientation and pin side
    columns = []
    for instance in sorted(macros, key=lambda instance: instance.getBBox().xMin()):
        box = rect(instance.getBBox())
        if columns and box[0] < columns[-1]["right"]:
            columns[-1]["macros"].append(instance)
            columns[-1]["right"] = max(columns[-1]["right"], box[2])
        else:
            columns.append({"macros": [instance], "right": box[2]})
    report.item(len(columns) == len(outline["columns"]), "macro columns", f"{len(columns)} columns from west to east")
    for (label, contents, facing), column in zip(outline["columns"], columns):
        found = {}
        for instance in column["macros"]:
            found[instance.getMaster().getName()] = found.get(instance.getMaster().getName(), 0) + 1
        report.item(found == contents, f"column {label} macros", f"{found}, expected {contents}")
        for instance in column["macros"]:
            side = pin_side(instance)
            report.item(side == facing, f"column {label} orientation {plain(instance.getName())}",
                        f"{instance.getOrient()}, pins face {side}, expected {facing}")

    # keep-outs
    halo_x = float(settings["MACRO_ROWS_HALO_X"] or 0) * block.getDbUnitsPerMicron()
    halo_y = float(settings["MACRO_ROWS_HALO_Y"] or 0) * block.getDbUnitsPerMicron()
    report.item(halo_x > 0 and halo_y > 0, "macro halo setting",
                f"MACRO_ROWS_HALO_X {settings['MACRO_ROWS_HALO_X']}, MACRO_ROWS_HALO_Y {settings['MACRO_ROWS_HALO_Y']} um")
    # rows are cut around each macro, so the legaliser keeps cells out
    rows = [rect(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise CheckError("the placed database has no rows")
    for instance in macros:
        box = rect(instance.getBBox())
        ring = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        row_hits = sum(1 for row in rows if overlaps(row, ring))
        report.item(row_hits == 0, f"macro keep-out {plain(instance.getName())}",
                    f"{row_hits} rows within {settings['MACRO_ROWS_HALO_X']} x {settings['MACRO_ROWS_HALO_Y']} um")


def check_pin_faces(report, block):
    macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
    core = rect(block.getCoreArea())
    for instance in macros:
        box = rect(instance.getBBox())
        side = pin_side(instance)
        nearest = (core[2] - box[2] if side == "east" else box[0] - core[0], "the core edge")

        # other macros across the pin edge, level with this one
        for other in macros:
            other_box = rect(other.getBBox())
            if other is instance or not (other_box[1] < box[3] and box[1] < other_box[3]):
                continue
            if side == "east" and other_box[2] > box[2]:
                gap = max(0, other_box[0] - box[2])
            elif side == "west" and other_box[0] < box[0]:
                gap = max(0, box[0] - other_box[2])
            else:
                continue
            nearest = min(nearest, (gap, plain(other.getName())))
        report.item(nearest[0] >= CHANNEL_WIDTH * block.getDbUnitsPerMicron(), f"pin face {plain(instance.getName())}",
                    f"pins face {side}, {microns(block, nearest[0]):.2f} um to {nearest[1]} (at least {CHANNEL_WIDTH:g})")


# FIXED CELLS

def spare_group_count(block, grid):
    core = block.getCoreArea()
    columns, rows = grid
    pitch_x = (core.xMax() - core.xMin()) / columns
    pitch_y = (core.yMax() - core.yMin()) / rows
    macros = [rect(instance.getBBox()) for instance in block.getInsts() if instance.getMaster().isBlock()]
    count = 0
    for row in range(rows):
        for column in range(columns):
            x = core.xMin() + (column + 0.5) * pitch_x
            y = core.yMax() - (row + 0.5) * pitch_y
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                count += 1
    return count


def check_fixed_cells(report, block, outline):
    core = rect(block.getCoreArea())
    groups = {}
    buffers = 0
    loose = []
    for instance in block.getInsts():
        name = instance.getName()
        spare = SPARE.match(name)
        if spare:
            groups.setdefault(int(spare.group(1)), {})[spare.group(2)] = instance.getMaster().getName().split("_ASAP7")[0]
        elif PORT_BUFFER.match(name):
            buffers += 1
        else:
            continue
        box = rect(instance.getBBox())
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        if instance.getPlacementStatus() != "FIRM" or not inside:
            loose.append(f"{name} {instance.getPlacementStatus()}{'' if inside else ' outside the core'}")

    # one group at every anchor of the outline's grid that is not over a macro
    expected = spare_group_count(block, outline["spare_grid"])
    incomplete = [index for index in range(expected) if groups.get(index) != SPARE_ROLES]
    extra = sorted(set(groups) - set(range(expected)))
    cells = sum(len(group) for group in groups.values())
    report.item(not incomplete and not extra, "spare groups",
                f"{expected - len(incomplete)} of {expected} groups complete, {cells} spare cells"
                + (f", spare_{incomplete[0]} missing or incomplete" if incomplete else "")
                + (f", spare_{extra[0]} not expected" if extra else ""))
    report.item(buffers > 0 and not loose, "fixed cells",
                f"{cells} spare cells and {buffers} port buffers, {len(loose)} not FIRM inside the core"
                + "".join(f"\n    {item}" for item in loose[:20]))


# PINS

def pin_shapes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def die_edges(shape, die):
    return [edge for edge, touches in (("west", shape[0] == die[0]), ("east", shape[2] == die[2]),
                                       ("south", shape[1] == die[1]), ("north", shape[3] == die[3]))
            if touches]


def check_pins(report, block, outline):
    die = rect(block.getDieArea())
    misses = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = plain(bterm.getName())
        rule = next(((side, layer) for pattern, side, layer in outline["pin_rules"] if pattern.fullmatch(name)), None)
        if rule is None:
            misses.append(f"{name} has no edge in the {outline['name']} outline")
            continue
        side, layer = rule
        boxes = pin_shapes(bterm)
        if not boxes:
            misses.append(f"{name} unplaced")
            continue
        for box in boxes:
            sides = die_edges(rect(box), die)
            found = box.getTechLayer().getName()
            if sides != [side] or found != layer:
                misses.append(f"{name} on {'/'.join(sides) or 'no edge'} {found}, expected {side} {layer}")
    if count == 0:
        raise CheckError("the placed database has no signal ports")
    report.item(not misses, "pins", f"{count} signal pins, {len(misses)} misplaced"
                + "".join(f"\n    {miss}" for miss in misses[:20]))


def row_distance(shape, rows):
    return min(max(row[0] - shape[2], shape[0] - row[2], 0) + max(row[1] - shape[3], shape[1] - row[3], 0)
               for row in rows)


# A pin over a macro that stands flush with its edge has no row within reach,
# so its buffer lands beyond the macro.
def check_pin_rows(report, block, outline):
    rows = [rect(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise CheckError("the placed database has no rows")
    reach = ROW_REACH * block.getDbUnitsPerMicron()
    distances = []
    for bterm in block.getBTerms():
        boxes = pin_shapes(bterm)
        if bterm.getSigType() in ("POWER", "GROUND") or not boxes:
            continue
        distances.append((min(row_distance(rect(box), rows) for box in boxes), plain(bterm.getName())))
    if not distances:
        raise CheckError("the placed database has no placed signal pins")
    distances.sort(reverse=True)
    far = [(distance, name) for distance, name in distances if distance > reach]
    detail = (f"{len(distances)} signal pins, worst {distances[0][1]} {microns(block, distances[0][0]):.2f} um "
              f"from a row (Manhattan, from the pin shape)")
    if not outline["pins_near_rows"]:
        print(f"pin rows: {detail}, {len(far)} beyond {ROW_REACH:g} um, not a target of the {outline['name']} outline")
        return
    report.item(not far, "pin rows", f"{detail}, {len(far)} beyond {ROW_REACH:g} um"
                + "".join(f"\n    {name} {microns(block, distance):.2f} um" for distance, name in far[:20]))


def check_clock_pin(report, block):
    bterm = block.findBTerm(CLOCK_PORT)
    boxes = [] if bterm is None else pin_shapes(bterm)
    if not boxes:
        raise CheckError(f"no placed pin {CLOCK_PORT}")
    shape = rect(boxes[0])
    edges = die_edges(shape, rect(block.getDieArea()))
    if len(edges) != 1:
        raise CheckError(f"pin {CLOCK_PORT} is on {'/'.join(edges) or 'no'} die edge")
    edge = edges[0]
    vertical = edge in ("west", "east")
    low, high = (shape[1], shape[3]) if vertical else (shape[0], shape[2])
    axis = "y" if vertical else "x"
    nearest = None
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        box = rect(instance.getBBox())
        span = (box[1], box[3]) if vertical else (box[0], box[2])
        gap = max(span[0] - high, low - span[1], 0)
        if nearest is None or gap < nearest[0]:
            nearest = (gap, span, plain(instance.getName()))
    if nearest is None:
        raise CheckError("the placed database has no macros")
    gap, span, name = nearest
    report.item(gap > 0, "clock pin",
                f"{CLOCK_PORT} on the {edge} edge at {axis} {microns(block, (low + high) / 2):.2f} um, nearest macro "
                f"{name} spans {axis} {microns(block, span[0]):.2f} to {microns(block, span[1]):.2f} um")


# ROUTING LAYERS

def check_layers(report, settings):
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        report.item(settings[name] in ROUTING_LAYERS, name.lower(), f"{settings[name] or 'unset'}, allowed M1 to M7")
    report.item(settings["MAX_ROUTING_LAYER"] == TOP_ROUTING_LAYER, "top signal layer",
                f"{settings['MAX_ROUTING_LAYER']}, expected {TOP_ROUTING_LAYER}")
    for name in ("MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if settings[name]:
            report.item(settings[name] in ROUTING_LAYERS, name.lower(), f"{settings[name]}, allowed M1 to M7")


# SCAN CHAINS

def scan_targets(net):
    targets = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                targets.append((("port", plain(bterm.getName())), inversions))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            if REPEATER.match(master):
                inverted = 1 if master.startswith(("INV", "CKINV")) else 0
                stack.append((instance.findITerm("Y").getNet(), inversions + inverted))
            elif master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                targets.append((("flop", instance.getName()), inversions))
    return targets


def data_loads(net):
    flops = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            if REPEATER.match(master):
                stack.append(instance.findITerm("Y").getNet())
            elif master.startswith("SDFH") and iterm.getMTerm().getName() == "D":
                flops.append(instance.getName())
    return flops


def clock_root(iterm, cache):
    net = iterm.getNet()
    path = []
    while True:
        if net is None:
            raise CheckError(f"{plain(iterm.getInst().getName())} has no clock")
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        path.append(net.getName())
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if not ports:
                raise CheckError(f"clock net {net.getName()} has no driver")
            root = ports[0]
            break
        instance = drivers[0].getInst()
        master = instance.getMaster().getName()
        if master.startswith("ICG"):
            net = instance.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = instance.findITerm("A").getNet()
        else:
            raise CheckError(f"clock net {net.getName()} is driven by {master}")
    for name in path:
        cache[name] = root
    return root


def check_chains(report, block, chains_file):
    flops = {}
    non_scan = []
    spares = 0
    for instance in block.getInsts():
        master = instance.getMaster().getName()
        if SPARE.match(instance.getName()):
            spares += master.startswith("SDFH")
        elif master.startswith("SDFH"):
            flops[instance.getName()] = instance
        elif NON_SCAN.match(master):
            non_scan.append(plain(instance.getName()))
    report.item(bool(flops) and not non_scan, "full scan",
                f"{len(flops)} scan flip-flops, {len(non_scan)} other flip-flops or latches"
                + (f", e.g. {non_scan[0]}" if non_scan else "")
                + f", {spares} spare flip-flops not counted, they stay out of the chains")

    cache = {}
    chained = {}
    description = []
    for index, expected_clock in CHAIN_CLOCKS.items():
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None:
            raise CheckError(f"no port scan_in[{index}]")
        order = []
        clocks = set()
        inversions = 0
        problem = ""
        targets = scan_targets(scan_in.getNet())
        while True:
            if len(targets) != 1:
                problem = f"{len(targets)} scan paths after {plain(order[-1]) if order else 'scan_in'}"
                break
            (kind, name), added = targets[0]
            inversions += added
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problem = f"ends on {name}"
                break
            if name in chained or name in order:
                problem = f"{plain(name)} is reached twice"
                break
            order.append(name)
            inversions += 1
            clocks.add(clock_root(flops[name].findITerm("CLK"), cache))
            targets = scan_targets(flops[name].findITerm("QN").getNet())
        for name in order:
            chained[name] = index
        description.append({"chain": index, "flops": [plain(name) for name in order], "inversions": inversions})

        # a synchroniser's first stage must be followed by the stage it feeds
        pairs = [name for position, name in enumerate(order[:-1])
                 if FIRST_STAGE.search(name) and data_loads(flops[name].findITerm("QN").getNet()) != [order[position + 1]]]
        ends_on_first_stage = bool(order) and FIRST_STAGE.search(order[-1]) is not None
        passed = (not problem and clocks == {expected_clock} and len(order) <= CHAIN_LIMIT
                  and not pairs and not ends_on_first_stage)
        detail = f"{len(order)} flip-flops on {'/'.join(sorted(clocks)) or 'no clock'}, {inversions} inversions"
        if problem:
            detail += f", broken: {problem}"
        if pairs:
            detail += f", first stage {plain(pairs[0])} not followed by its second stage"
        if ends_on_first_stage:
            detail += f", ends on first stage {plain(order[-1])}"
        report.item(passed, f"chain {index}",
                    detail + f" (expected {expected_clock}, at most {CHAIN_LIMIT})")

    missing = [plain(name) for name in flops if name not in chained]
    report.item(not missing, "chain coverage", f"{len(flops) - len(missing)} of {len(flops)} scan flip-flops chained"
                + (f", e.g. {missing[0]} is not" if missing else ""))

    if chains_file:
        try:
            with open(chains_file) as stream:
                written = {chain["chain"]: chain for chain in json.load(stream)["chains"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read {chains_file}: {error}")
        for chain in description:
            entry = written.get(chain["chain"])
            same = (entry is not None and entry.get("flops") == chain["flops"]
                    and entry.get("inversions", -1) % 2 == chain["inversions"] % 2)
            report.item(same, f"chain {chain['chain']} description",
                        f"{os.path.basename(chains_file)} {'matches' if same else 'differs from'} the database")


def main():
    arguments = argparse.ArgumentParser(description="floorplan and scan targets of a placed database")
    arguments.add_argument("--outline", required=True, help="the outline's settings (flow/outlines/NAME.json)")
    arguments.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    arguments.add_argument("--placed", required=True, help="placed (or later) database")
    arguments.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    arguments.add_argument("--chains", help="chain description written by the stitching")
    arguments.add_argument("--no-chains", action="store_true", help="the database is not stitched yet")
    options = arguments.parse_args()

    report = Report()
    try:
        outline = read_outline(options.outline)
        settings = flow_settings(options.config)
        floorplan_db, floorplan = load(options.floorplan)
        placed_db, placed = load(options.placed)
        print(f"check_floorplan: {options.floorplan}, {options.placed}, {options.config}, {outline['name']} outline")
        check_outline(report, floorplan, outline)
        check_outline(report, placed, outline)
        check_utilisation(report, floorplan, floorplan_db)
        check_macros(report, placed, placed_db, settings, outline)
        check_pin_faces(report, placed)
        check_fixed_cells(report, placed, outline)
        check_pins(report, placed, outline)
        check_pin_rows(report, placed, outline)
        if outline["clock_pin_clear_of_macros"]:
            check_clock_pin(report, placed)
        check_layers(report, settings)
        if options.no_chains:
            print("SKIPPED scan chains: --no-chains given, the database is not stitched")
        else:
            check_chains(report, placed, options.chains)
    except CheckError as error:
        print(f"check_floorplan: ERROR {error}")
        return 2

    if report.misses:
        print(f"check_floorplan: FAIL {report.misses} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_floorplan: ERROR {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
