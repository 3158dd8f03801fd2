// Checks that a macro's clock pulses in exactly the cycles in which its ce_in is high.
module mpr_macro_clock_monitor (
  input logic clk,          // ungated core clock
  input logic macro_clk,
  input logic enable        // the macro's ce_in
);

  localparam int REPORT_LIMIT = 10;

  string  path;
  longint cycles = 0;
  longint enabled = 0;
  longint pulses = 0;
  longint mismatches = 0;
  int     window_pulses = 0;
  logic   expected = 1'b0;
  bit     armed = 1'b0;
  realtime edge_time = 0.0;

  // MACRO PATH
  // The monitor is bound inside the macro, so the macro is its parent scope.
  string own_path = $sformatf("%m");

  initial begin
    int last = 0;
    for (int i = 0; i < own_path.len(); i++) begin
      if (own_path[i] == ".") begin
        last = i;
      end
    end
    path = own_path.substr(0, last - 1);
  end

  // PULSES
  always @(posedge macro_clk) begin
    window_pulses++;
  end

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // CHECK AT THE FALLING EDGE
  // ce_in comes from registers, so at the falling edge it already holds the
  // value that the next rising edge sees. Pulses are counted from one falling
  // edge to the next, so the delta order in which clk, the gated clock and
  // ce_in change at the rising edge does not matter.
  always @(negedge clk) begin
    if (armed) begin
      cycles++;
      pulses += window_pulses;
      if (expected) begin
        enabled++;
      end
      if (window_pulses != int'(expected)) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("MACRO CLOCK MISMATCH t=%0.3fns %s ce_in=%0b pulses=%0d", edge_time, path, expected, window_pulses);
        end
      end
    end
    window_pulses = 0;
    expected = enable;
    armed = 1'b1;
  end

  // SUMMARY
  final begin
    $display("MACRO CLOCK %s cycles=%0d enabled=%0d pulses=%0d mismatches=%0d", path, cycles, enabled, pulses, mismatches);
    if (mismatches > 0) begin
      $error("MACRO CLOCK %s: the macro clock differs from ce_in in %0d cycles", path, mismatches);
    end
  end

endmodule
