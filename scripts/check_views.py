import argparse
import fnmatch
import os
import re
import subprocess
import sys

from check_clock_tree import CheckError, flow_settings

# Port timing of a model may differ from the block's own by this much. A
# model holds scalar checks and a lumped pin capacitance, so neither the
# die driver's slew nor the resistance of the port's wire reaches it.
TOLERANCE_PS = 5.0
SESSION_SECONDS = 3600
CORNER_KEYS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EDGE_UM = 0.001
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.MULTILINE)
SLACK = re.compile(r"^(SLACK|DERATED) (\S+) (\S+) (\S+) (\S+)$", re.MULTILINE)
LATEST = re.compile(r"^LATEST (\S+) (\S+)$", re.MULTILINE)
PIN = re.compile(r"^PIN (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", re.MULTILINE)
OBS = re.compile(r"^OBS (\S+) (\S+) (\S+) (\S+) (\S+)$", re.MULTILINE)
INSTANCE = re.compile(r"^INSTANCE (\S+) (\S+) (\S+) (\S+)$", re.MULTILINE)
CLOCK_LINE = re.compile(r"^(\w+) (registers|port_registers) (\d+) (\S+) (\S+) (\S+)$", re.MULTILINE)
CHAIN_LINE = re.compile(r"^(\d+) (\S+) (\S+) (\S+) (\d+) (\d+)$", re.MULTILINE)
PIN_SLEW = re.compile(r"^(\w+) pin_slew (\S+) (\S+)$", re.MULTILINE)

# The die's view: an empty die, the block placed in it from the DEF below.
LEF_SESSION = """read_lef {@TECH@}
read_lef {@LEF@}
read_def {@DEF@}
set block [ord::get_db_block]
set inst [$block findInst u_mpr]
set box [$inst getBBox]
set dbu [$block getDbUnitsPerMicron]
set x0 [$box xMin]
set y0 [$box yMin]
puts "INSTANCE [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
set master [$inst getMaster]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      puts "PIN [$mterm getName] [$mterm getSigType] [[$shape getTechLayer] getName] [expr {([$shape xMin] + $x0) / double($dbu)}] [expr {([$shape yMin] + $y0) / double($dbu)}] [expr {([$shape xMax] + $x0) / double($dbu)}] [expr {([$shape yMax] + $y0) / double($dbu)}]"
    }
  }
}
foreach shape [$master getObstructions] {
  if {[$shape getTechLayer] eq "NULL"} {
    continue
  }
  puts "OBS [[$shape getTechLayer] getName] [expr {([$shape xMin] + $x0) / double($dbu)}] [expr {([$shape yMin] + $y0) / double($dbu)}] [expr {([$shape xMax] + $x0) / double($dbu)}] [expr {([$shape yMax] + $y0) / double($dbu)}]"
}
"""

DIE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN die ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 500000 ) ;
COMPONENTS 1 ;
- u_mpr mpr + PLACED ( 50000 60000 ) N ;
END COMPONENTS
END DESIGN
"""

# Both sessions time the ports from the clock sources, with the budgets
# moved from the mean register arrival to the clock pin. The block is
# timed without derates first, as the model is written, and then with
# them. An output's hold is also given at its latest clock-to-output,
# which is all that a model holds.
TIMING_SESSION = """foreach lib {@LIBS@} {
  read_liberty $lib
}
read_verilog {@VERILOG@}
link_design @TOP@
@SPEF@
source {@SDC@}
# A port that no net joins is untimed, whatever slack it shows.
proc print_slacks {label} {
  foreach port [get_ports *] {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
      set late INF
      set early INF
    }
    puts "$label [get_full_name $port] [get_property $port direction] $late $early"
  }
}
print_slacks SLACK
foreach port [all_outputs] {
  set latest INF
  set drivers [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"]
  if {[llength $drivers] == 1} {
    foreach edge {rise fall} {
      set slack [get_property $port slack_min_$edge]
      set early [get_property $drivers arrival_min_$edge]
      set late [get_property $drivers arrival_max_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && [string is double -strict $early] && [string is double -strict $late]} {
        set slack [expr {$slack + $late - $early}]
        if {$latest eq "INF" || $slack < $latest} {
          set latest $slack
        }
      }
    }
  }
  puts "LATEST [get_full_name $port] $latest"
}
@DERATES@
"""

# Constraints kept from the mode's hand-off SDC. The derates are added to
# the block's session after its nominal figures, since a model holds none.
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_max_delay",
        "set_min_delay", "set_false_path", "set_multicycle_path")


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} {path}")
    with open(path, errors="replace") as stream:
        return stream.read()


def session(tool, label, work, text, threads):
    script = os.path.abspath(os.path.join(work, f"{label}.tcl"))
    log = os.path.join(work, f"{label}.log")
    with open(script, "w") as stream:
        stream.write(text)
    command = [tool, "-no_splash", "-exit", "-threads", str(threads), script]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS, cwd=work)
        except FileNotFoundError:
            raise CheckError(f"no {tool} on the path")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {label} session ran past {SESSION_SECONDS} s, see {log}")
    output = read_text(log, "log")
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", output, re.MULTILINE):
        raise CheckError(f"the {label} session failed, see {log}")
    return output, log


# NOTES
def notes_table(text, header):
    # The list-table whose header row is exactly header, as rows of cells.
    for block in re.split(r"^\.\. list-table::", text, flags=re.MULTILINE)[1:]:
        rows = []
        for line in block.splitlines()[1:]:
            if line.strip() and not line.startswith(" "):
                break
            row = re.match(r"^\s*\* -(?: (.*))?$", line)
            cell = re.match(r"^\s+-(?: (.*))?$", line)
            if row:
                rows.append([(row.group(1) or "").strip()])
            elif cell and rows:
                rows[-1].append((cell.group(1) or "").strip())
        if rows and rows[0] == header:
            if any(len(row) != len(header) for row in rows):
                raise CheckError(f"a row of the table {header} has a missing cell")
            return rows[1:]
    raise CheckError(f"the integration notes have no table with the columns {header}")


def named_ports(cell, ports):
    # ``name`` is a port or bus, ``a[1]`` to ``a[9]`` a range of bits, and
    # ``apb_*`` a pattern.
    found = set()
    for bus, first, last in re.findall(r"``(\w+)\[(\d+)\]`` to ``\1\[(\d+)\]``", cell):
        for bit in range(int(first), int(last) + 1):
            found.add(f"{bus}[{bit}]")
        cell = cell.replace(f"``{bus}[{first}]`` to ``{bus}[{last}]``", "")
    for token in re.findall(r"``([^`]+)``", cell):
        pattern = token.replace("[", "[[]")
        matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern) or port.startswith(token + "[")]
        if not matched:
            raise CheckError(f"the integration notes name {token}, which is no port of the block")
        found.update(matched)
    return found


def picoseconds(cell, what):
    if cell in ("", "none"):
        return None
    match = re.fullmatch(r"(\d+(?:\.\d+)?) ps", cell)
    if not match:
        raise CheckError(f"unread {what} '{cell}' in the integration notes")
    return float(match.group(1))


def notes_conditions(text):
    match = re.search(r"driven by\s+(\w+)\s+and\s+every\s+output\s+loaded\s+by\s+(\d+(?:\.\d+)?)\s+fF", text)
    if not match:
        raise CheckError("the integration notes give no port driver and load")
    return match.group(1), float(match.group(2))


# NETLIST
def netlist_ports(text):
    header = text[:text.find("endmodule")]
    ports = {}
    for direction, high, low, name in PORT.findall(header):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError("no port declarations in the netlist")
    return ports


# LEF
def uncovered(box, rects):
    # The parts of box that no rectangle covers.
    remaining = [box]
    for rxl, ryl, rxh, ryh in rects:
        pieces = []
        for xl, yl, xh, yh in remaining:
            if rxl >= xh or rxh <= xl or ryl >= yh or ryh <= yl:
                pieces.append((xl, yl, xh, yh))
                continue
            if xl < rxl:
                pieces.append((xl, yl, rxl, yh))
            if rxh < xh:
                pieces.append((rxh, yl, xh, yh))
            if yl < ryl:
                pieces.append((max(xl, rxl), yl, min(xh, rxh), ryl))
            if ryh < yh:
                pieces.append((max(xl, rxl), ryh, min(xh, rxh), yh))
        remaining = pieces
    return [piece for piece in remaining if piece[2] - piece[0] > EDGE_UM and piece[3] - piece[1] > EDGE_UM]


def gds_macros(path, kit_lefs):
    # Macro placements from the GDS, with their sizes from the kit's LEF,
    # since the kit's SRAM layouts are empty.
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("no klayout module in this Python")
    sizes = {}
    for lef in kit_lefs:
        text = read_text(lef, "macro LEF")
        for section in re.split(r"^MACRO ", text, flags=re.MULTILINE)[1:]:
            block = re.search(r"^\s*CLASS BLOCK\b", section, re.MULTILINE)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", section, re.MULTILINE)
            if block and size:
                sizes[section.split()[0]] = (float(size.group(1)), float(size.group(2)))
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "mpr":
        raise CheckError(f"the GDS has top cells {[cell.name for cell in tops]}, not mpr alone")
    outline = tops[0].dbbox()
    macros = []
    for instance in tops[0].each_inst():
        name = instance.cell.name
        if name not in sizes:
            continue
        box = kdb.DBox(0, 0, *sizes[name]).transformed(instance.dcplx_trans)
        macros.append((name, (box.left, box.bottom, box.right, box.top)))
    return (outline.left, outline.bottom, outline.right, outline.top), macros


def check_lef(views, notes, ports, settings, work, threads, misses):
    pins_table = notes_table(notes, ["Ports", "Edge", "Layers"])
    lef = os.path.abspath(os.path.join(views, "mpr.lef"))
    read_text(lef, "LEF")
    die = os.path.join(work, "die.def")
    with open(die, "w") as stream:
        stream.write(DIE_DEF)
    text = LEF_SESSION.replace("@TECH@", settings["TECH_LEF"]).replace("@LEF@", lef).replace("@DEF@", os.path.abspath(die))
    output, log = session("openroad", "lef", work, text, threads)
    instance = INSTANCE.findall(output)
    if len(instance) != 1:
        raise CheckError(f"the block was not placed in the die, see {log}")
    left, bottom, right, top = (float(value) for value in instance[0])
    shapes = {}
    kinds = {}
    for name, kind, layer, *box in PIN.findall(output):
        shapes.setdefault(name, []).append((layer, tuple(float(value) for value in box)))
        kinds[name] = kind
    obstructions = {}
    for layer, *box in OBS.findall(output):
        obstructions.setdefault(layer, []).append(tuple(float(value) for value in box))

    # pin set
    supplies = {name for name, kind in kinds.items() if kind in ("POWER", "GROUND")}
    signals = set(kinds) - supplies
    for name in sorted(set(ports) - signals):
        misses.append(f"lef: port {name} of the netlist has no pin")
    for name in sorted(signals - set(ports)):
        misses.append(f"lef: pin {name} is no port of the netlist")

    # edges and layers
    stated = {}
    for cell, edge, layers in pins_table:
        for name in named_ports(cell, list(ports) + sorted(supplies)):
            stated[name] = (edge, [layer.strip() for layer in layers.split(",")])
    for name in sorted(set(kinds) - set(stated)):
        misses.append(f"lef: the integration notes give no edge or layer for pin {name}")
    bounds = {"west": lambda box: abs(box[0] - left) < EDGE_UM, "east": lambda box: abs(box[2] - right) < EDGE_UM,
              "north": lambda box: abs(box[3] - top) < EDGE_UM, "south": lambda box: abs(box[1] - bottom) < EDGE_UM,
              "over the block": lambda box: True}
    counts = {}
    for name, (edge, layers) in sorted(stated.items()):
        if name not in shapes:
            misses.append(f"lef: pin {name} has no shape")
            continue
        if edge not in bounds:
            raise CheckError(f"unread edge '{edge}' in the integration notes")
        for layer, box in shapes[name]:
            if layer not in layers:
                misses.append(f"lef: pin {name} has a shape on {layer}, not on {', '.join(layers)}")
            elif not bounds[edge](box):
                misses.append(f"lef: pin {name} has a shape at {box} off the {edge} edge")
        missing_layers = set(layers) - {layer for layer, _ in shapes[name]}
        if name in supplies and missing_layers:
            misses.append(f"lef: supply pin {name} has no shape on {', '.join(sorted(missing_layers))}")
        counts[(edge, tuple(layers))] = counts.get((edge, tuple(layers)), 0) + 1
    for (edge, layers), count in sorted(counts.items()):
        place = edge if edge == "over the block" else f"on the {edge} edge"
        print(f"  lef: {count} pins stated {place}, on {', '.join(layers)}")

    # outline and obstructions over the macros
    outline, macros = gds_macros(os.path.join(views, "mpr.gds"), settings["ADDITIONAL_LEFS"].split())
    size = (right - left, top - bottom)
    if abs(outline[2] - outline[0] - size[0]) > EDGE_UM or abs(outline[3] - outline[1] - size[1]) > EDGE_UM:
        misses.append(f"lef: size {size[0]:.3f} x {size[1]:.3f} um, GDS {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um")
    if not macros:
        misses.append("gds: no SRAM macro placed")
    for name, box in macros:
        placed = (box[0] + left - outline[0], box[1] + bottom - outline[1], box[2] + left - outline[0], box[3] + bottom - outline[1])
        for layer in SIGNAL_LAYERS:
            if uncovered(placed, obstructions.get(layer, [])):
                misses.append(f"lef: {name} at {box} is not obstructed on {layer}")
    print(f"  lef: {size[0]:.3f} x {size[1]:.3f} um as the GDS, {len(macros)} SRAM macros obstructed on "
          f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


# LIBERTY
def clock_report(views, corner):
    # The mean register latency and the pin's slew of each clock.
    text = read_text(os.path.join(views, f"mpr_clocks_{corner}.rpt"), "clock report")
    means = {clock: float(mean) for clock, kind, _, _, mean, _ in CLOCK_LINE.findall(text) if kind == "registers"}
    slews = {clock: (float(rise), float(fall)) for clock, rise, fall in PIN_SLEW.findall(text)}
    if set(means) != {"clk", "pclk"} or set(slews) != {"clk", "pclk"}:
        raise CheckError(f"the clock report of {corner} gives means for {sorted(means)} and slews for {sorted(slews)}, "
                         f"not clk and pclk")
    return means, slews


def logical_lines(text):
    return [line.strip() for line in text.replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]


def budget_constraints(notes, mode, ports, means):
    # The notes' budgets count from the mean register arrival; from an ideal
    # edge at the port they grow by that mean on inputs and shrink by it on
    # outputs.
    lines = []
    budgeted = set()
    for cell, clock, modes, input_delay, output_delay in notes_table(notes, ["Ports", "Clock", "Modes", "Input delay", "Output delay"]):
        if mode not in [name.strip().strip("`") for name in modes.split(",")]:
            continue
        clock = clock.strip("`")
        if clock not in means:
            raise CheckError(f"unread clock '{clock}' in the integration notes")
        mean = means[clock]
        for name in sorted(named_ports(cell, list(ports))):
            if name in budgeted:
                raise CheckError(f"the integration notes give {name} two budgets in {mode}")
            budgeted.add(name)
            target = "{" + name + "}"
            if ports[name] == "input":
                delay = picoseconds(input_delay, "input delay")
                if delay is None:
                    raise CheckError(f"the integration notes give input {name} no input delay")
                lines.append(f"set_input_delay -clock {clock} -max {delay + mean:.3f} [get_ports {target}]")
                lines.append(f"set_input_delay -clock {clock} -min {mean:.3f} [get_ports {target}]")
            else:
                delay = picoseconds(output_delay, "output delay")
                if delay is None:
                    raise CheckError(f"the integration notes give output {name} no output delay")
                lines.append(f"set_output_delay -clock {clock} -max {delay - mean:.3f} [get_ports {target}]")
                lines.append(f"set_output_delay -clock {clock} -min {-mean:.3f} [get_ports {target}]")
    return lines, budgeted


def slack_value(text, name, log):
    if text.upper() in ("INF", "-INF") or re.fullmatch(r"-?[0-9.]+e\+(2[89]|3\d)", text):
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unread slack '{text}' of {name}, see {log}")


def slacks(output, log, label="SLACK"):
    found = {}
    for kind, name, direction, late, early in SLACK.findall(output):
        if kind == label:
            found[name.replace("\\", "")] = (slack_value(late, name, log), slack_value(early, name, log))
    if not found:
        raise CheckError(f"no port slacks, see {log}")
    return found


def check_model(views, notes, ports, settings, mode, corner, work, threads, misses):
    model = os.path.abspath(os.path.join(views, f"mpr_{mode}_{corner}.lib"))
    library = read_text(model, "timing model")
    if not re.search(rf"^library \(mpr_{mode}_{corner}\)", library, re.MULTILINE):
        misses.append(f"{mode} {corner}: {os.path.basename(model)} is not the library mpr_{mode}_{corner}")
    hand_off = read_text(os.path.join(views, f"mpr_{mode}.sdc"), "constraints")
    spef = os.path.abspath(os.path.join(views, f"mpr_{corner}.spef"))
    read_text(spef, "parasitics")
    means, clock_slews = clock_report(views, corner)
    driver, load = notes_conditions(notes)
    budgets, budgeted = budget_constraints(notes, mode, ports, means)
    constants = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", hand_off, re.MULTILINE))
    untimed = {"clk", "pclk"}
    for name in sorted(set(ports) - budgeted - untimed - constants):
        misses.append(f"{mode}: the integration notes give port {name} no budget")
    untimed |= constants
    kept = [line for line in logical_lines(hand_off) if line.split()[0] in KEPT]
    derates = [line for line in logical_lines(hand_off) if line.split()[0] == "set_timing_derate"]
    if not any(line.startswith("create_clock") for line in kept) or not derates:
        raise CheckError(f"no clock or no derates in mpr_{mode}.sdc")
    if not constants:
        raise CheckError(f"no port held by case analysis in mpr_{mode}.sdc")

    # The clock pins get the slew that the models and insertion delays were
    # measured with, the other inputs the assumed driver.
    inputs = " ".join("{" + name + "}" for name in sorted(budgeted | constants) if ports[name] == "input")
    common = kept + [f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {{{inputs}}}]",
                     f"set_load {load} [all_outputs]"] + budgets
    for clock, (rise, fall) in sorted(clock_slews.items()):
        common += [f"set_input_transition -rise {rise} [get_ports {clock}]", f"set_input_transition -fall {fall} [get_ports {clock}]"]
    libs = settings[CORNER_KEYS[corner]].split() + settings["ADDITIONAL_LIBS"].split()

    # block
    sdc = os.path.join(work, f"block_{mode}_{corner}.sdc")
    with open(sdc, "w") as stream:
        stream.write("\n".join(common) + "\n")
    text = TIMING_SESSION.replace("@LIBS@", " ".join(libs)).replace("@VERILOG@", os.path.abspath(os.path.join(views, "mpr.v")))
    text = text.replace("@TOP@", "mpr").replace("@SPEF@", f"read_spef {{{spef}}}").replace("@SDC@", os.path.abspath(sdc))
    text = text.replace("@DERATES@", "\n".join(derates + ["print_slacks DERATED"]))
    output, log = session("sta", f"block_{mode}_{corner}", work, text, threads)
    block = slacks(output, log)
    derated = slacks(output, log, "DERATED")
    latest = {name.replace("\\", ""): slack_value(value, name, log) for name, value in LATEST.findall(output)}

    # model in a die
    wrapper = os.path.join(work, "mpr_die.v")
    sdc = os.path.join(work, f"model_{mode}_{corner}.sdc")
    with open(sdc, "w") as stream:
        stream.write("\n".join(common) + "\n")
    text = TIMING_SESSION.replace("@LIBS@", " ".join(libs + [model])).replace("@VERILOG@", os.path.abspath(wrapper))
    text = text.replace("@TOP@", "mpr_die").replace("@SPEF@", "").replace("@SDC@", os.path.abspath(sdc))
    text = text.replace("@DERATES@", "")
    die = slacks(*session("sta", f"model_{mode}_{corner}", work, text, threads))

    # comparison
    # An output's hold in the model is compared with the block's at the
    # output's latest clock-to-output. Where the block's earliest one is
    # sooner, the model is optimistic there, which is reported.
    worst = (0.0, "")
    counts = {"setup": 0, "hold": 0}
    early_outputs = []
    for name in sorted(set(ports) - untimed):
        if name not in block or name not in die:
            misses.append(f"{mode} {corner}: no slack of port {name} in the {'block' if name not in block else 'model'}")
            continue
        for index, check in enumerate(("setup", "hold")):
            own, seen = block[name][index], die[name][index]
            if check == "hold" and ports[name] == "output" and own is not None:
                if name not in latest or latest[name] is None:
                    misses.append(f"{mode} {corner}: no latest clock-to-output of {name} in the block")
                    continue
                if latest[name] - own > TOLERANCE_PS:
                    early_outputs.append((latest[name] - own, name))
                own = latest[name]
            if own is None and seen is None:
                continue
            if own is None or seen is None:
                misses.append(f"{mode} {corner}: {check} of {name} is timed only in the {'model' if own is None else 'block'}")
                continue
            counts[check] += 1
            difference = seen - own
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{check} of {name}, block {own:.1f} ps, model {seen:.1f} ps")
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"{mode} {corner}: {check} of {name} is {seen:.1f} ps in the model and {own:.1f} ps in the block")

    # report
    def worst_of(table, index):
        values = [(table[name][index], name) for name in table if name in ports and name not in untimed and table[name][index] is not None]
        return min(values) if values else (None, "none")

    print(f"  {mode} {corner}: {counts['setup']} setup and {counts['hold']} hold port checks agree within "
          f"{TOLERANCE_PS:g} ps or are listed below, largest difference {worst[0]:+.1f} ps ({worst[1] or 'none'})")
    for index, check in enumerate(("setup", "hold")):
        model_slack, model_port = worst_of(die, index)
        derated_slack, derated_port = worst_of(derated, index)
        loss = max((block[name][index] - derated[name][index] for name in derated
                    if name in block and name not in untimed and block[name][index] is not None and derated[name][index] is not None),
                   default=0.0)
        print(f"    {check}: worst in the model {model_slack:.1f} ps at {model_port}, in the block with derates "
              f"{derated_slack:.1f} ps at {derated_port}; derates take up to {loss:.1f} ps from a port")
    for gap, name in sorted(early_outputs, reverse=True)[:5]:
        print(f"    hold of {name}: the block's earliest clock-to-output is {gap:.1f} ps sooner than the model's")


def check_chains(views, ports, misses):
    # Every scan input starts a chain that ends at the scan output of its
    # own index.
    text = read_text(os.path.join(views, "mpr_chains.rpt"), "chain report")
    chains = {}
    for index, scan_in, scan_out, clock, flops, inversions in CHAIN_LINE.findall(text):
        chains[scan_in] = (scan_out, int(flops))
    for name in sorted(port for port in ports if port.startswith("scan_in")):
        if name not in chains:
            misses.append(f"chains: no chain from {name}")
        elif chains[name][0] != name.replace("scan_in", "scan_out") or chains[name][1] == 0:
            misses.append(f"chains: {name} reaches {chains[name][0]} through {chains[name][1]} flip-flops")
    print(f"  chains: {len(chains)} from scan_in to scan_out, {sum(flops for _, flops in chains.values())} flip-flops")


def write_wrapper(path, ports):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    declarations = []
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    with open(path, "w") as stream:
        stream.write(f"module mpr_die ({', '.join(sorted(buses))});\n" + "\n".join(declarations) +
                     f"\n\n  mpr u_mpr (\n{connections}\n  );\nendmodule\n")


def main():
    arguments = argparse.ArgumentParser(description="read the hand-off views back as the die would")
    arguments.add_argument("--views", default="build/views")
    arguments.add_argument("--notes", default="doc/integration.rst")
    arguments.add_argument("--corners", default="slow fast")
    arguments.add_argument("--modes", default="func shift", help="modes with hand-off constraints")
    arguments.add_argument("--models", default="func", help="modes with timing models")
    arguments.add_argument("--config", default="flow/config.mk", help="flow settings for the kit's views")
    arguments.add_argument("--work", default="build/views_check")
    arguments.add_argument("--threads", type=int, default=4)
    options = arguments.parse_args()

    misses = []
    try:
        os.makedirs(options.work, exist_ok=True)
        notes = read_text(options.notes, "integration notes")
        corners = options.corners.split()
        modes = options.modes.split()
        models = options.models.split()
        unknown = set(corners) - set(CORNER_KEYS)
        if unknown or not corners or not models or set(models) - set(modes):
            raise CheckError(f"unread corners {options.corners}, modes {options.modes} or models {options.models}")
        settings = flow_settings(options.config, list(CORNER_KEYS.values()))
        views = ["mpr.gds", "mpr.lef", "mpr.v", "mpr_chains.rpt"] + [f"mpr_{mode}.sdc" for mode in modes]
        views += [f"mpr_{corner}.spef" for corner in corners] + [f"mpr_clocks_{corner}.rpt" for corner in corners]
        views += [f"mpr_{mode}_{corner}.lib" for mode in models for corner in corners]
        missing = [name for name in views if not os.path.isfile(os.path.join(options.views, name))]
        if missing:
            raise CheckError(f"missing views {missing} in {options.views}")
        print(f"check_views: {options.views} against {options.notes}, tolerance {TOLERANCE_PS:g} ps")
        print("spare cells: not counted, the views are read at the ports and the spare cells reach none")

        ports = netlist_ports(read_text(os.path.join(options.views, "mpr.v"), "netlist"))
        check_chains(options.views, ports, misses)
        write_wrapper(os.path.join(options.work, "mpr_die.v"), ports)
        check_lef(options.views, notes, ports, settings, options.work, options.threads, misses)
        for mode in modes:
            hand_off = logical_lines(read_text(os.path.join(options.views, f"mpr_{mode}.sdc"), "constraints"))
            if not any(line.startswith("create_clock") for line in hand_off) or \
                    not any(line.startswith("set_case_analysis") for line in hand_off):
                misses.append(f"{mode}: mpr_{mode}.sdc has no clock or no case analysis")
        for mode in models:
            for corner in corners:
                check_model(options.views, notes, ports, settings, mode, corner, options.work, options.threads, misses)
    except CheckError as error:
        print(f"check_views: ERROR {error}")
        return 2
    except (OSError, ValueError, TypeError, KeyError, IndexError) as error:
        print(f"check_views: ERROR {type(error).__name__}: {error}")
        return 2

    for miss in misses[:40]:
        print(f"  FAIL {miss}")
    if misses:
        listing = os.path.join(options.work, "misses.txt")
        with open(listing, "w") as stream:
            stream.write("".join(f"{miss}\n" for miss in misses))
        print(f"check_views: FAIL {len(misses)} misses, all in {listing}")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
