import argparse
import os
import re
import subprocess
import sys

from check_latency import CheckError, cell_models, existing, own_models, read_json, read_toml, spare_cells

BUILD_SECONDS = 1800
RUN_SECONDS = 3600
RESET_EDGES = 8               # each reset is held this many edges of its clock
CHECK_FROM_EDGE = 4           # the interface's shortest reset, after which outputs are defined
READS = 36                    # read accesses that the bench makes
SUMMARY = re.compile(r"^XPROP SUMMARY core_cycles=(\d+) apb_cycles=(\d+) reads=(\d+) samples=(\d+)$", re.MULTILINE)
UNKNOWN = re.compile(r"^XPROP UNKNOWN (.*)$", re.MULTILINE)
VERDICT = re.compile(r"^XPROP (PASS|FAIL)$", re.MULTILINE)

# The bench starts every register and memory at X, as four-state simulation
# does, and holds both resets for RESET_EDGES edges. Inputs change at falling
# edges. From the fourth edge of each reset on, the control outputs of that
# domain are sampled at every rising edge, and apb_prdata in every read
# access phase.
BENCH = """`timescale 1ns/1ps
module xprop_bench;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         prm_valid = 1'b0;
  logic [127:0] prm_data = '0;
  logic         prm_last = 1'b0;
  logic         prm_epoch = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire          prm_ready;
  wire          smp_valid;
  wire [255:0]  smp_data;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [9:0]    scan_out;

  always #(@CLK_HALF@) clk = !clk;
  always #(@PCLK_HALF@) pclk = !pclk;

  mpr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .prm_valid   (prm_valid),
    .prm_data    (prm_data),
    .prm_last    (prm_last),
    .prm_ready   (prm_ready),
    .prm_epoch   (prm_epoch),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKS
  int  core_reset_edges = 0;
  int  apb_reset_edges = 0;
  int  core_cycles = 0;
  int  apb_cycles = 0;
  int  reads = 0;
  int  samples = 0;
  int  unknowns [6];

  // the first X of each output is printed
  task automatic unknown(int index, string name, string detail);
    if (unknowns[index] == 0) begin
      $display("XPROP UNKNOWN %s at %0t ps%s", name, $time, detail);
    end
    unknowns[index]++;
  endtask

  // Outputs are sampled at the rising edges that an outside receiver uses,
  // from the edge after the fourth edge of reset on.
  always @(posedge clk) begin
    if (core_reset_edges >= @CHECK_FROM_EDGE@) begin
      core_cycles++;
      if ($isunknown(prm_ready)) unknown(0, "prm_ready", "");
      if ($isunknown(smp_valid)) unknown(1, "smp_valid", "");
      if (smp_valid === 1'b1) begin
        samples++;
        if ($isunknown(smp_data)) unknown(2, "smp_data", " with smp_valid");
      end
    end
    if (rst_n === 1'b0) begin
      core_reset_edges++;
    end
  end

  always @(posedge pclk) begin
    if (apb_reset_edges >= @CHECK_FROM_EDGE@) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) unknown(3, "apb_pready", "");
      if ($isunknown(apb_pslverr)) unknown(4, "apb_pslverr", "");
      if (apb_psel && apb_penable && !apb_pwrite) begin
        reads++;
        if ($isunknown(apb_prdata)) unknown(5, "apb_prdata", $sformatf(" reading 0x%03h", apb_paddr));
      end
    end
    if (presetn === 1'b0) begin
      apb_reset_edges++;
    end
  end

  // APB
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < 16) begin
      waited++;
      @(posedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_all();
    for (int index = 0; index < 8; index++) begin
      apb_access(1'b0, 12'(4 * index), 32'h0);
    end
    apb_access(1'b0, 12'hFFC, 32'h0);
  endtask

  // STREAM
  task automatic send_record(logic [383:0] record);
    int waited;
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge clk);
      prm_valid = 1'b1;
      prm_data = record[128 * beat +: 128];
      prm_last = beat == 2;
      waited = 0;
      @(posedge clk);
      while (prm_ready !== 1'b1 && waited < 1000) begin
        waited++;
        @(posedge clk);
      end
    end
    @(negedge clk);
    prm_valid = 1'b0;
    prm_last = 1'b0;
  endtask

  // One enabled ray (index 5, PRN 3) with restart, gains at half scale.
  function automatic logic [383:0] ray_record();
    logic [383:0] record = '0;
    for (int lane = 0; lane < 9; lane++) begin
      record[22 * lane +: 22] = 22'(lane * 4096);
      record[198 + 12 * lane +: 12] = 12'h800;
    end
    record[337:306] = 32'h1000_0000;
    record[365:338] = 28'h010_0000;
    record[370:366] = 5'd2;
    record[371] = 1'b1;
    record[372] = 1'b1;
    record[373] = 1'b1;
    record[380:374] = 7'd5;
    return record;
  endfunction

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (@RESET_EDGES@) @(posedge clk);
        // power-on order: the APB reset tree acts before the core leaves reset
        repeat (4) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (@RESET_EDGES@) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    fork
      begin
        read_all();
        apb_access(1'b1, 12'h004, 32'h0000_00F3);
        apb_access(1'b1, 12'h008, 32'h0000_0004);
        apb_access(1'b1, 12'h010, 32'h0000_00FF);
        apb_access(1'b1, 12'h014, 32'h0000_0000);
        apb_access(1'b1, 12'h000, 32'h0000_0000);
        read_all();
      end
      begin
        send_record(ray_record());
        repeat (450) @(posedge clk);
        @(negedge clk);
        prm_epoch = 1'b1;
        @(negedge clk);
        prm_epoch = 1'b0;
      end
    join

    // run past the swap and the first rendered words, then read the status
    repeat (@RUN_CYCLES@) @(posedge clk);
    read_all();
    repeat (@RUN_CYCLES@) @(posedge clk);
    read_all();

    $display("XPROP SUMMARY core_cycles=%0d apb_cycles=%0d reads=%0d samples=%0d", core_cycles, apb_cycles, reads, samples);
    if (unknowns[0] + unknowns[1] + unknowns[2] + unknowns[3] + unknowns[4] + unknowns[5] == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
"""


def bench_text(clocks):
    periods = {clock["port"]: clock["period_ns"] for clock in clocks}
    if "clk" not in periods or "pclk" not in periods:
        raise CheckError("design.json gives no clk or pclk period")
    text = BENCH
    for key, value in {"CLK_HALF": periods["clk"] / 2, "PCLK_HALF": periods["pclk"] / 2,
                       "RESET_EDGES": RESET_EDGES, "CHECK_FROM_EDGE": CHECK_FROM_EDGE,
                       "RUN_CYCLES": 600}.items():
        text = text.replace(f"@{key}@", str(value))
    return text


def run(command, log, seconds, what):
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} ran past {seconds} s, see {log}")
    return result.returncode


def main():
    arguments = argparse.ArgumentParser(description="four-state simulation: no control output is X after reset")
    arguments.add_argument("netlist", nargs="?", help="gate-level netlist of mpr; the RTL of design.json if left out")
    arguments.add_argument("--design", default="design.json")
    arguments.add_argument("--config", default="signoff/mpr_1g1.toml", help="signoff configuration with the macro models")
    arguments.add_argument("--work", default="build/xprop")
    options = arguments.parse_args()

    label = "netlist" if options.netlist else "rtl"
    work = os.path.join(options.work, label)
    try:
        design = read_json(options.design)
        config = read_toml(options.config)
        models = existing([path for macro in config.get("macro", []) for path in macro.get("model", [])],
                          "macro models")
        os.makedirs(work, exist_ok=True)

        # SOURCES
        # Icarus keeps every variable at X until it is assigned, so flip-flops
        # and the macro models' arrays start unknown.
        spares = {}
        if options.netlist:
            sources = existing([options.netlist], "netlist")
            sources += [cell_models(work), own_models(sources, os.path.join(work, "own_cells.sv"))]
            spares = spare_cells(options.netlist)
        else:
            sources = existing(design.get("files", []), "RTL files")
            sources += [own_models(sources, os.path.join(work, "own_cells.sv"))]
        bench = os.path.join(work, "xprop_bench.sv")
        with open(bench, "w") as stream:
            stream.write(bench_text(design.get("clocks") or []))

        # BUILD AND RUN
        image = os.path.join(work, "bench.vvp")
        build_log = os.path.join(work, "build.log")
        includes = [f"-I{path}" for path in design.get("inc") or []]
        command = ["iverilog", "-g2012", "-o", image, "-s", "xprop_bench", *includes, *sources, *models, bench]
        if run(command, build_log, BUILD_SECONDS, "the Icarus build") != 0:
            raise CheckError(f"Icarus could not build the {label} bench, see {build_log}")
        run_log = os.path.join(work, "run.log")
        run(["vvp", "-n", image], run_log, RUN_SECONDS, "the simulation")
        with open(run_log) as stream:
            output = stream.read()
    except CheckError as error:
        print(f"check_xprop: ERROR {error}")
        return 2

    summary = SUMMARY.search(output)
    verdict = VERDICT.findall(output)
    if not summary or len(verdict) != 1:
        print(f"check_xprop: ERROR the {label} run ended without its summary, see {run_log}")
        return 2
    core_cycles, apb_cycles, reads, samples = (int(value) for value in summary.groups())
    print(f"check_xprop: {label}, {core_cycles} clk cycles and {apb_cycles} pclk cycles checked, "
          f"{reads} reads, {samples} sample words ({run_log})")
    print(f"spare cells: {len(spares)} spare_* cells in the {label} run, not sampled, their outputs are open")
    for line in UNKNOWN.findall(output):
        print(f"  unknown: {line}")
    if samples == 0 or reads < READS:
        print("check_xprop: FAIL the run saw no sample word or fewer reads than it made")
        return 1
    if verdict[0] != "PASS":
        print("check_xprop: FAIL a control output is X after reset")
        return 1
    print("check_xprop: PASS no control output is X after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
