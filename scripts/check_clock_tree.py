import argparse
import os
import re
import statistics
import subprocess
import sys

# LIMITS
# The clock plan's own budgets for the tree at the slow corner. Port
# registers and clock slew are judged by the sign-off command and only
# reported here.
INSERTION_PS = 500.0
SKEW_PS = 50.0

CORNERS = [("slow", "WC_NLDM_LIB_FILES"), ("fast", "BC_NLDM_LIB_FILES"), ("typical", "TC_NLDM_LIB_FILES")]
SETTINGS = ["PLATFORM_DIR", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "RCX_RULES", "SET_RC_TCL"]
# The ECO stage swaps cells to RVT in place (flow/flow.mk sets the same
# for its stages), so the timing views of every flavour are read.
FLOW_OVERRIDES = ["ASAP7_USE_VT=LVT SLVT RVT"]
THREADS = 4
SESSION_SECONDS = 3600
CLOCK_GATE = re.compile(r"^ICG")
LINE = re.compile(r"^(SINK|PORT|MACRO) (\S+) (\S+) (\S+) (\S+) (\S+)$", re.MULTILINE)
STATE = re.compile(r"^PARASITICS (routed|placed|none)$", re.MULTILINE)
SPARES = re.compile(r"^SPARES (\d+) (\d+) (\d+)$", re.MULTILINE)

# One session a corner. The database is routed or only placed: a routed one
# is extracted with the kit's rules once, and its SPEF read at every corner;
# a placed one gets estimated wires, with the clock on M5 as the flow
# estimates it. Each register's latency is taken midway between its early
# and late arrival at the rising edge, derates included.
SESSION = """set ::clock_tree_built 1
foreach lib {@LIBS@} {
  read_liberty $lib
}
@READ@
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source {@SET_RC@}
if {$routed} {
  if {{@EXTRACT@} ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file {@RCX@}
    write_spef {@EXTRACT@}
  }
  read_spef {@SPEF@}
  puts "PARASITICS routed"
} elseif {[llength [$block getInsts]] > 0} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS placed"
} else {
  puts "PARASITICS none"
}
foreach sdc {@SDC@} {
  read_sdc $sdc
}
set clock [get_clocks {@CLOCK@}]
set_propagated_clock $clock

# REGISTERS ON PORT PATHS
set skipped {@EXCLUDE@}
foreach source_clock [all_clocks] {
  foreach source [get_property $source_clock sources] {
    lappend skipped [get_full_name $source]
  }
}
# The netlist is walked through combinational cells from each input port to
# the registers that it reaches, and back from each output port.
proc ::stops_walk {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc ::port_registers {block skipped} {
  set found {}
  set seen {}
  set stack {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $skipped && [$bterm getNet] ne "NULL"} {
      lappend stack [list [$bterm getIoType] [$bterm getNet]]
    }
  }
  while {[llength $stack] > 0} {
    set stack [lassign $stack item]
    lassign $item direction net
    if {[dict exists $seen "$direction [$net getName]"]} {
      continue
    }
    dict set seen "$direction [$net getName]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {[::stops_walk $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend stack [list INPUT [$other getNet]]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[::stops_walk $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend stack [list OUTPUT [$other getNet]]
          }
        }
      }
    }
  }
  return $found
}

set port_cells [::port_registers $block $skipped]

# ARRIVALS
# A spare cell's clock pin is tied low, so the clock should reach none of
# them; one that it reaches is counted apart and never taken as a sink.
set spare_clocked 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_clocked
    continue
  }
  if {[string match ICG* $master]} {
    continue
  }
  set kind [expr {[dict exists $port_cells [$inst getName]] ? "PORT" : "SINK"}]
  if {[[$inst getMaster] isBlock]} {
    set kind MACRO
  }
  puts "$kind [get_full_name $pin] $master [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]"
}

# SPARE CELLS
set spare_flops 0
set spare_gates 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [[$inst getMaster] getName]
    incr spare_flops [string match SDF* $master]
    incr spare_gates [string match ICG* $master]
  }
}
puts "SPARES $spare_flops $spare_gates $spare_clocked"
"""


class CheckError(Exception):
    pass


def flow_settings(config, corner_keys):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isfile(config):
        raise CheckError(f"cannot read the flow settings (FLOW_HOME={flow_home}, {config})")
    names = SETTINGS + corner_keys
    command = ["make", "-s", "-C", flow_home, f"DESIGN_CONFIG={os.path.abspath(config)}", *FLOW_OVERRIDES]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if not separator and line.endswith(":"):
            name, value = line[:-1], ""
        values[name] = value.strip()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise CheckError(f"make printed no value for {missing}")
    return values


def session(label, work, text, threads=THREADS):
    # openroad runs in the work folder, where extraction leaves its files
    script = os.path.abspath(os.path.join(work, f"{label}.tcl"))
    log = os.path.join(work, f"{label}.log")
    with open(script, "w") as stream:
        stream.write(text)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-threads", str(threads), "-exit", script],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS, cwd=work)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {label} session ran past {SESSION_SECONDS} s, see {log}")
    with open(log) as stream:
        output = stream.read()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", output, re.MULTILINE):
        raise CheckError(f"the {label} session failed, see {log}")
    return output, log


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unread {what} '{text}'")


def measure(output, log):
    state = STATE.findall(output)
    if state != ["routed"] and state != ["placed"]:
        raise CheckError(f"no parasitics for the layout, see {log}")
    sinks, ports, macros = [], [], []
    for kind, pin, master, early, late, slew in LINE.findall(output):
        entry = (pin, (number(early, "arrival") + number(late, "arrival")) / 2, number(slew, "slew"))
        if kind == "MACRO":
            macros.append(entry)
        else:
            sinks.append(entry)
            if kind == "PORT":
                ports.append(entry)
    if not sinks:
        raise CheckError(f"no register of the clock, see {log}")
    if not ports:
        raise CheckError(f"no register on a port path, see {log}")
    spares = SPARES.findall(output)
    if len(spares) != 1:
        raise CheckError(f"no count of the spare cells, see {log}")
    return state[0], sinks, ports, macros, [int(count) for count in spares[0]]


def main():
    arguments = argparse.ArgumentParser(description="insertion delay and skew of a clock tree after CTS")
    arguments.add_argument("database", help="database after clock tree synthesis (.odb), or a placed DEF")
    arguments.add_argument("--sdc", nargs="+", default=["constraints/mpr.sdc", "constraints/mpr_func_case.sdc"])
    arguments.add_argument("--clock", default="clk")
    arguments.add_argument("--exclude", nargs="*", default=["scan_en"], help="ports held by case analysis")
    arguments.add_argument("--config", default="flow/config.mk", help="flow settings for the kit's views")
    arguments.add_argument("--work", default="build/clock_tree")
    options = arguments.parse_args()

    try:
        if not os.path.isfile(options.database):
            raise CheckError(f"no database {options.database}")
        missing = [path for path in options.sdc if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"missing constraints {missing}")
        settings = flow_settings(options.config, [key for _, key in CORNERS])
        os.makedirs(options.work, exist_ok=True)
        if options.database.endswith(".def"):
            lefs = [os.path.abspath(path) for path in
                    [settings["TECH_LEF"], *settings["SC_LEF"].split(), *settings["ADDITIONAL_LEFS"].split()]]
            read = "\n".join(f"read_lef {{{lef}}}" for lef in lefs) + f"\nread_def {{{os.path.abspath(options.database)}}}"
        else:
            read = f"read_db {{{os.path.abspath(options.database)}}}"
        spef = os.path.abspath(os.path.join(options.work, "extracted.spef"))

        results = {}
        for position, (corner, key) in enumerate(CORNERS):
            libs = settings[key].split() + settings["ADDITIONAL_LIBS"].split()
            text = SESSION
            for name, value in {"LIBS": " ".join(libs), "READ": read, "SET_RC": settings["SET_RC_TCL"],
                                "RCX": settings["RCX_RULES"], "SPEF": spef,
                                "EXTRACT": spef if position == 0 else "",
                                "SDC": " ".join(os.path.abspath(path) for path in options.sdc),
                                "CLOCK": options.clock, "EXCLUDE": " ".join(options.exclude)}.items():
                text = text.replace(f"@{name}@", value)
            output, log = session(corner, options.work, text)
            results[corner] = measure(output, log)
    except CheckError as error:
        print(f"check_clock_tree: ERROR {error}")
        return 2

    # REPORT
    state = results["slow"][0]
    print(f"check_clock_tree: {options.database}, clock {options.clock}, "
          f"{'extracted' if state == 'routed' else 'estimated'} parasitics")
    print(f"limits: insertion delay at most {INSERTION_PS:g} ps and skew at most {SKEW_PS:g} ps at the slow corner; "
          f"port deviation and slew reported only")
    spare_flops, spare_gates, spare_clocked = results["slow"][4]
    print(f"spare cells: {spare_flops} spare flip-flops and {spare_gates} spare clock gates not counted as sinks, "
          f"clock pins tied low, {spare_clocked} reached by {options.clock}")
    print(" corner   sinks  insertion min/mean/max ps  skew ps  port regs  worst port deviation ps  max slew ps")
    misses = 0
    for corner, _ in CORNERS:
        _, sinks, ports, macros, _ = results[corner]
        latencies = [latency for _, latency, _ in sinks]
        mean = statistics.fmean(latencies)
        worst_pin, worst_latency, _ = max(ports, key=lambda entry: abs(entry[1] - mean))
        deviation = worst_latency - mean
        slew_pin, _, slew = max(sinks + macros, key=lambda entry: entry[2])
        print(f" {corner:7s}  {len(sinks):5d}  {min(latencies):7.1f} {mean:7.1f} {max(latencies):7.1f}"
              f"       {max(latencies) - min(latencies):7.1f}  {len(ports):9d}  {deviation:+23.1f}  {slew:11.1f}")
        if corner == "slow" and max(latencies) > INSERTION_PS:
            print(f"   FAIL slow: insertion delay {max(latencies):.1f} ps")
            misses += 1
        if corner == "slow" and max(latencies) - min(latencies) > SKEW_PS:
            print(f"   FAIL slow: skew {max(latencies) - min(latencies):.1f} ps, worst port register {worst_pin}")
            misses += 1
        if macros:
            spread = [latency for _, latency, _ in macros]
            print(f"   {corner}: {len(macros)} macro clock pins at {min(spread):.1f} to {max(spread):.1f} ps, "
                  f"slew up to {max(slew for _, _, slew in macros):.1f} ps")
    if misses:
        print(f"check_clock_tree: FAIL {misses} misses")
        return 1
    print("check_clock_tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
