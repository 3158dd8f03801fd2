import argparse
import os
import re
import subprocess
import sys

from check_latency import CheckError, cell_models, existing, own_models, read_json, read_toml, spare_cells
from netlist import NetlistError, parse

SHIFT_PERIOD_NS = 10.0        # scan shift mode, both clocks
EXTRA_SHIFTS = 64             # pattern bits compared on each chain
THREADS = 4
BUILD_SECONDS = 7200
RUN_SECONDS = 1800
PORT_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")
RESULT = re.compile(r"^SCAN CHAIN (\d+) compared (\d+) errors (\d+) first (-?\d+) seen (\S+) expected (\S+)$",
                    re.MULTILINE)

# Inputs change at falling edges. Before each new bit the bench compares
# every scan output with the bit that entered its chain LENGTH shifts
# earlier, inverted once per inversion of the chain.
BENCH = """`timescale 1ns/1ps
module scan_bench;

@DECLARATIONS@

  localparam int CHAINS = @CHAINS@;
  localparam int CYCLES = @CYCLES@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit INVERT [CHAINS] = '{@INVERTS@};

  logic shift_clock = 1'b0;
  always #(@HALF@) shift_clock = !shift_clock;

@CLOCKS@

  mpr_top dut (
@CONNECTIONS@
  );

  logic [CHAINS-1:0] history [CYCLES];
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] bits;
  int compared [CHAINS];
  int errors [CHAINS];
  int first [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
      first[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
@OBSERVE@
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (seen[chain] !== (history[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (errors[chain] == 0) begin
              first[chain] = cycle;
              first_seen[chain] = seen[chain];
              first_expected[chain] = history[cycle - LENGTH[chain]][chain] ^ INVERT[chain];
            end
            errors[chain]++;
          end
        end
        bits[chain] = 1'($urandom_range(1, 0));
      end
      history[cycle] = bits;
@APPLY@
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d compared %0d errors %0d first %0d seen %b expected %b", chain, compared[chain],
               errors[chain], first[chain], first_seen[chain], first_expected[chain]);
    end
    $finish;
  end

endmodule
"""


def port_bit(text, ports):
    match = PORT_BIT.match(text)
    if not match or match.group(1) not in ports:
        raise CheckError(f"{text} is not a port of the netlist's top module")
    name, index = match.group(1), match.group(2)
    return f"{name}[{index}]" if index is not None else name


def read_chains(path, ports, top):
    description = read_json(path)
    chains = description.get("chains") if isinstance(description, dict) else None
    if not chains:
        raise CheckError(f"{path} lists no chains")
    if description.get("design") not in (None, top):
        raise CheckError(f"{path} describes {description.get('design')}, the netlist's top is {top}")
    read = []
    for chain in chains:
        try:
            entry = {"index": int(chain["chain"]), "clock": chain["clock"],
                     "scan_in": port_bit(chain["scan_in"], ports), "scan_out": port_bit(chain["scan_out"], ports),
                     "length": int(chain["length"]), "inversions": int(chain["inversions"]),
                     "spares": sum(1 for flop in chain.get("flops", []) if str(flop).startswith("spare_"))}
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: cannot read chain {chain.get('chain') if isinstance(chain, dict) else chain}: "
                             f"{error}")
        if entry["clock"] not in ports or ports[entry["clock"]][0] != "input":
            raise CheckError(f"{path}: chain {entry['index']} clock {entry['clock']} is not an input port")
        if entry["length"] < 1 or len(chain.get("flops", [])) != entry["length"]:
            raise CheckError(f"{path}: chain {entry['index']} gives length {entry['length']} "
                             f"and {len(chain.get('flops', []))} flip-flops")
        read.append(entry)
    return sorted(read, key=lambda entry: entry["index"])


def netlist_from_database(database, work):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    log = os.path.join(work, "write_netlist.log")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(database)}}}\n")
        stream.write(f"write_verilog {{{os.path.abspath(netlist)}}}\n")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-threads", str(THREADS), "-exit", script],
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write the netlist of {database}, see {log}")
    return netlist


def bench_text(top, ports, chains, scan_enable):
    lines = []
    clocks = sorted({chain["clock"] for chain in chains})
    for name, (direction, bounds) in ports.items():
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "input":
            value = "1'b1" if name == scan_enable else "'0"
            if name in clocks:
                lines.append(f"  logic {width}{name};")
            else:
                lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
    connections = ",\n".join(f"    .{name} ({name})" for name in ports)
    observe = "\n".join(f"      seen[{position}] = {chain['scan_out']};" for position, chain in enumerate(chains))
    apply = "\n".join(f"      {chain['scan_in']} = bits[{position}];" for position, chain in enumerate(chains))
    cycles = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    text = BENCH
    for key, value in {
            "DECLARATIONS": "\n".join(lines),
            "CHAINS": str(len(chains)),
            "CYCLES": str(cycles),
            "LENGTHS": ", ".join(str(chain["length"]) for chain in chains),
            "INVERTS": ", ".join(f"1'b{chain['inversions'] % 2}" for chain in chains),
            "HALF": str(SHIFT_PERIOD_NS / 2),
            "CLOCKS": "\n".join(f"  assign {clock} = shift_clock;" for clock in clocks),
            "CONNECTIONS": connections,
            "OBSERVE": observe,
            "APPLY": apply}.items():
        text = text.replace(f"@{key}@", value)
    return text.replace("mpr_top", top)


def main():
    arguments = argparse.ArgumentParser(description="scan shift simulation through every chain")
    arguments.add_argument("design", help="stitched netlist (.v) or database (.odb)")
    arguments.add_argument("--chains", required=True, help="chain description written by the stitching")
    arguments.add_argument("--config", default="signoff/mpr_1g1.toml", help="signoff configuration with the macro models")
    arguments.add_argument("--scan-enable", default="scan_en")
    arguments.add_argument("--work", default="build/scan_shift")
    options = arguments.parse_args()

    try:
        config = read_toml(options.config)
        models = existing([path for macro in config.get("macro", []) for path in macro.get("model", [])],
                          "macro models")
        existing([options.design, options.chains], "inputs")
        os.makedirs(options.work, exist_ok=True)
        if options.design.endswith(".odb"):
            netlist = netlist_from_database(options.design, options.work)
        else:
            netlist = options.design

        # TOP MODULE AND CHAINS
        with open(netlist) as stream:
            modules = parse(stream.read())
        used = {cell_type for module in modules.values() for cell_type, _, _ in module.cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{netlist} has {len(tops)} top modules")
        top = modules[tops[0]]
        ports = {name: (direction, top.ranges.get(name)) for name, direction in top.ports.items()}
        if options.scan_enable not in ports:
            raise CheckError(f"{netlist} has no {options.scan_enable} port")
        chains = read_chains(options.chains, ports, top.name)
        spare_flops = [name for name, cell_type in spare_cells(netlist).items() if cell_type.startswith("SDF")]

        # BENCH
        bench = os.path.join(options.work, "scan_bench.sv")
        with open(bench, "w") as stream:
            stream.write(bench_text(top.name, ports, chains, options.scan_enable))
        sources = [netlist, cell_models(options.work), own_models([netlist], os.path.join(options.work, "own_cells.sv"))]

        # BUILD AND RUN
        build = os.path.join(options.work, "obj")
        log = os.path.join(options.work, "build.log")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_bench", "--Mdir", build, "-j", str(THREADS), "-CFLAGS", "-O1",
                   "-o", "bench", *sources, *models, bench]
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the Verilator build ran past {BUILD_SECONDS} s, see {log}")
        if result.returncode != 0:
            raise CheckError(f"Verilator could not build the scan bench, see {log}")
        run_log = os.path.join(options.work, "run.log")
        try:
            result = subprocess.run([os.path.join(build, "bench")], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the shift simulation ran past {RUN_SECONDS} s")
        with open(run_log, "w") as stream:
            stream.write(result.stdout)
        results = {int(match[0]): match for match in RESULT.findall(result.stdout)}
        if len(results) != len(chains):
            raise CheckError(f"the simulation reported {len(results)} of {len(chains)} chains, see {run_log}")
    except (CheckError, NetlistError) as error:
        print(f"check_scan_shift: ERROR {error}")
        return 2

    # REPORT
    print(f"check_scan_shift: {options.design}, {len(chains)} chains, {EXTRA_SHIFTS} bits compared after each "
          f"chain's length, {SHIFT_PERIOD_NS:g} ns shift clock")
    print(f"spare cells: {len(spare_flops)} spare flip-flops in the netlist, not shifted, "
          f"{sum(chain['spares'] for chain in chains)} of them listed in a chain")
    print(" chain  clock  length  inverts  compared  errors")
    misses = 0
    for position, chain in enumerate(chains):
        _, compared, errors, first, seen, expected = results[position]
        passed = int(errors) == 0 and int(compared) == EXTRA_SHIFTS + max(c["length"] for c in chains) - chain["length"]
        detail = "" if passed else f"  first miss at shift {first}: {chain['scan_out']} {seen}, expected {expected}"
        print(f"{chain['index']:6d}  {chain['clock']:5s}  {chain['length']:6d}  {'yes' if chain['inversions'] % 2 else 'no':7s}"
              f"  {int(compared):8d}  {int(errors):6d}{detail}")
        misses += not passed
    if misses:
        print(f"check_scan_shift: FAIL {misses} chains do not shift their pattern through")
        return 1
    print("check_scan_shift: PASS every chain shifts its pattern to scan_out after its length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
