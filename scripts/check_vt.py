import argparse
import re
import sys

from netlist import PHYSICAL_ONLY, STANDARD_CELL, Design, NetlistError

SPARE = re.compile(r"^spare_\d+_")


def main():
    arguments = argparse.ArgumentParser(description="share of SLVT cells in a netlist")
    arguments.add_argument("netlist")
    arguments.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    options = arguments.parse_args()

    try:
        design = Design(options.netlist)
    except NetlistError as error:
        print(f"check_vt: ERROR {error}")
        return 2

    # CELLS BY FLAVOUR
    # Taps, fillers and decaps carry no logic and are left out of the count,
    # and so are the spare cells, which would only dilute the share.
    flavours = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    macros = 0
    physical = 0
    spares = {}
    for instance, (cell_type, _) in design.cells.items():
        match = STANDARD_CELL.search(cell_type)
        if match is None:
            macros += 1
        elif PHYSICAL_ONLY.match(cell_type):
            physical += 1
        elif SPARE.match(instance):
            spares[match.group(1)] = spares.get(match.group(1), 0) + 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"check_vt: ERROR no standard cells in {options.netlist}")
        return 2

    # REPORT
    share = 100.0 * flavours["SL"] / cells
    print(f"check_vt: {options.netlist}, {cells} standard cells ({macros} macros, {physical} physical-only cells not counted)")
    labels = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    for name, label in labels.items():
        print(f"{label:>5} {flavours[name]:8d} {100.0 * flavours[name] / cells:6.1f}%")
    print(f"spare cells: {sum(spares.values())} spare_* cells not counted in the share"
          + "".join(f", {count} {labels[flavour]}" for flavour, count in sorted(spares.items())))
    if share > options.limit:
        print(f"check_vt: FAIL SLVT share {share:.1f}% is above {options.limit:g}%")
        return 1
    print(f"check_vt: PASS SLVT share {share:.1f}% is at most {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
