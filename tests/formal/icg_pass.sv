// Clock gate stand-in for the proofs, which never depend on the gating.
module mpr_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
