// Behavioural model of the fakeram_256x64 macro, read-first, output held while disabled.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // CLOCK AGAINST ENABLE
  // The macro's gate opens only in cycles with ce_in high, and an edge that
  // finds ce_in low fails the bench. Each edge is judged on ce_in as it stood
  // before the edge's time step, because in a zero-delay netlist the gated
  // clock and the ce_in register change in one step in either order. The
  // rule holds with scan_en low. In shift every gate opens, and the scan
  // shift simulation does not read these lines.
  localparam int REPORT_LIMIT = 5;

  bit      enable_changed = 1'b0;
  bit      before_known   = 1'b0;
  logic    enable_before;
  logic    enable_after;
  realtime change_time = 0.0;
  bit      edge_judged;
  logic    edge_enable;
  int      idle_edges = 0;

  always @(ce_in) begin
    if (!enable_changed || $realtime != change_time) begin
      before_known   = enable_changed;
      enable_before  = enable_after;
      change_time    = $realtime;
      enable_changed = 1'b1;
    end
    enable_after = ce_in;
  end

  always @(posedge clk) begin
    if (enable_changed && $realtime == change_time) begin
      edge_judged = before_known;
      edge_enable = enable_before;
    end else begin
      edge_judged = 1'b1;
      edge_enable = enable_changed ? enable_after : ce_in;
    end
    if (edge_judged && edge_enable === 1'b0) begin
      idle_edges++;
      if (idle_edges <= REPORT_LIMIT) begin
        $display("BENCH FAIL t=%0.3fns %m clocked with ce_in low", $realtime);
      end
    end
  end

endmodule
