import argparse
import math
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from check_clock_tree import CheckError, flow_settings, session

CORNERS = [("slow", "WC_NLDM_LIB_FILES"), ("fast", "BC_NLDM_LIB_FILES")]
SLEWS_PS = [0, 10, 20, 30, 40, 50, 60]
THREADS = 4
POINT = re.compile(r"^POINT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", re.MULTILINE)
PATH = re.compile(r"^PATH (\S+) (min|max) (\S+) (\S+)$", re.MULTILINE)
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers\.$", re.MULTILINE)

# One session a corner. The reference row takes the constraints as they
# are, so that the port budgets count from the register that they pick.
SESSION = """set ::clock_tree_built 1
foreach lib {@LIBS@} {
  read_liberty $lib
}
@READ@
sta::set_path_divider {@DIVIDER@}
read_spef {@SPEF@}
sta::set_path_divider /
foreach sdc {@SDC@} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REGISTER CLOCK PINS
# Clock gates, macros and spare cells are left out of the skew, as in the
# clock tree check.
set sinks {}
foreach pin [all_registers -clock [get_clocks {@CLOCK@}] -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend sinks $pin
}
set port_pin [sta::find_pin {@CLOCK@}]
set loads {}
foreach iterm [[[[ord::get_db_block] findBTerm {@CLOCK@}] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}

proc ps {time} {
  if {$time eq "INF" || $time eq "-INF"} {
    return nan
  }
  return [format %.2f [expr {[sta::time_ui_sta $time] * 1e12}]]
}

proc report_point {label} {
  set hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  foreach side {min max} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts "PATH $label $side [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
  set arrivals {}
  foreach pin $::sinks {
    lappend arrivals [expr {([ps [get_property $pin arrival_min_rise]] + [ps [get_property $pin arrival_max_rise]]) / 2}]
  }
  set port_slew [ps [get_property $::port_pin slew_max_rise]]
  set load_slew 0
  foreach pin $::loads {
    set load_slew [expr {max($load_slew, [ps [get_property $pin slew_max_rise]])}]
  }
  puts "POINT $label $hold $setup [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $port_slew [format %.2f $load_slew]"
}

report_point sdc

# SWEEP
# OpenSTA keeps a driving cell ahead of an input transition and has no
# command to remove one, so the port's drive is set again with no cell.
sta::set_drive_cell_cmd NULL NULL [get_ports {@CLOCK@}] NULL 0 0 NULL [sta::parse_rise_fall_flags none] [sta::parse_min_max_all_flags none]
foreach slew {@SLEWS@} {
  set_input_transition [sta::time_sta_ui [expr {$slew * 1e-12}]] [get_ports {@CLOCK@}]
  report_point $slew
}
report_parasitic_annotation
"""


def spef_divider(path):
    try:
        with open(path, errors="replace") as stream:
            for number, line in enumerate(stream):
                if line.startswith("*DIVIDER"):
                    return line.split()[1]
                if number > 100:
                    break
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    raise CheckError(f"{path} has no *DIVIDER line in its header")


def number(text, what, log):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"unread {what} '{text}', see {log}")
    if not math.isfinite(value) or abs(value) > 1e6:
        raise CheckError(f"no {what} found, see {log}")
    return value


def measure(output, log, slews, spef):
    # A name of the SPEF that the database lacks leaves its net with pin
    # loads only. That happens when the SPEF was extracted from another
    # copy of the layout.
    if re.search(r"^\[WARNING STA-\d+\] " + re.escape(spef), output, re.MULTILINE):
        raise CheckError(f"{spef} does not match the database, see {log}")
    partial = PARTIAL.search(output)
    if not partial:
        raise CheckError(f"no parasitic annotation report, see {log}")
    if int(partial.group(1)) > 0:
        raise CheckError(f"{partial.group(1)} drivers partially annotated from {spef}, see {log}")
    points = {}
    for label, hold, setup, count, early, late, port_slew, load_slew in POINT.findall(output):
        if int(count) == 0:
            raise CheckError(f"no register clock pin of the clock, see {log}")
        points[label] = {"hold": number(hold, "hold slack", log), "setup": number(setup, "setup slack", log),
                         "sinks": int(count), "earliest": number(early, "clock arrival", log),
                         "latest": number(late, "clock arrival", log),
                         "port_slew": number(port_slew, "port slew", log),
                         "load_slew": number(load_slew, "load slew", log)}
    expected = [str(slew) for slew in slews] + ["sdc"]
    missing = [label for label in expected if label not in points]
    if missing:
        raise CheckError(f"no result for clock slew {missing}, see {log}")
    # The sweep relies on the driving cell being gone from the port
    for label in expected[:-1]:
        if abs(points[label]["port_slew"] - float(label)) > 0.05:
            raise CheckError(f"clock port slew {points[label]['port_slew']} ps where {label} ps was set, see {log}")
    for label, side, start, end in PATH.findall(output):
        if label in points:
            points[label][side] = (start, end)
    unpathed = [label for label in points if "min" not in points[label] or "max" not in points[label]]
    if unpathed:
        raise CheckError(f"no worst path for clock slew {unpathed}, see {log}")
    return points


def main():
    arguments = argparse.ArgumentParser(description="hold, setup and skew against the clock port's input slew")
    arguments.add_argument("database", help="routed database (.odb) or routed DEF")
    arguments.add_argument("--spef", help="extracted parasitics for both corners")
    arguments.add_argument("--spef-slow", help="extracted parasitics for the slow corner")
    arguments.add_argument("--spef-fast", help="extracted parasitics for the fast corner")
    arguments.add_argument("--sdc", nargs="+", default=["constraints/mpr.sdc", "constraints/mpr_func_case.sdc"])
    arguments.add_argument("--clock", default="clk", help="clock port")
    arguments.add_argument("--slews", nargs="+", type=float, default=SLEWS_PS, help="input slews in ps")
    arguments.add_argument("--config", default="flow/config.mk", help="flow settings for the kit's views")
    arguments.add_argument("--work", default="build/clock_slew")
    arguments.add_argument("--table", help="also write the table here as TSV")
    options = arguments.parse_args()
    slews = [f"{slew:g}" for slew in options.slews]

    try:
        spefs = {"slow": options.spef_slow or options.spef, "fast": options.spef_fast or options.spef}
        if not os.path.isfile(options.database):
            raise CheckError(f"no database {options.database}")
        for corner, path in spefs.items():
            if not path or not os.path.isfile(path):
                raise CheckError(f"no parasitics for the {corner} corner ({path})")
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

        texts = {}
        for corner, key in CORNERS:
            libs = settings[key].split() + settings["ADDITIONAL_LIBS"].split()
            text = SESSION
            for name, value in {"LIBS": " ".join(libs), "READ": read, "SPEF": os.path.abspath(spefs[corner]),
                                "DIVIDER": spef_divider(spefs[corner]),
                                "SDC": " ".join(os.path.abspath(path) for path in options.sdc),
                                "CLOCK": options.clock, "SLEWS": " ".join(slews)}.items():
                text = text.replace(f"@{name}@", value)
            texts[corner] = text

        # Both corners at once, sharing the thread budget
        with ThreadPoolExecutor(len(CORNERS)) as pool:
            jobs = {corner: pool.submit(session, corner, options.work, text, THREADS // len(CORNERS))
                    for corner, text in texts.items()}
            results = {}
            for corner, job in jobs.items():
                output, log = job.result()
                results[corner] = measure(output, log, slews, os.path.abspath(spefs[corner]))
    except CheckError as error:
        print(f"clock_slew_sweep: ERROR {error}")
        return 2

    # REPORT
    header = ["corner", "clock_slew_ps", "port_slew_ps", "load_slew_ps", "hold_ps", "setup_ps", "skew_ps",
              "earliest_ps", "latest_ps", "sinks"]
    points = [(corner, label, results[corner][label]) for corner, _ in CORNERS for label in slews + ["sdc"]]
    rows = []
    for corner, label, point in points:
        rows.append([corner, label if label != "sdc" else "constraints", f"{point['port_slew']:.1f}",
                     f"{point['load_slew']:.1f}", f"{point['hold']:.1f}", f"{point['setup']:.1f}",
                     f"{point['latest'] - point['earliest']:.1f}", f"{point['earliest']:.1f}",
                     f"{point['latest']:.1f}", str(point["sinks"])])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print(f"clock_slew_sweep: {options.database}, clock {options.clock}, constraints {' '.join(options.sdc)}")
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    print("worst paths (hold, setup)")
    for corner, label, point in points:
        print(f"  {corner} {label}: {' -> '.join(point['min'])}, {' -> '.join(point['max'])}")
    if options.table:
        with open(options.table, "w") as stream:
            stream.write("\t".join(header + ["hold_start", "hold_end", "setup_start", "setup_end"]) + "\n")
            for row, (_, _, point) in zip(rows, points):
                stream.write("\t".join(row + [*point["min"], *point["max"]]) + "\n")

    misses = [(corner, label, results[corner][label]["hold"]) for corner, _ in CORNERS for label in slews
              if results[corner][label]["hold"] < 0]
    for corner, label, hold in misses:
        print(f"   FAIL {corner}: hold {hold:.1f} ps at a clock slew of {label} ps")
    if misses:
        print(f"clock_slew_sweep: FAIL {len(misses)} points with negative hold")
        return 1
    print("clock_slew_sweep: PASS")
    return 0


if __name__ == "__main__":
    # A crash must not read as a hold miss
    try:
        status = main()
    except Exception as error:
        print(f"clock_slew_sweep: ERROR {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
