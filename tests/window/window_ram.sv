// Single-port SRAM model with the fakeram ports, read-first with a registered output.
module window_ram #(
  parameter int WORDS       = 256,
  parameter int WIDTH       = 64,
  parameter bit IDLE_RANDOM = 1'b0
) (
  output logic [WIDTH-1:0]         rd_out,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic                     we_in,
  input  logic [WIDTH-1:0]         wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  logic [WIDTH-1:0] memory [WORDS];

  // A code macro that is not read drives new random data at every edge, so
  // that a window built from a word that was not read is caught.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else if (IDLE_RANDOM) begin
      for (int k = 0; k < WIDTH; k += 32) begin
        rd_out[k+:32] <= $urandom;
      end
    end
  end

endmodule
