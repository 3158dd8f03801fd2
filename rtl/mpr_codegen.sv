// C/A code generator that fills the code table after every core reset.
module mpr_codegen (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_branch,
  output logic        write,      // word written at the next edge
  output logic        odd,        // odd word, for the odd-word macro
  output logic [7:0]  address,    // 8 p + (w >> 1)
  output logic [63:0] word,
  output logic        ready       // table complete
);

  localparam int STEPS   = 64;
  localparam int HISTORY = STEPS + 10;
  localparam int COPIES  = 11;

  // Stage k of a shift register is bit k - 1.
  localparam logic [9:0] G1_FEEDBACK = 10'b10_0000_0100;    // stages 3 and 10
  localparam logic [9:0] G2_FEEDBACK = 10'b11_1010_0110;    // stages 2, 3, 6, 8, 9 and 10

  // STAGE-1 HISTORY MASKS
  // Mask n is stage 1 at step n - 9, as a mask over the register at step 0.
  // The 64 steps of one clock then become flat XOR trees instead of a chain.
  function automatic logic [10*HISTORY-1:0] history_masks(input logic [9:0] feedback);
    logic [10*HISTORY-1:0] masks;
    logic [9:0]            mask;
    masks = '0;
    for (int n = 0; n < 10; n++) begin
      masks[10*n+:10] = 10'b1 << (9 - n);
    end
    for (int n = 10; n < HISTORY; n++) begin
      mask = '0;
      for (int stage = 1; stage <= 10; stage++) begin
        if (feedback[stage-1]) begin
          mask = mask ^ masks[10*(n-stage)+:10];
        end
      end
      masks[10*n+:10] = mask;
    end
    return masks;
  endfunction

  localparam logic [10*HISTORY-1:0] G1_HISTORY = history_masks(G1_FEEDBACK);
  localparam logic [10*HISTORY-1:0] G2_HISTORY = history_masks(G2_FEEDBACK);

  // G2 PHASE SELECTIONS
  // Stages of IS-GPS-200 Table 3-Ia for PRN 1 to 32, stored as 0 to 31.
  function automatic logic [3:0] first_tap(input logic [4:0] prn);
    case (prn)
      5'd0:  return 4'd2;
      5'd1:  return 4'd3;
      5'd2:  return 4'd4;
      5'd3:  return 4'd5;
      5'd4:  return 4'd1;
      5'd5:  return 4'd2;
      5'd6:  return 4'd1;
      5'd7:  return 4'd2;
      5'd8:  return 4'd3;
      5'd9:  return 4'd2;
      5'd10: return 4'd3;
      5'd11: return 4'd5;
      5'd12: return 4'd6;
      5'd13: return 4'd7;
      5'd14: return 4'd8;
      5'd15: return 4'd9;
      5'd16: return 4'd1;
      5'd17: return 4'd2;
      5'd18: return 4'd3;
      5'd19: return 4'd4;
      5'd20: return 4'd5;
      5'd21: return 4'd6;
      5'd22: return 4'd1;
      5'd23: return 4'd4;
      5'd24: return 4'd5;
      5'd25: return 4'd6;
      5'd26: return 4'd7;
      5'd27: return 4'd8;
      5'd28: return 4'd1;
      5'd29: return 4'd2;
      5'd30: return 4'd3;
      5'd31: return 4'd4;
    endcase
  endfunction

  function automatic logic [3:0] second_tap(input logic [4:0] prn);
    case (prn)
      5'd0:  return 4'd6;
      5'd1:  return 4'd7;
      5'd2:  return 4'd8;
      5'd3:  return 4'd9;
      5'd4:  return 4'd9;
      5'd5:  return 4'd10;
      5'd6:  return 4'd8;
      5'd7:  return 4'd9;
      5'd8:  return 4'd10;
      5'd9:  return 4'd3;
      5'd10: return 4'd4;
      5'd11: return 4'd6;
      5'd12: return 4'd7;
      5'd13: return 4'd8;
      5'd14: return 4'd9;
      5'd15: return 4'd10;
      5'd16: return 4'd4;
      5'd17: return 4'd5;
      5'd18: return 4'd6;
      5'd19: return 4'd7;
      5'd20: return 4'd8;
      5'd21: return 4'd9;
      5'd22: return 4'd3;
      5'd23: return 4'd6;
      5'd24: return 4'd7;
      5'd25: return 4'd8;
      5'd26: return 4'd9;
      5'd27: return 4'd10;
      5'd28: return 4'd6;
      5'd29: return 4'd7;
      5'd30: return 4'd8;
      5'd31: return 4'd9;
    endcase
  endfunction

  // RESET
  // Copy 0 serves the counter, the PRN copies and the outputs, copy 1 + c the shift register copy c.
  logic [4:0] reset_n;

  mpr_reset_leaf #(
    .COPIES (5)
  ) u_reset_leaf (
    .clk      (clk),
    .branch_n (reset_branch),
    .rst_n    (reset_n)
  );

  // TABLE CLOCK
  // The generator's registers hold once the table is complete, so their
  // clock stops then. The gate is open during reset.
  logic done;
  logic table_clk;

  mpr_icg u_gate (
    .clk         (clk),
    .enable      (!done | !reset_n[0]),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // WORD COUNTER AND SHIFT REGISTERS
  // Each shift register has four equal copies, one per 19 history entries below.
  logic [9:0]                 count_q;    // word index 16 p + w, 512 when the table is complete
  (* keep *) logic [3:0][9:0] g1_q;
  (* keep *) logic [3:0][9:0] g2_q;
  logic                       last_word;
  logic                       reload;     // next PRN, or all ones once the table is complete
  logic [9:0]                 g1_next;
  logic [9:0]                 g2_next;

  assign done      = count_q[9];
  assign last_word = count_q[3:0] == 4'd15;
  assign reload    = last_word | done;

  always_ff @(posedge table_clk) begin
    if (!reset_n[0]) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + {9'd0, !done};
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_register
    always_ff @(posedge table_clk) begin
      if (!reset_n[1+copy]) begin
        g1_q[copy] <= '1;
        g2_q[copy] <= '1;
      end else begin
        g1_q[copy] <= reload ? '1 : g1_next;
        g2_q[copy] <= reload ? '1 : g2_next;
      end
    end
  end

  // UNROLLED STEPS
  logic [HISTORY-1:0] g1_history;
  logic [HISTORY-1:0] g2_history;

  for (genvar n = 0; n < HISTORY; n++) begin : g_history
    assign g1_history[n] = ^(g1_q[n/19] & G1_HISTORY[10*n+:10]);
    assign g2_history[n] = ^(g2_q[n/19] & G2_HISTORY[10*n+:10]);
  end

  for (genvar stage = 0; stage < 10; stage++) begin : g_next
    assign g1_next[stage] = g1_history[HISTORY-1-stage];
    assign g2_next[stage] = g2_history[HISTORY-1-stage];
  end

  // PHASE SELECTION
  // Each tap table reads its own copy of the PRN of the next word, so the shift
  // amounts 10 - stage are loaded in step with the counter's PRN.
  (* keep *) logic [1:0][4:0] prn_next_q;
  logic [7:0]                 taps;

  always_ff @(posedge table_clk) begin
    if (!reset_n[0]) begin
      prn_next_q <= '0;
    end else if (count_q[3:0] == 4'd14) begin
      prn_next_q[0] <= prn_next_q[0] + 5'd1;
      prn_next_q[1] <= prn_next_q[1] + 5'd1;
    end
  end

  assign taps[7:4] = first_tap(prn_next_q[0]);
  assign taps[3:0] = second_tap(prn_next_q[1]);

  // Copy c holds the first tap's shift in bits 8c + 3 to 8c and the second's in 8c + 7 to 8c + 4.
  // Eleven copies bound the fanout of the selectors below; the last serves selects 60 to 66.
  (* keep *) logic [8*COPIES-1:0] shift_q;

  always_ff @(posedge table_clk) begin
    shift_q <= {COPIES{4'd10 - taps[3:0], 4'd10 - taps[7:4]}};
  end

  // G2 stage s at step i is history entry i + 10 - s, so each tap output is the
  // history shifted down by up to 9, most significant shift bit first.
  logic [127:0] tap_chips;

  for (genvar tap = 0; tap < 2; tap++) begin : g_tap
    logic [70:0] select3;
    logic [66:0] select2;
    logic [64:0] select1;
    logic [63:0] select0;

    for (genvar k = 0; k < 71; k++) begin : g_select3
      if (k + 8 < HISTORY) begin : g_shift
        assign select3[k] = shift_q[8*((k/6 > 10) ? 10 : k/6)+4*tap+3] ? g2_history[k+8] : g2_history[k];
      end else begin : g_keep
        assign select3[k] = g2_history[k];
      end
    end

    for (genvar k = 0; k < 67; k++) begin : g_select2
      assign select2[k] = shift_q[8*((k/6 > 10) ? 10 : k/6)+4*tap+2] ? select3[k+4] : select3[k];
    end

    for (genvar k = 0; k < 65; k++) begin : g_select1
      assign select1[k] = shift_q[8*((k/6 > 10) ? 10 : k/6)+4*tap+1] ? select2[k+2] : select2[k];
    end

    for (genvar k = 0; k < 64; k++) begin : g_select0
      assign select0[k] = shift_q[8*((k/6 > 10) ? 10 : k/6)+4*tap] ? select1[k+1] : select1[k];
    end

    assign tap_chips[64*tap+:64] = select0;
  end

  // CODE WORD
  // G1 stage 10 at step i is history entry i. Chip 1023, bit 63 of word 15, is zero.
  logic [63:0] chips;

  assign chips[62:0] = g1_history[62:0] ^ tap_chips[62:0] ^ tap_chips[126:64];
  assign chips[63]   = (g1_history[63] ^ tap_chips[63] ^ tap_chips[127]) & !last_word;

  always_ff @(posedge table_clk) begin
    word    <= chips;
    address <= count_q[8:1];
    odd     <= count_q[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      write <= 1'b0;
      ready <= 1'b0;
    end else begin
      write <= !done;
      ready <= done;
    end
  end

endmodule
