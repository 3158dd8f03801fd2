import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

DESIGN = "mpr"
# A port's first or last cell must stand within this margin of the row
# nearest its pin. The west pins lie over the parameter SRAMs, whose rows
# start about 20 um in.
MARGIN_UM = 5.0
# The clock trees start at these pins, so their first buffer may stand
# anywhere along the trunk.
EXEMPT = ["clk", "pclk"]
LEF_SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
# Every flavour's LEF is read, since the ECO stage swaps cells to RVT.
FLOW_OVERRIDES = ["ASAP7_USE_VT=LVT SLVT RVT"]
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")


class CheckError(Exception):
    pass


def flow_lefs(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isfile(config):
        raise CheckError(f"cannot read the flow settings (FLOW_HOME={flow_home}, {config})")
    command = ["make", "-s", "-C", flow_home, f"DESIGN_CONFIG={os.path.abspath(config)}", *FLOW_OVERRIDES]
    command += [f"print-{name}" for name in LEF_SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()[-400:]}")
    lefs = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if separator and name in LEF_SETTINGS:
            lefs[name] = value.split()
    missing = [name for name in LEF_SETTINGS if not lefs.get(name)]
    if missing:
        raise CheckError(f"make printed no value for {missing}")
    return [path for name in LEF_SETTINGS for path in lefs[name]]


def load(path, config):
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        # A LEF of the technology alone gives no library, so only the
        # technology and the DEF's result are tested.
        for lef in flow_lefs(config):
            odb.read_lef(database, lef)
        if database.getTech() is None:
            raise CheckError("the LEFs hold no technology")
        if odb.read_def(database.getTech(), path) is None:
            raise CheckError(f"cannot read {path}")
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != DESIGN:
        raise CheckError(f"{path} holds block {block.getName()}, not {DESIGN}")
    return database, block


def centre(boxes):
    return ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
            (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)


def nearest_row(rows, x, y):
    return min(max(box.xMin() - x, 0, x - box.xMax()) + max(box.yMin() - y, 0, y - box.yMax()) for box in rows)


# ONE PORT

def measure(block, rows, bterm):
    dbu = block.getDbUnitsPerMicron()
    name = bterm.getName()
    direction = bterm.getIoType()
    row = {"port": name, "direction": direction.lower(), "cell": "-", "master": "-", "distance": None,
           "row": None, "routed": "-", "status": ""}
    if bterm.getSigType() in ("POWER", "GROUND"):
        row["status"] = "supply, not measured"
        return row
    net = bterm.getNet()
    if net is None:
        raise CheckError(f"port {name} has no net")
    boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() in PLACED for box in pin.getBoxes()]
    if not boxes:
        raise CheckError(f"port {name} has no placed pin shape")
    pin_x, pin_y = centre(boxes)
    row["row"] = nearest_row(rows, pin_x, pin_y) / dbu

    if direction == "INPUT":
        iterms = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    elif direction == "OUTPUT":
        iterms = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    elif direction == "INOUT":
        iterms = [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    else:
        raise CheckError(f"port {name} has direction {direction}")

    wire = net.getWire()
    row["routed"] = f"{wire.getLength() / dbu:.2f}" if wire is not None else "0 unrouted"
    farthest = None
    for iterm in iterms:
        instance = iterm.getInst()
        if instance.getPlacementStatus() not in PLACED:
            raise CheckError(f"cell {instance.getName()} on port {name} is not placed")
        cell_x, cell_y = centre([iterm.getBBox()])
        distance = (abs(cell_x - pin_x) + abs(cell_y - pin_y)) / dbu
        if farthest is None or distance > farthest[0]:
            farthest = (distance, instance)
    if farthest is None:
        row["status"] = "no load, unused" if direction == "INPUT" else "MISS no driver"
        return row
    row["distance"] = farthest[0]
    row["cell"] = farthest[1].getName().replace("\\[", "[").replace("\\]", "]")
    row["master"] = farthest[1].getMaster().getName()
    return row


def main():
    arguments = argparse.ArgumentParser(description="wire from each port pin to its first or last cell")
    arguments.add_argument("database", help="placed or routed database (.odb), or a placed DEF")
    arguments.add_argument("--margin-um", type=float, default=MARGIN_UM,
                           help="allowed beyond the distance from the pin to the nearest row")
    arguments.add_argument("--exempt", nargs="*", default=EXEMPT, help="clock ports, listed but not judged")
    arguments.add_argument("--config", default="flow/config.mk", help="flow settings for the LEFs of a DEF")
    options = arguments.parse_args()

    try:
        _, block = load(options.database, options.config)
        bterms = list(block.getBTerms())
        if not bterms:
            raise CheckError(f"block {DESIGN} has no ports")
        placement_rows = [row.getBBox() for row in block.getRows()]
        if not placement_rows:
            raise CheckError(f"block {DESIGN} has no placement rows")
        rows = [measure(block, placement_rows, bterm) for bterm in bterms]
    except CheckError as error:
        print(f"check_port_wires: ERROR {error}")
        return 2

    # JUDGE
    misses = []
    exempt = []
    unused = []
    supply = 0
    for row in rows:
        if row["distance"] is None:
            if row["status"].startswith("MISS"):
                misses.append(row)
            elif row["status"].startswith("no load"):
                unused.append(row)
            else:
                supply += 1
        elif row["port"] in options.exempt:
            row["status"] = "exempt, clock tree"
            exempt.append(row)
        elif row["distance"] > row["row"] + options.margin_um:
            row["status"] = f"MISS over {row['row'] + options.margin_um:.2f} um"
            misses.append(row)
        else:
            row["status"] = "ok"

    # REPORT
    # Ports without a cell go last, after the farthest-first list.
    rows.sort(key=lambda row: (row["distance"] is None, -(row["distance"] or 0.0), row["port"]))
    routed = sum(1 for row in rows if row["routed"] not in ("-", "0 unrouted"))
    signals = sum(1 for row in rows if row["routed"] != "-")
    print(f"check_port_wires: {options.database}, block {DESIGN}, {len(rows)} ports, "
          f"{routed} of {signals} signal nets routed")
    print(f"limit: pin to first or last cell at most {options.margin_um:g} um beyond the nearest row "
          f"(Manhattan, pin box centres), "
          f"exempt {' '.join(options.exempt) or 'none'}")
    print("spare cells: not measured, no port net reaches them")
    header = ("port", "direction", "cell", "master", "distance um", "row um", "routed um", "status")
    table = [header] + [(row["port"], row["direction"], row["cell"], row["master"],
                         "-" if row["distance"] is None else f"{row['distance']:.2f}",
                         "-" if row["row"] is None else f"{row['row']:.2f}", row["routed"], row["status"])
                        for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(text.rjust(width) if column in (4, 5, 6) else text.ljust(width)
                        for column, (text, width) in enumerate(zip(line, widths))).rstrip())

    judged = sum(1 for row in rows if row["status"] == "ok") + len(misses)
    notes = f"exempt {len(exempt)} clock, unused {len(unused)} input, supply {supply} ports"
    if misses:
        far = sorted((row for row in misses if row["distance"] is not None), key=lambda row: -row["distance"])
        worst = f", worst {far[0]['port']} at {far[0]['distance']:.2f} um" if far else ""
        print(f"check_port_wires: FAIL {len(misses)} of {judged} ports{worst} ({notes})")
        return 1
    print(f"check_port_wires: PASS {judged} ports within {options.margin_um:g} um of their nearest row ({notes})")
    return 0


if __name__ == "__main__":
    if odb is None:
        # openroad aborts on some unreadable databases, so it runs as a child
        # and any exit other than the check's own codes is an error
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                                     *sys.argv[1:]])
        except OSError as error:
            print(f"check_port_wires: ERROR cannot start openroad: {error}")
            sys.exit(2)
        if result.returncode not in (0, 1, 2):
            print(f"check_port_wires: ERROR openroad ended with status {result.returncode}")
            sys.exit(2)
        sys.exit(result.returncode)
    try:
        status = main()
    except Exception as error:
        print(f"check_port_wires: ERROR {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
