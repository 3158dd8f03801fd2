import bisect
import json
import math
import os
import re
import sys

import odb

# PORT BUFFERS
# Every port that switches gets a buffer on the free site nearest its pin.
# The clock trees start at their pins, inputs that the logic never reads
# have no first cell to buffer, and constant outputs come from tie cells.
# The scan outputs get theirs when the chains are stitched.
CLOCK_PORTS = {"clk", "pclk"}
PORT_BUFFER = "BUFx2_ASAP7_75t_L"

# SPARE GROUPS
# One group builds a sticky status bit, a two-bit compare or a 2:1 select
# (AO22 with an inverter on the select), from the cells that the block's
# logic uses. Every input is tied low by the group's own TIELO; the TIEHI
# gives a metal fix its constant one.
SPARE_GROUP = [
    ("tie_low", "TIELOx1_ASAP7_75t_L"),
    ("tie_high", "TIEHIx1_ASAP7_75t_L"),
    ("flop_0", "SDFHx1_ASAP7_75t_L"),
    ("flop_1", "SDFHx1_ASAP7_75t_L"),
    ("gate", "ICGx2_ASAP7_75t_L"),
    ("nand_0", "NAND2x1_ASAP7_75t_L"),
    ("nand_1", "NAND2x1_ASAP7_75t_L"),
    ("nor_0", "NOR2x1_ASAP7_75t_L"),
    ("nor_1", "NOR2x1_ASAP7_75t_L"),
    ("inv_0", "INVx1_ASAP7_75t_L"),
    ("inv_1", "INVx1_ASAP7_75t_L"),
    ("buf", "BUFx2_ASAP7_75t_L"),
    ("aoi", "AOI21x1_ASAP7_75t_L"),
    ("oai", "OAI21x1_ASAP7_75t_L"),
    ("xor", "XOR2x2_ASAP7_75t_L"),
    ("ao22", "AO22x1_ASAP7_75t_L"),
]
SPARE_REACH = 30.0            # um, from any row site to the nearest group
COVERAGE_STEP = 1.08          # um between sampled sites


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def flat_name(name):
    return re.sub(r"[\[\]]", "_", name).rstrip("_")


class Sites:
    """Free sites of the cut rows, without the fixed cells and the placement
    blockages, which the detailed placer takes as outside the rows."""

    def __init__(self, block):
        self.block = block
        self.rows = []
        for row in block.getRows():
            site = row.getSite()
            box = row.getBBox()
            self.rows.append((box.yMin(), box.xMin(), box.xMax(), site.getWidth(), row.getOrient()))
        if not self.rows:
            sys.exit("fixed_cells: the floorplan has no rows")
        self.height = block.getRows()[0].getSite().getHeight()
        self.rows.sort()
        self.taken = {}
        for instance in block.getInsts():
            if instance.getMaster().isBlock() or not instance.isPlaced():
                continue
            box = instance.getBBox()
            self.take(box.yMin(), box.xMin(), box.xMax())
        self.blockages = []
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.blockages.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def take(self, y, x0, x1):
        spans = self.taken.setdefault(y, [])
        bisect.insort(spans, (x0, x1))

    def blocked(self, x0, y0, x1, y1):
        return any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in self.blockages)

    def free(self, y, x0, x1):
        for left, right in self.taken.get(y, []):
            if left >= x1:
                break
            if right > x0:
                return False
        return True

    def nearest(self, x, y, width):
        """Lower-left corner and orientation of the free spot whose centre is
        nearest (x, y), as (distance, x, y, orientation)."""
        best = None
        for row_y, row_x0, row_x1, site, orientation in sorted(self.rows, key=lambda row: abs(row[0] + self.height / 2 - y)):
            dy = abs(row_y + self.height / 2 - y)
            if best is not None and dy >= best[0]:
                break
            if row_x1 - row_x0 < width:
                continue
            ideal = x - width / 2
            start = row_x0 + round((min(max(ideal, row_x0), row_x1 - width) - row_x0) / site) * site
            for step in range(0, int((row_x1 - row_x0) / site) + 1):
                found = None
                for candidate in ((start + step * site,) if step == 0 else (start - step * site, start + step * site)):
                    if candidate < row_x0 or candidate + width > row_x1:
                        continue
                    if not self.free(row_y, candidate, candidate + width):
                        continue
                    if self.blocked(candidate, row_y, candidate + width, row_y + self.height):
                        continue
                    found = candidate
                    break
                if found is not None:
                    distance = abs(found + width / 2 - x) + dy
                    if best is None or distance < best[0]:
                        best = (distance, found, row_y, orientation)
                    break
                if best is not None and step * site + dy >= best[0]:
                    break
        return best


def ports_to_buffer(block):
    ports = []
    for term in block.getBTerms():
        name = term.getName()
        direction = term.getIoType()
        if term.getSigType() in ("POWER", "GROUND") or name in CLOCK_PORTS or name.startswith("scan_out"):
            continue
        net = term.getNet()
        iterms = [] if net is None else list(net.getITerms())
        if direction == "INPUT":
            if not any(iterm.isInputSignal() for iterm in iterms) and not name.startswith("scan_in"):
                continue
        elif direction == "OUTPUT":
            drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
            if len(drivers) != 1:
                sys.exit(f"fixed_cells: output {name} has {len(drivers)} drivers")
            if drivers[0].getInst().getMaster().getName().startswith("TIE"):
                continue
        else:
            sys.exit(f"fixed_cells: port {name} is {direction}")
        pins = term.getBPins()
        if not pins:
            sys.exit(f"fixed_cells: port {name} has no pin")
        box = pins[0].getBBox()
        ports.append((name, direction.lower(), (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return sorted(ports, key=lambda port: natural_key(port[0]))


def macro_boxes(block):
    boxes = []
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            box = instance.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def plan(snapshot, plan_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, snapshot)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    sites = Sites(block)
    lines = ["# Generated by flow/fixed_cells.py from the floorplan database."]

    def width(master_name):
        master = database.findMaster(master_name)
        if master is None:
            sys.exit(f"fixed_cells: no master {master_name}")
        return master.getWidth()

    # port buffers
    lines.append("")
    lines.append("# PORT BUFFERS")
    buffer_width = width(PORT_BUFFER)
    farthest = (0.0, "")
    ports = ports_to_buffer(block)
    for name, direction, x, y in ports:
        spot = sites.nearest(x, y, buffer_width)
        if spot is None:
            sys.exit(f"fixed_cells: no free site for the buffer of {name}")
        distance, cell_x, cell_y, orientation = spot
        sites.take(cell_y, cell_x, cell_x + buffer_width)
        farthest = max(farthest, (distance / dbu, name))
        lines.append(f"::port_buffer {{{name}}} {direction}_buffer_{flat_name(name)} {PORT_BUFFER} {cell_x} {cell_y} {orientation}")
    print(f"fixed_cells: {len(ports)} port buffers placed, farthest {farthest[0]:.1f} um from its pin ({farthest[1]})")

    # spare groups on the outline's regular grid, none over a macro
    with open(os.environ["MPR_OUTLINE"]) as handle:
        grid = json.load(handle)["spare_grid"]
    core = block.getCoreArea()
    pitch_x = (core.xMax() - core.xMin()) / grid["columns"]
    pitch_y = (core.yMax() - core.yMin()) / grid["rows"]
    macros = macro_boxes(block)
    anchors = []
    for row in range(grid["rows"]):
        for column in range(grid["columns"]):
            x = core.xMin() + (column + 0.5) * pitch_x
            y = core.yMax() - (row + 0.5) * pitch_y
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                continue
            anchors.append((x, y))

    lines.append("")
    lines.append("# SPARE GROUPS")
    centres = []
    cell_count = 0
    for index, (x, y) in enumerate(anchors):
        group = f"spare_{index}"
        members = []
        for role, master_name in SPARE_GROUP:
            cell_width = width(master_name)
            spot = sites.nearest(x, y, cell_width)
            if spot is None:
                sys.exit(f"fixed_cells: no free site for {group}_{role}")
            _, cell_x, cell_y, orientation = spot
            sites.take(cell_y, cell_x, cell_x + cell_width)
            members.append(f"{{{role} {master_name} {cell_x} {cell_y} {orientation}}}")
            cell_count += 1
        lines.append(f"::spare_group {group} {{{' '.join(members)}}}")
        centres.append((x, y))

    # every row site within reach of a group
    worst = 0.0
    step = round(COVERAGE_STEP * dbu)
    for row_y, row_x0, row_x1, _, _ in sites.rows:
        for site_x in range(row_x0, row_x1 + 1, step):
            nearest = min(abs(site_x - cx) + abs(row_y - cy) for cx, cy in centres)
            worst = max(worst, nearest / dbu)
    print(f"fixed_cells: {len(centres)} spare groups of {len(SPARE_GROUP)} cells ({cell_count} cells), "
          f"every row site within {worst:.1f} um of a group (limit {SPARE_REACH:g})")
    if worst > SPARE_REACH:
        sys.exit(f"fixed_cells: a row site is {worst:.1f} um from the nearest spare group")

    with open(plan_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: fixed_cells.py FLOORPLAN_ODB PLAN_TCL")
    plan(sys.argv[1], sys.argv[2])
