import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SUMMARY = re.compile(r"^MACRO CLOCK (\S+) cycles=(\d+) enabled=(\d+) pulses=(\d+) mismatches=(\d+)\s*$", re.MULTILINE)
MISMATCH = re.compile(r"^MACRO CLOCK MISMATCH .*$", re.MULTILINE)
BIND = re.compile(r"^\s*bind\s+(\w+)\s+mpr_macro_clock_monitor\b", re.MULTILINE)
MACROS = ["u_prm0", "u_prm1", "u_prm2", "u_state_a_lo", "u_state_a_hi", "u_state_b_lo", "u_state_b_hi",
          "u_code_even", "u_code_odd"]
RENDER = "dut.u_render"
HERE = os.path.dirname(os.path.abspath(__file__))
CLOCK_GATE_MODEL = os.path.join(HERE, "icg_cell.sv")
MONITOR = os.path.join(HERE, "macro_clock_monitor.sv")
BIND_FILE = os.path.join(HERE, "macro_clock_bind.sv")
THREADS = 2
BUILD_SECONDS = 600
RUN_SECONDS = 120
SHOWN_MISMATCHES = 5

sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
from check_latency import CheckError, define_list, existing, read_json, read_toml  # noqa: E402


def bound_macros(macros):
    with open(BIND_FILE) as stream:
        bound = set(BIND.findall(stream.read()))
    unbound = [name for name in macros if name not in bound]
    if unbound:
        raise CheckError(f"{BIND_FILE} binds no monitor into {', '.join(unbound)}")


def build(build_folder, bench, sources, includes, defines, timescale):
    os.makedirs(build_folder, exist_ok=True)
    binary = os.path.join(build_folder, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    log = os.path.join(build_folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", build_folder, "-j", str(THREADS),
               "--timescale", timescale, "-o", "bench"]
    command += [f"-I{include}" for include in includes]
    command += [f"+define+{define}" for define in defines]
    command += sources
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except FileNotFoundError:
            raise CheckError("verilator is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the build ran past {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError(f"Verilator could not build the bench, see {log}")
    return binary


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(binary, build_folder, plusargs, period):
    name = run_name(plusargs)
    log = os.path.join(build_folder, f"{name}.log")
    try:
        result = subprocess.run([binary, *plusargs.split(), f"+period_ns={period}"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {name} run went past {RUN_SECONDS} s")
    with open(log, "w") as stream:
        stream.write(result.stdout)

    # BENCH VERDICT
    # Verilator's own closing lines begin with "- ", and the monitors print
    # their summaries from final blocks, after the bench's last line.
    bench_lines = [line.strip() for line in result.stdout.splitlines()
                   if line.strip() and not line.startswith("- ") and "MACRO CLOCK" not in line]
    passed = (result.returncode == 0 and bool(bench_lines) and bench_lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in result.stdout and not any("%Error" in line for line in bench_lines))

    # MONITOR SUMMARIES
    macros = {}
    for path, cycles, enabled, pulses, mismatches in SUMMARY.findall(result.stdout):
        macros[path] = {"cycles": int(cycles), "enabled": int(enabled), "pulses": int(pulses),
                        "mismatches": int(mismatches)}
    if passed:
        verdict = "BENCH PASS"
    elif result.returncode != 0:
        verdict = f"bench exited with {result.returncode}"
    elif "BENCH FAIL" in result.stdout:
        verdict = "BENCH FAIL"
    else:
        verdict = "no BENCH PASS at the end"
    return {"name": name, "plusargs": plusargs, "log": log, "passed": passed, "verdict": verdict,
            "macros": macros, "mismatch_lines": MISMATCH.findall(result.stdout)}


def report(run, expected, start):
    verdict = run["verdict"]
    mismatches = sum(macro["mismatches"] for macro in run["macros"].values())
    print(f"{run['name']}: {verdict}, {len(run['macros'])} macro summaries, {mismatches} mismatched cycles "
          f"({os.path.relpath(run['log'], start)})")
    for path, name in expected.items():
        macro = run["macros"].get(path)
        if macro is None:
            print(f"  {name:14s} no summary")
            continue
        print(f"  {name:14s} cycles {macro['cycles']:7d}  enabled {macro['enabled']:7d}  "
              f"pulses {macro['pulses']:7d}  mismatches {macro['mismatches']}")
    for path in sorted(set(run["macros"]) - set(expected)):
        print(f"  unexpected macro {path}")
    for line in run["mismatch_lines"][:SHOWN_MISMATCHES]:
        print(f"  {line}")
    if len(run["mismatch_lines"]) > SHOWN_MISMATCHES:
        print(f"  ... {len(run['mismatch_lines']) - SHOWN_MISMATCHES} more mismatch lines in the log")


def main():
    arguments = argparse.ArgumentParser(description="SRAM macro clocks against their ce_in on the locked bench")
    arguments.add_argument("--root", default=".", help="source folder, for a patched copy of the repository")
    arguments.add_argument("--design", default="design.json")
    arguments.add_argument("--config", default="signoff/mpr_1g1.toml", help="signoff configuration with the macro models")
    arguments.add_argument("--rtl", nargs="+", help="RTL files to build instead of the design's")
    arguments.add_argument("--work", default="build/macro_clocks")
    arguments.add_argument("--label", default="rtl", help="build folder under the work folder")
    options = arguments.parse_args()

    start = os.getcwd()
    work = os.path.abspath(options.work)
    replaced = [os.path.abspath(path) for path in options.rtl] if options.rtl else None
    build_folder = os.path.join(work, options.label)
    try:
        try:
            os.chdir(options.root)
        except OSError as error:
            raise CheckError(f"cannot enter {options.root}: {error}")
        design = read_json(options.design)
        config = read_toml(options.config)
        bench = design.get("bench") or {}
        if not bench.get("top") or not bench.get("files"):
            raise CheckError(f"{options.design} has no bench")
        runs = bench.get("plusargs") or []
        workload = [entry for entry in runs if "test=workload" in entry]
        if len(workload) != 1:
            raise CheckError(f"{options.design} has {len(workload)} workload runs")
        clocks = design.get("clocks") or []
        if not clocks or not clocks[0].get("period_ns") or not clocks[0].get("port"):
            raise CheckError(f"{options.design} gives no clock port and period")
        period = clocks[0]["period_ns"]
        timescale = bench.get("timescale") or "1ns/1ps"
        macro_names = [macro.get("name") for macro in config.get("macro", [])]
        models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
        if not macro_names or not models:
            raise CheckError(f"{options.config} lists no macro models")

        rtl_files = existing(replaced or design.get("files", []), "RTL files")
        bench_files = existing(bench["files"], "bench files")
        existing(models, "macro models")
        existing([CLOCK_GATE_MODEL, MONITOR, BIND_FILE], "monitor files")
        existing(bench.get("data", []), "bench data")
        bound_macros(macro_names)

        # BUILD
        # The monitor takes the ungated clock at the design's clock port, which
        # the bench instantiates as dut.
        reference = f"{bench['top']}.dut.{clocks[0]['port']}"
        defines = define_list(design.get("defines"), bench.get("defines")) + [f"MACRO_CLOCK_REFERENCE={reference}"]
        binary = build(build_folder, bench,
                       rtl_files + models + [CLOCK_GATE_MODEL, MONITOR, BIND_FILE] + bench_files,
                       design.get("inc", []) + bench.get("inc", []), defines, timescale)
        print(f"bench built with the macro clock monitors ({os.path.relpath(os.path.join(build_folder, 'build.log'), start)})")

        # RUNS
        with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
            results = list(pool.map(lambda plusargs: simulate(binary, build_folder, plusargs, period), runs))
    except CheckError as error:
        print(f"check_macro_clocks: ERROR {error}")
        return 2

    expected = {f"{bench['top']}.{RENDER}.{name}.u_macro": name for name in MACROS}
    for run in results:
        report(run, expected, start)

    # VERDICT
    mismatched = {}
    for run in results:
        for path, macro in run["macros"].items():
            if macro["mismatches"]:
                mismatched.setdefault(expected.get(path, path), []).append(run["name"])
    failed = [run["name"] for run in results if not run["passed"]]
    incomplete = [run["name"] for run in results if set(run["macros"]) != set(expected)]
    workload_run = next(run for run in results if run["plusargs"] == workload[0])
    idle = [expected[path] for path in expected
            if path in workload_run["macros"] and workload_run["macros"][path]["pulses"] == 0]

    misses = []
    if mismatched:
        cycles = sum(macro["mismatches"] for run in results for macro in run["macros"].values())
        where = ", ".join(f"{name} in {len(names)} of {len(results)} runs" for name, names in mismatched.items())
        misses.append(f"macro clock differs from ce_in in {cycles} cycles: {where}")
    if failed:
        misses.append(f"bench did not pass in {', '.join(failed)}")
    if idle:
        misses.append(f"never clocked in {workload_run['name']}: {', '.join(idle)}")
    if misses:
        for miss in misses:
            print(f"check_macro_clocks: FAIL {miss}")
        return 1
    if incomplete:
        print(f"check_macro_clocks: ERROR the nine macro summaries are not all present in {', '.join(incomplete)}")
        return 2
    print(f"check_macro_clocks: PASS {len(results)} runs, each of the nine macros clocked in exactly its enabled cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
