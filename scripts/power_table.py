import argparse
import collections
import csv
import glob
import gzip
import json
import os
import re
import sys
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MACRO_PIN = re.compile(r"^(u_render\.u_\w+)\.u_macro\.(\w+)(?:\\\[(\d+)\\\])?$")
FLOP = re.compile(r"^(SDF|DFF)")
UNIT_PATTERNS = [
    (re.compile(r"^u_render/g_lane\[(\d)\]\.u_lane/"), "lane {0}"),
    (re.compile(r"^u_render/u_seq/"), "sequencer"),
    (re.compile(r"^u_render/u_codegen/"), "code generator"),
    (re.compile(r"^u_stream/"), "stream"),
    (re.compile(r"^u_(apb|cdc)/"), "APB and crossings"),
    (re.compile(r"^u_render/(u_prm\d|u_state_\w+|u_code_\w+)/"), "SRAM wrappers"),
    (re.compile(r"^(input|output)_buffer_"), "port buffers"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(FILLER|TAP|PHY_EDGE)"), "fill and taps"),
]
FRAME_CYCLES = 100


class CheckError(Exception):
    pass


def read_tsv(path, key="instance"):
    try:
        with open(path) as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def clean(name):
    return name.replace("\\", "")


def read_activity(path):
    activity = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = ACTIVITY.match(line.strip())
                if match:
                    activity[clean(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not activity:
        raise CheckError(f"no activity in {path}")
    return activity


def macro_energies(liberty):
    # rise and fall energy of the clock pin and of the other inputs, pJ
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as stream:
        text = stream.read()
    energies = {}
    for pin in ["clk", "addr_in", "ce_in"]:
        block = text[text.index(f"pin({pin})") if f"pin({pin})" in text else text.index(f"bus({pin})"):]
        values = re.findall(r"(rise|fall)_power\(\w+\) \{\s*index_1 \([^)]*\);\s*values \(\"([\d.]+),", block)
        if len(values) < 2:
            raise CheckError(f"no {pin} energy in {liberty}")
        energies[pin] = (float(values[0][1]) + float(values[1][1])) / 2.0
    return energies


def unit_of(name, clock_cells, hold_cells):
    if name in hold_cells:
        return "hold cells"
    if name in clock_cells or re.match(r"^(clkbuf|clkload|clock_|delaybuf)", name) or name.endswith("_clock_buffer"):
        return "clock tree"
    if "/u_reset" in name or name.startswith("u_reset") or "/u_leaf/" in name:
        return "reset tree"
    for pattern, label in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    if re.match(r"^u_render/[^/]+$", name):
        return "sample port"
    return "repair buffers and other"


def main():
    arguments = argparse.ArgumentParser(description="power by component, unit and macro from a sign-off power run")
    arguments.add_argument("signoff", help="the sign-off run's folder (power/, activity/, report.json)")
    arguments.add_argument("--units", required=True, help="folder with flops.tsv, clock_cells.tsv, hold_cells.tsv")
    arguments.add_argument("--limits", default="signoff/mpr_1g1.limits.toml")
    arguments.add_argument("--period-ns", type=float, default=0.909)
    arguments.add_argument("--output", required=True)
    arguments.add_argument("--title", default="Power table")
    options = arguments.parse_args()

    try:
        power = read_tsv(os.path.join(options.signoff, "power", "instances.tsv"))
        activity = read_activity(os.path.join(options.signoff, "activity", "activity.tcl"))
        try:
            with open(os.path.join(options.signoff, "report.json")) as stream:
                figures = json.load(stream).get("figures", {})
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the run's report.json: {error}")
        for key in ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                    "combinational_power_mw", "leakage_power_mw"]:
            if key not in figures:
                raise CheckError(f"report.json has no {key}")
        with open(options.limits, "rb") as stream:
            macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
        flops = {clean(row["instance"]): row["gate"] for row in read_tsv(os.path.join(options.units, "flops.tsv"))}
        clock_cells = {clean(row["instance"]) for row in read_tsv(os.path.join(options.units, "clock_cells.tsv"))}
        hold_rows = read_tsv(os.path.join(options.units, "hold_cells.tsv"))
        hold_cells = {clean(row["instance"]): row["class"] for row in hold_rows}
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
        if not flops or not power:
            raise CheckError("no flip-flops or no instance power")
    except (CheckError, OSError, ValueError) as error:
        print(f"power_table: ERROR {error}")
        return 2

    clock_rate = 2.0 / (options.period_ns * 1e-9)
    frame_s = FRAME_CYCLES * options.period_ns * 1e-9
    lines = [options.title, "=" * len(options.title), "",
             "Written by ``scripts/power_table.py`` (``make power-table``) from the sign-off run's power and",
             "activity reports and the layout that it judged. Power is at TT on the workload's window; the",
             "SRAM figures rest on typical-only views and are estimates.", ""]

    def table(title, header, rows):
        lines.append(title)
        lines.append("-" * len(title))
        lines.append("")
        lines.append(".. list-table::")
        lines.append("   :header-rows: 1")
        lines.append("")
        for row in [header] + rows:
            lines.append("   * - " + str(row[0]))
            for cell in row[1:]:
                lines.append("     - " + str(cell))
        lines.append("")

    # COMPONENTS
    fixed = 0.0
    macro_cells = collections.Counter()
    for row in power:
        if row["cell"].startswith("fakeram"):
            macro_cells[row["cell"]] += 1
    for cell, count in macro_cells.items():
        if cell not in macro_mw:
            print(f"power_table: ERROR no macro_mw for {cell} in {options.limits}")
            return 2
        fixed += count * macro_mw[cell]
    table("Power by component (mW)", ["component", "mW"], [
        ["total (power_mw)", f"{figures['power_mw']:.2f}"],
        ["macros", f"{figures['macro_power_mw']:.2f}"],
        ["of which the specification's fixed macro power", f"{fixed:.2f}"],
        ["clock", f"{figures['clock_power_mw']:.2f}"],
        ["sequential", f"{figures['sequential_power_mw']:.2f}"],
        ["combinational", f"{figures['combinational_power_mw']:.2f}"],
        ["leakage, inside the groups above", f"{figures['leakage_power_mw']:.2f}"],
    ])

    # UNITS
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in power:
        name = clean(row["instance"])
        if row["cell"].startswith("fakeram"):
            continue
        unit = unit_of(name, clock_cells, hold_cells)
        entry = units[unit]
        entry[0] += 1
        entry[1] += float(row["total_w"]) * 1e3
        entry[2 if FLOP.match(row["cell"]) else 3] += float(row["total_w"]) * 1e3
    rows = [[unit, entry[0], f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.3f}"]
            for unit, entry in sorted(units.items(), key=lambda item: -item[1][1])]
    rows.append(["SRAM macros (Liberty and fixed)", sum(macro_cells.values()),
                 f"{figures['macro_power_mw']:.3f}", "", ""])
    table("Power by unit (mW)", ["unit", "cells", "total", "flip-flops", "other cells"], rows)

    # MACROS
    energies = {}
    rows = []
    for row in power:
        if not row["cell"].startswith("fakeram"):
            continue
        name = clean(row["instance"])
        path = name.replace("/", ".")
        cell = row["cell"]
        if cell not in energies:
            libraries = glob.glob(os.path.join(platform, f"{cell}.lib"))
            if not libraries:
                print(f"power_table: ERROR no Liberty for {cell} in {platform}")
                return 2
            energies[cell] = macro_energies(libraries[0])
        clock = activity.get(f"{path}.clk")
        enable = activity.get(f"{path}.ce_in")
        if clock is None or enable is None:
            print(f"power_table: ERROR no activity for {path}.clk or .ce_in")
            return 2
        inputs = sum(value[0] for key, value in activity.items()
                     if key.startswith(f"{path}.") and key != f"{path}.clk" and not key.startswith(f"{path}.rd_out"))
        # The power tool's internal power of a macro is its clock pin's and
        # what it counts on the other inputs; the views' input energy times
        # the input toggles is given beside it.
        clock_mw = clock[0] * energies[cell]["clk"] * 1e-9
        views_input_mw = inputs * energies[cell]["addr_in"] * 1e-9
        internal_mw = float(row["internal_w"]) * 1e3
        if internal_mw < 0.99 * clock_mw:
            print(f"power_table: ERROR {name}: internal power {internal_mw:.4f} mW below its clock pin's {clock_mw:.4f} mW")
            return 2
        input_mw = internal_mw - clock_mw
        rows.append([name.split("/")[1], cell, f"{clock[0] / 2 * frame_s:.1f}", f"{enable[1] * FRAME_CYCLES:.1f}",
                     f"{clock_mw:.3f}", f"{input_mw:.4f}", f"{views_input_mw:.4f}", f"{float(row['switching_w']) * 1e3:.4f}",
                     f"{float(row['leakage_w']) * 1e3:.3f}", f"{macro_mw[cell]:.2f}"])
    rows.sort()
    table("SRAM macros: clock cycles and ce_in-high cycles per 100-cycle frame, power by pin class (mW)",
          ["macro", "cell", "clocked cycles", "ce_in high", "clock pin", "other inputs", "other inputs by the views' energy",
           "outputs", "leakage", "fixed"], rows)

    # FLIP-FLOPS AND CLOCK GATES
    flop_power = {clean(row["instance"]): float(row["total_w"]) * 1e3 for row in power if FLOP.match(row["cell"])}
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0])
    holding = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, gate in flops.items():
        unit = unit_of(name, clock_cells, hold_cells)
        entry = by_unit[unit]
        entry[0] += 1
        entry[2] += flop_power.get(name, 0.0)
        path = name.replace("/", ".")
        if gate != "-":
            entry[1] += 1
            entry[3] += flop_power.get(name, 0.0)
            # copies of one gate, split by location, are counted together
            base = re.sub(r"(/u_cell)_\d+$", r"\1", clean(gate))
            gates[base][0] += 1
            gates[base][1] += flop_power.get(name, 0.0)
        else:
            output = activity.get(f"{path}.QN") or activity.get(f"{path}.Q")
            if output is None:
                continue
            toggles = output[0] / clock_rate
            if toggles < 0.05:
                group = re.sub(r"\\?\[\d+\\?\]|\$.*", "", name.split("/")[-1])
                key = (unit, group)
                holding[key][0] += 1
                holding[key][1] += flop_power.get(name, 0.0)
                holding[key][2] += toggles
    rows = [[unit, entry[0], entry[1], f"{100.0 * entry[1] / entry[0]:.0f}%", f"{entry[2]:.3f}", f"{entry[3]:.3f}"]
            for unit, entry in sorted(by_unit.items())]
    table("Flip-flops by unit", ["unit", "flip-flops", "behind a gate", "share", "mW", "mW behind a gate"], rows)

    rows = []
    for gate, entry in sorted(gates.items()):
        path = gate.replace("/", ".")
        output = activity.get(f"{path}.GCLK")
        if output is None:
            print(f"power_table: ERROR no activity for {path}.GCLK")
            return 2
        open_share = f"{100.0 * output[0] / clock_rate:.1f}%"
        rows.append([gate, entry[0], open_share, f"{entry[1]:.3f}"])
    table("Clock gates (copies together): flip-flops below each and the share of cycles it is open", ["gate", "flip-flops", "open", "flip-flop mW"], rows)

    # REGISTER GROUPS
    # The eight lanes are counted together.
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    for name, gate in flops.items():
        unit = re.sub(r"^lane \d$", "lanes", unit_of(name, clock_cells, hold_cells))
        group = re.sub(r"\[\d+\]|\$.*", "", name.split("/")[-1])
        output = activity.get(name.replace("/", ".") + ".QN") or activity.get(name.replace("/", ".") + ".Q")
        entry = groups[(unit, group)]
        entry[0] += 1
        entry[1] += flop_power.get(name, 0.0)
        entry[2] += output[0] / clock_rate if output else 0.0
        entry[3] = "gated" if gate != "-" else "free"
    rows = [[unit, group, entry[0], entry[3], f"{entry[2] / entry[0]:.3f}", f"{entry[1]:.3f}"]
            for (unit, group), entry in sorted(groups.items(), key=lambda item: -item[1][1])[:30]]
    table("The 30 register groups that draw most (lanes together)",
          ["unit", "register", "flip-flops", "clock", "changes a cycle", "mW"], rows)

    rows = [[unit, group, entry[0], f"{entry[2] / entry[0]:.3f}", f"{entry[1]:.3f}"]
            for (unit, group), entry in sorted(holding.items(), key=lambda item: -item[1][1]) if entry[0] >= 8]
    table("Ungated flip-flops that change in fewer than 5% of cycles (groups of 8 or more)",
          ["unit", "register", "flip-flops", "changes a cycle", "mW"], rows)

    # HOLD CELLS
    hold_power = collections.defaultdict(lambda: [0, 0.0])
    by_name = {clean(row["instance"]): float(row["total_w"]) * 1e3 for row in power}
    for name, kind in hold_cells.items():
        hold_power[kind][0] += 1
        hold_power[kind][1] += by_name.get(name, 0.0)
    rows = [[kind, entry[0], f"{entry[1]:.3f}"] for kind, entry in sorted(hold_power.items())]
    rows.append(["all", sum(entry[0] for entry in hold_power.values()), f"{sum(entry[1] for entry in hold_power.values()):.3f}"])
    table("Hold cells by path class", ["class", "cells", "mW"], rows)

    with open(options.output, "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
