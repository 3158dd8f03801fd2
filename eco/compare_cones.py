import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

# The registers whose next state differs between two syntheses: Yosys pairs
# the two flattened netlists by name (registers keep their RTL names) and
# proves each pair's fan-in cone equal with a SAT solver, two cycles deep.
# What stays unproven is the set of changed cones that the patch must
# rebuild. It guides the patch, and equivalence at sign-off proves it.
LIBRARIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]


def libraries(work):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    found = []
    for family in LIBRARIES:
        matches = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{family}_LVT_SS_nldm_*.lib*")))
        if not matches:
            sys.exit(f"compare_cones: no {family} library in {platform}")
        source = matches[0]
        target = os.path.join(work, os.path.basename(source).removesuffix(".gz"))
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rb") as stream, open(target, "wb") as copy:
            copy.write(stream.read())
        found.append(target)
    return found, [os.path.join(platform, f"{name}.lib") for name in MACROS]


def read(cells, macros, netlist, name):
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in cells]
    lines += [f"read_liberty -lib {path}" for path in macros]
    lines += [f"read_verilog {netlist}", "hierarchy -top mpr", "setattr -mod -unset keep_hierarchy *", "flatten", f"rename mpr {name}"]
    return lines


def main():
    arguments = argparse.ArgumentParser(description="registers whose fan-in cones differ between two syntheses")
    arguments.add_argument("before", help="synthesized netlist of the frozen RTL")
    arguments.add_argument("after", help="synthesized netlist of the patched RTL")
    arguments.add_argument("--work", default="build/eco/cones")
    options = arguments.parse_args()
    os.makedirs(options.work, exist_ok=True)
    cells, macros = libraries(options.work)
    script = read(cells, macros, options.before, "before") + ["design -stash before"]
    script += read(cells, macros, options.after, "after")
    script += ["design -copy-from before -as before before", "equiv_make before after equiv", "hierarchy -top equiv",
               "opt_clean", "equiv_simple -seq 2", "equiv_status"]
    path = os.path.join(options.work, "compare.ys")
    with open(path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    log = os.path.join(options.work, "compare.log")
    result = subprocess.run(["yosys", "-q", "-l", log, path], capture_output=True, text=True)
    with open(log) as stream:
        text = stream.read()
    status = text[text.rfind("EQUIV_STATUS"):] if "EQUIV_STATUS" in text else ""
    match = re.search(r"Found (\d+) \$equiv cells in equiv:\n\s+Of those cells (\d+) are proven and (\d+) are unproven", status)
    if result.returncode not in (0, 1) or not match:
        print(f"compare_cones: no equivalence status in {log}")
        return 2
    unproven = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", status)
    print(f"compare_cones: {match.group(1)} points paired, {match.group(2)} proven equal, {match.group(3)} differ")
    for before, after in unproven:
        register = re.sub(r"\.[A-Za-z]+_gold$", "", before).lstrip("\\")
        print(f"  differs: {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
