import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE latency_cycles (\d+)\s*$", re.MULTILINE)
CLOCK_GATE = re.compile(r"\b(ICGx[0-9p]+(?:DC)?_ASAP7_75t_(?:L|R|SL))\b")
PHYSICAL_ONLY = re.compile(r"\b((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:L|R|SL))\b")
SPARE_CELL = re.compile(r"^\s*(\w+)\s+(spare_\d+_\w+)\s*\(", re.MULTILINE)
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
THREADS = 4
BUILD_SECONDS = 7200
RUN_SECONDS = 3600


class CheckError(Exception):
    pass


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# A configuration's included files add their tables and lists to it.
def read_toml(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_toml(name).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    return config


def existing(paths, what):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing {what}: {', '.join(missing)}")
    return paths


def own_models(sources, path):
    gates = set()
    physical = set()
    for source in sources:
        with open(source) as stream:
            text = stream.read()
        gates.update(CLOCK_GATE.findall(text))
        physical.update(PHYSICAL_ONLY.findall(text))
    # Liberty gives no function for these: the clock gate's latch is written
    # here, transparent while CLK is low, and taps, fillers and decaps are
    # empty.
    with open(path, "w") as stream:
        for name in sorted(gates):
            stream.write(f"module {name} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                         f"  logic enable_latch;\n"
                         f"  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                         f"  assign GCLK = CLK & enable_latch;\n"
                         f"endmodule\n")
        for name in sorted(physical):
            stream.write(f"module {name} ();\nendmodule\n")
    return path


def spare_cells(path):
    # cell type of each spare_* instance in a netlist
    with open(path) as stream:
        return {instance: cell_type for cell_type, instance in SPARE_CELL.findall(stream.read())}


def cell_models(work):
    # cell functions from the kit's typical Liberty
    path = os.path.join(work, "cells.v")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    library = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavour} typical Liberty in {library}")
            files.append(found[0])
    script = " ".join(f"read_liberty -ignore_miss_func {file};" for file in files)
    log = os.path.join(work, "cells.log")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {path}"],
                                stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise CheckError(f"yosys could not write the cell models, see {log}")
    return path


def define_list(*groups):
    defines = []
    for group in groups:
        if isinstance(group, dict):
            defines += [name if value is None else f"{name}={value}" for name, value in group.items()]
        elif isinstance(group, list):
            defines += [str(define) for define in group]
        elif group is not None:
            raise CheckError(f"cannot read the defines {group!r}")
    return defines


def simulate(label, work, bench, sources, includes, defines, plusargs, timescale):
    build = os.path.join(work, label)
    os.makedirs(build, exist_ok=True)
    log = os.path.join(work, f"{label}.build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", build, "-j", str(THREADS),
               "--timescale", timescale, "-o", "bench"]
    command += [f"-I{include}" for include in includes]
    command += [f"+define+{define}" for define in defines]
    command += sources
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {label} build ran past {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"Verilator could not build the {label} bench, see {log}")

    run_log = os.path.join(work, f"{label}.run.log")
    try:
        result = subprocess.run([os.path.join(build, "bench"), *plusargs], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {label} run went past {RUN_SECONDS} s")
    with open(run_log, "w") as stream:
        stream.write(result.stdout)
    # Verilator's own closing lines begin with "- "
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    figures = FIGURE.findall(result.stdout)
    figure = int(figures[-1]) if figures else None
    print(f"{label:8s} latency_cycles {figure if figure is not None else 'missing'}, "
          f"{'BENCH PASS' if passed else 'bench did not pass'} ({run_log})")
    return figure, passed


def main():
    arguments = argparse.ArgumentParser(description="latency of a gate-level netlist against the RTL")
    arguments.add_argument("netlist")
    arguments.add_argument("--design", default="design.json")
    arguments.add_argument("--config", default="signoff/mpr_1g1.toml", help="signoff configuration with the macro models")
    arguments.add_argument("--work", default="build/latency")
    options = arguments.parse_args()

    try:
        design = read_json(options.design)
        config = read_toml(options.config)
        bench = design.get("bench") or {}
        if not bench.get("top") or not bench.get("files"):
            raise CheckError(f"{options.design} has no bench")
        workload = [entry for entry in bench.get("plusargs", []) if "test=workload" in entry]
        if len(workload) != 1:
            raise CheckError(f"{options.design} has {len(workload)} workload runs")
        clocks = design.get("clocks") or []
        if not clocks or not clocks[0].get("period_ns"):
            raise CheckError(f"{options.design} gives no clock period")
        plusargs = workload[0].split() + [f"+period_ns={clocks[0]['period_ns']}"]
        timescale = bench.get("timescale") or "1ns/1ps"
        models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]

        rtl_files = existing(design.get("files", []), "RTL files")
        bench_files = existing(bench["files"], "bench files")
        existing(models, "macro models")
        existing([options.netlist], "netlist")
        os.makedirs(options.work, exist_ok=True)

        # RTL RUN
        rtl_own = own_models(rtl_files, os.path.join(options.work, "rtl_cells.sv"))
        rtl_figure, rtl_passed = simulate(
            "rtl", options.work, bench, rtl_files + models + [rtl_own] + bench_files,
            design.get("inc", []) + bench.get("inc", []),
            define_list(design.get("defines"), bench.get("defines")), plusargs, timescale)

        # NETLIST RUN
        cells = cell_models(options.work)
        netlist_own = own_models([options.netlist], os.path.join(options.work, "netlist_cells.sv"))
        netlist_figure, netlist_passed = simulate(
            "netlist", options.work, bench, [options.netlist, cells, netlist_own] + models + bench_files,
            bench.get("inc", []), define_list(bench.get("defines")), plusargs, timescale)
        spares = spare_cells(options.netlist)
    except CheckError as error:
        print(f"check_latency: ERROR {error}")
        return 2

    print(f"spare cells: {len(spares)} spare_* cells simulated in the netlist run, they drive nothing")
    if rtl_figure is None or netlist_figure is None or not rtl_passed or not netlist_passed:
        print("check_latency: FAIL a run gave no latency figure or did not pass")
        return 1
    if rtl_figure != netlist_figure:
        print(f"check_latency: FAIL netlist latency {netlist_figure} cycles, RTL {rtl_figure}")
        return 1
    print(f"check_latency: PASS netlist latency {netlist_figure} cycles, equal to the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
