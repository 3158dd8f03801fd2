import argparse
import os
import re
import subprocess
import sys

RESULT = re.compile(r"^WINDOW (PASS|FAIL)\b")
THREADS = 2
BUILD_SECONDS = 300
RUN_SECONDS = 60
MAX_FRAMES = 64
BENCH = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(BENCH))


class CheckError(Exception):
    pass


def sources(sequencer):
    if not os.path.isfile(sequencer):
        raise CheckError(f"missing sequencer source {sequencer}")
    with open(sequencer) as stream:
        if not re.search(r"^\s*module\s+mpr_seq\b", stream.read(), re.MULTILINE):
            raise CheckError(f"{sequencer} has no module mpr_seq")
    paths = [os.path.join(ROOT, "rtl", "mpr_reset_leaf.sv"), sequencer,
             os.path.join(BENCH, "window_ram.sv"), os.path.join(BENCH, "window_tb.sv")]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    return paths


def build(paths, work):
    log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "window_tb", "--Mdir", os.path.join(work, "obj"), "-j", str(THREADS),
               "--timescale", "1ns/1ps", "-o", "window_tb", *paths]
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except FileNotFoundError:
            raise CheckError("verilator is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the build ran past {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"Verilator could not build the bench, see {log}")
    return os.path.join(work, "obj", "window_tb")


def run(binary, work, seed, frames):
    log = os.path.join(work, "run.log")
    try:
        result = subprocess.run([binary, f"+seed={seed}", f"+frames={frames}"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the run went past {RUN_SECONDS} s")
    with open(log, "w") as stream:
        stream.write(result.stdout)
    # Verilator's own closing lines begin with "- "
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode != 0:
        raise CheckError(f"the bench exited with {result.returncode}, see {log}")
    if not lines or not RESULT.match(lines[-1]):
        raise CheckError(f"the bench gave no WINDOW PASS or WINDOW FAIL line, see {log}")
    return lines


def main():
    arguments = argparse.ArgumentParser(description="code window fetch of the sequencer against a bench of its own")
    arguments.add_argument("--sequencer", default=os.path.join(ROOT, "rtl", "mpr_seq.sv"),
                           help="mpr_seq.sv to test, for example a changed copy")
    arguments.add_argument("--work", default="build/window/rtl")
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--frames", type=int, default=22, help="frames of 96 slots, 11 cover every chip once")
    options = arguments.parse_args()
    if not 1 <= options.frames <= MAX_FRAMES:
        arguments.error(f"--frames must be 1 to {MAX_FRAMES}")

    try:
        paths = sources(options.sequencer)
        os.makedirs(options.work, exist_ok=True)
        binary = build(paths, options.work)
        lines = run(binary, options.work, options.seed, options.frames)
    except CheckError as error:
        print(f"run_window_test: ERROR {error}")
        return 2

    for line in lines:
        print(line)
    passed = RESULT.match(lines[-1]).group(1) == "PASS" and not any(line.startswith("WINDOW FAIL") for line in lines)
    print(f"run_window_test: {'PASS' if passed else 'FAIL'} {options.sequencer}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
