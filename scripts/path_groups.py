#!/usr/bin/env python3
"""Group setup endpoints by pipeline edge and write the worst path of each group."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["slack", "start", "end", "start_clock", "end_clock", "launch_latency", "capture_latency", "skew", "arrival"]
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_?$")
EDGE_NAME = re.compile(r"^([a-z_]*?[a-z])(\d+)_q$")
EDGE_COMMENT = re.compile(r"logic\b[^;]*?\b(\w+)\s*[,;]\s*//.*\bedge (\d+)")


def rtl_edges(rtl):
    """Register and port names that the RTL marks with their edge."""
    edges = {}
    for path in sorted(Path(rtl).glob("*.sv")):
        for line in path.read_text().splitlines():
            match = EDGE_COMMENT.search(line)
            if match:
                edges[match.group(1)] = int(match.group(2))
    return edges


def register(pin):
    """Instance path and base name of a register pin, without bits and cell suffix."""
    instance = pin.rsplit("/", 1)[0]
    instance = SUFFIX.sub("", instance.replace("\\", ""))
    instance = re.sub(r"\[\d+\]$", "", instance)
    parts = instance.split("/")
    return parts[:-1], parts[-1]


SRAM_GATE = re.compile(r"^u_render/(u_prm\d|u_state_\w+|u_code_\w+)/u_gate/u_cell/ENA$")


def label(pin, clock, edges, ports):
    if SRAM_GATE.match(pin.replace("\\", "")):
        return "SRAM clock gate enables"
    if "/" not in pin:
        base = re.sub(r"\[\d+\]$", "", pin.replace("\\", ""))
        return f"{ports[base]} {base}" if base in ports else f"port {base}"
    path, name = register(pin)
    unit = "/".join(re.sub(r"\[\d+\]", "", part) for part in path)
    unit = unit.replace("g_lane.u_lane", "lane").replace("u_render/", "")
    name = re.sub(r"^g_\w+(\[\d+\])?\.", "", name)
    match = EDGE_NAME.match(name)
    if match:
        return f"{unit} edge {match.group(2)} ({match.group(1)})"
    if name in edges:
        return f"{unit} edge {edges[name]} ({name})"
    if clock != "clk":
        return f"{unit} {name} ({clock})"
    return f"{unit} {name}"


def read_ends(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"path_groups: {path} holds no endpoints")
    for row in rows:
        missing = [column for column in COLUMNS if row.get(column) in (None, "")]
        if missing:
            raise SystemExit(f"path_groups: {path}: row without {', '.join(missing)}: {row}")
        row["slack"] = float(row["slack"])
    return rows


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("ends", help="TSV of endpoints from flow/path_groups.tcl")
    arguments.add_argument("--rtl", default="rtl", help="RTL folder whose declarations name their edge")
    arguments.add_argument("--limit", type=float, default=0.0, help="slack below which an endpoint counts as failing (ps)")
    arguments.add_argument("--title", default="Path groups")
    arguments.add_argument("--rows", type=int, default=0, help="groups to list, worst first (0: all)")
    options = arguments.parse_args()

    edges = rtl_edges(options.rtl)
    ports = {"prm_valid": "input", "prm_data": "input", "prm_last": "input", "prm_epoch": "input", "rst_n": "input",
             "scan_in": "input", "scan_en": "input", "smp_valid": "output", "smp_data": "output", "prm_ready": "output",
             "scan_out": "output"}
    groups = {}
    for row in read_ends(options.ends):
        start = label(row["start"], row["start_clock"], edges, ports)
        end = label(row["end"], row["end_clock"], edges, ports)
        kind = "crossing" if row["start_clock"] != row["end_clock"] else row["end_clock"]
        key = (kind, start, end)
        group = groups.setdefault(key, {"worst": row, "count": 0, "failing": 0})
        group["count"] += 1
        if row["slack"] < options.limit:
            group["failing"] += 1
        if row["slack"] < group["worst"]["slack"]:
            group["worst"] = row

    ordered = sorted(groups.items(), key=lambda item: item[1]["worst"]["slack"])
    if options.rows:
        ordered = ordered[:options.rows]
    print(options.title)
    print("=" * len(options.title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [["Clock", "From", "To", "Worst (ps)", "Failing", "Listed", "Example path"]] + [
        [kind, start, end, f"{group['worst']['slack']:+.1f}", str(group["failing"]), str(group["count"]),
         f"``{SUFFIX.sub('', group['worst']['start'].rsplit('/', 1)[0]) if '/' in group['worst']['start'] else group['worst']['start']}`` to "
         f"``{SUFFIX.sub('', group['worst']['end'].rsplit('/', 1)[0]) if '/' in group['worst']['end'] else group['worst']['end']}``"]
        for (kind, start, end), group in ordered
    ]:
        print("   * - " + cells[0])
        for cell in cells[1:]:
            print("     - " + cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
