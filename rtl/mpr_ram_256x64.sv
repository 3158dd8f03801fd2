// Wrapper around the 256 x 64 single-port SRAM macro.
module mpr_ram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // MACRO CLOCK
  // The macro is clocked only in the cycles in which it is enabled, so its
  // clock pin draws no energy in idle cycles. The enable is the
  // registered ce_in itself and nothing else.
  logic macro_clk;

  mpr_icg u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
