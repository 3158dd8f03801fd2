// Element lane that turns each ray's code and carrier phase into its scaled I and Q sums.
module mpr_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_branch,
  input  logic [21:0] delay,           // element delay D, edge 2
  input  logic [11:0] gain,            // edge 2
  input  logic [21:0] code_sum,        // {k, S[31:11]}, edge 4
  input  logic [18:0] carrier,         // PHI'[31:13], edge 4
  input  logic        active,          // edge 4
  input  logic        first_slot,      // slot 0, edge 4
  input  logic [3:0]  window,          // window sign bits, edge 6
  input  logic        frame_enable,    // lane enable of the sequencer's frame
  input  logic [3:0]  frame_shift,     // output shift of the sequencer's frame
  input  logic        output_window,   // edges 11 to 13 load at the next edge
  input  logic        word_done,       // port registers load at the next edge
  input  logic        sat_clear,
  output logic        sat_sticky,
  output logic [31:0] sample           // {Q, I}
);

  // RESET
  // Copy 0 serves the ungated flags, copy 1 the gated slot-0 flags and the
  // clock gate, copies 2 to 5 the I and Q accumulators, two for each.
  logic [5:0] reset_n;

  mpr_reset_leaf #(
    .COPIES (6)
  ) u_reset_leaf (
    .clk      (clk),
    .branch_n (reset_branch),
    .rst_n    (reset_n)
  );

  // CLOCK GATE
  // Bit k is set while pipeline stage k holds a slot of a frame that enables the lane.
  logic [12:1]           enabled_q;
  (* keep *) logic [1:0] output_enabled_q;    // stage 13, one copy per I and Q half
  logic                  gate_enable;
  logic                  lane_clk;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      enabled_q        <= '0;
      output_enabled_q <= '0;
    end else begin
      enabled_q        <= {enabled_q[11:1], frame_enable};
      output_enabled_q <= {2{enabled_q[12]}};
    end
  end

  // Forced open during reset, so that the reset reaches the gated flags.
  assign gate_enable = frame_enable | (|enabled_q) | !reset_n[1];

  mpr_icg u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // SLOT-0 FLAG
  // Stage 9 has three copies for each accumulator, ten bits each.
  logic [8:5]            first_q;
  (* keep *) logic [5:0] first9_q;    // I accumulator, Q accumulator

  always_ff @(posedge lane_clk) begin
    if (!reset_n[1]) begin
      first_q  <= '0;
      first9_q <= '0;
    end else begin
      first_q  <= {first_q[7:5], first_slot};
      first9_q <= {6{first_q[8]}};
    end
  end

  // EDGE 3: 1540 x D SHIFT-ADD
  // (1540 D << 11) modulo 2^32 has bits 31:13 only, from D << 13, D << 20 and D << 21.
  logic [18:0] offset3_q;
  logic [21:0] delay3_q;
  logic [11:0] gain3_q;

  always_ff @(posedge lane_clk) begin
    offset3_q <= delay[18:0] + {delay[11:0], 7'd0} + {delay[10:0], 8'd0};
    delay3_q  <= delay;
    gain3_q   <= gain;
  end

  // EDGE 4
  logic [18:0] offset4_q;
  logic [21:0] delay4_q;
  logic [11:0] gain4_q;

  always_ff @(posedge lane_clk) begin
    offset4_q <= offset3_q;
    delay4_q  <= delay3_q;
    gain4_q   <= gain3_q;
  end

  // EDGE 5: CHIP OFFSET AND CARRIER PHASE
  // position is X[34:11]; X[10:0] equals S[10:0] and sends no carry up.
  // The table index k = theta[31:22] is kept as m and 255 - m for the two lookups,
  // with three copies of m[5:0] for each quarter of a table and two of m[7:6].
  logic [23:0]                position;
  logic [18:0]                theta;        // theta[31:13]
  logic [1:0]                 chip_offset5_q;
  (* keep *) logic [11:0][5:0] rising_offset5_q;
  (* keep *) logic [11:0][5:0] falling_offset5_q;
  (* keep *) logic [1:0][1:0] rising_quarter5_q;
  (* keep *) logic [1:0][1:0] falling_quarter5_q;
  logic [1:0]                 quadrant5_q;
  logic [11:0]                gain5_q;
  logic                       active5_q;

  assign position = {2'b00, code_sum} + {{2{delay4_q[21]}}, delay4_q};
  assign theta    = carrier + offset4_q;

  always_ff @(posedge lane_clk) begin
    chip_offset5_q     <= position[22:21] + 2'd1;
    rising_offset5_q   <= {12{theta[14:9]}};
    falling_offset5_q  <= {12{~theta[14:9]}};
    rising_quarter5_q  <= {2{theta[16:15]}};
    falling_quarter5_q <= {2{~theta[16:15]}};
    quadrant5_q        <= theta[18:17];
    gain5_q            <= gain4_q;
    active5_q          <= active;
  end

  // EDGE 6: LOOKUP, FIRST STAGE
  logic [8:0]                 rising;
  logic [8:0]                 falling;
  logic [8:0]                 rising6_q;      // T[m]
  logic [8:0]                 falling6_q;     // T[255 - m]
  (* keep *) logic [1:0][1:0] quadrant6_q;    // one copy per half
  logic [1:0]                 chip_offset6_q;
  logic [11:0]                gain6_q;
  logic                       active6_q;

  mpr_quarter_wave u_table_rising (
    .offset  (rising_offset5_q),
    .quarter (rising_quarter5_q),
    .value   (rising)
  );

  mpr_quarter_wave u_table_falling (
    .offset  (falling_offset5_q),
    .quarter (falling_quarter5_q),
    .value   (falling)
  );

  always_ff @(posedge lane_clk) begin
    rising6_q      <= rising;
    falling6_q     <= falling;
    quadrant6_q    <= {2{quadrant5_q}};
    chip_offset6_q <= chip_offset5_q;
    gain6_q        <= gain5_q;
    active6_q      <= active5_q;
  end

  // EDGE 7: LOOKUP, SECOND STAGE, AND SIGN SELECT
  // Half 0 is the cosine and I, half 1 the sine and Q. The lane's sign bit
  // negates the table value, so the multiply needs no sign stage of its own.
  logic                        lane_sign;
  logic [1:0][8:0]             magnitude;
  logic [1:0]                  negative;
  (* keep *) logic [3:0][11:0] gain7_q;        // each half's low and high table bits
  logic                        active7_q;

  assign lane_sign    = window[chip_offset6_q];
  assign magnitude[0] = quadrant6_q[0][0] ? rising6_q : falling6_q;
  assign magnitude[1] = quadrant6_q[1][0] ? falling6_q : rising6_q;
  assign negative[0]  = quadrant6_q[0][0] ^ quadrant6_q[0][1] ^ lane_sign;
  assign negative[1]  = quadrant6_q[1][1] ^ lane_sign;

  always_ff @(posedge lane_clk) begin
    gain7_q   <= {4{gain6_q}};
    active7_q <= active6_q;
  end

  // EDGE 8
  (* keep *) logic [1:0] active8_q;    // one copy per half

  always_ff @(posedge lane_clk) begin
    active8_q <= {2{active7_q}};
  end

  // OUTPUT SETTINGS
  // The frame's shift is taken with its slot 0 and holds until the frame's word has left.
  // Each half has one copy for its rounding and five for its shifter.
  // The copies load only in the cycle after shift9_q takes a new shift.
  logic [3:0]                  shift9_q;
  logic                        shift_clk;
  (* keep *) logic [11:0][3:0] shift10_q;

  always_ff @(posedge lane_clk) begin
    if (!reset_n[1]) begin
      shift9_q <= '0;
    end else if (first_q[8]) begin
      shift9_q <= frame_shift;
    end
  end

  mpr_icg u_shift_gate (
    .clk         (clk),
    .enable      (first9_q[0] | !reset_n[1]),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift10_q <= {12{shift9_q}};
  end

  // OUTPUT STAGES
  // Edges 11 to 13 are read only by the port register and the sticky flag,
  // once a frame. They are clocked in the three cycles in which the frame's
  // last sum passes through them, and hold otherwise.
  logic output_clk;

  mpr_icg u_output_gate (
    .clk         (clk),
    .enable      (output_window | !reset_n[1]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // I AND Q
  logic [1:0] saturated13;

  for (genvar half = 0; half < 2; half++) begin : g_half
    (* keep *) logic [1:0][9:0] value7_q;         // one copy per six gain bits
    logic [10:0]                low8_q;           // g[5:0] v[4:0]
    logic [10:0]                middle8_q;        // g[11:6] v[4:0]
    logic [10:0]                upper8_q;         // g[5:0] v[9:5]
    logic [10:0]                high8_q;          // g[11:6] v[9:5]
    logic [21:0]                product8;
    logic [21:0]                product9_q;
    (* keep *) logic [1:0]      sign9_q;          // product sign for bits 25:22 and 28:26
    logic [28:0]                product;
    logic [28:0]                total;
    logic [28:0]                sum10_q;
    logic [28:0]                rounding;
    logic [28:0]                round11_q;
    logic [28:0]                shift3;
    logic [28:0]                shift2;
    logic [28:0]                shift1;
    logic [28:0]                shift0;
    logic [28:0]                scaled12_q;
    logic                       fits;
    logic [15:0]                out13_q;
    logic                       saturated13_q;

    // edge 7: signed table value
    always_ff @(posedge lane_clk) begin
      value7_q <= {2{negative[half] ? -{1'b0, magnitude[half]} : {1'b0, magnitude[half]}}};
    end

    // edge 8: products of the six-bit gain halves and the five-bit table halves, the upper table half signed
    always_ff @(posedge lane_clk) begin
      low8_q    <= {5'd0, gain7_q[2*half][5:0]} * {6'd0, value7_q[0][4:0]};
      middle8_q <= {5'd0, gain7_q[2*half][11:6]} * {6'd0, value7_q[1][4:0]};
      upper8_q  <= $signed({5'd0, gain7_q[2*half+1][5:0]}) * $signed({{6{value7_q[0][9]}}, value7_q[0][9:5]});
      high8_q   <= $signed({5'd0, gain7_q[2*half+1][11:6]}) * $signed({{6{value7_q[1][9]}}, value7_q[1][9:5]});
    end

    // edge 9: product; an inactive slot adds zero
    assign product8 = active8_q[half] ? {11'd0, low8_q} + {5'd0, middle8_q, 6'd0} + {{6{upper8_q[10]}}, upper8_q, 5'd0} + {high8_q, 11'd0} : 22'd0;

    always_ff @(posedge lane_clk) begin
      product9_q <= product8;
      sign9_q    <= {2{product8[21]}};
    end

    // edge 10: accumulate; the slot-0 flag loads the first product instead of adding it
    // The sum is reset, so that no unknown value is held in the loop. The
    // slot-0 load alone leaves it unknown in gate-level simulation, where the
    // adder's mapped logic passes X through terms that cancel in hardware.
    assign product = {{3{sign9_q[1]}}, {4{sign9_q[0]}}, product9_q};
    assign total   = sum10_q + product;

    for (genvar k = 0; k < 29; k++) begin : g_sum
      always_ff @(posedge lane_clk) begin
        if (!reset_n[2+2*half+k/15]) begin
          sum10_q[k] <= 1'b0;
        end else begin
          sum10_q[k] <= first9_q[3*half+k/10] ? product[k] : total[k];
        end
      end
    end

    // edge 11: round half up
    assign rounding = (shift10_q[6*half] == 4'd0) ? 29'd0 : 29'd1 << (shift10_q[6*half] - 4'd1);

    always_ff @(posedge output_clk) begin
      round11_q <= sum10_q + rounding;
    end

    // edge 12: arithmetic shift, most significant shift bit first, six bits per copy
    for (genvar k = 0; k < 29; k++) begin : g_shift
      assign shift3[k] = shift10_q[6*half+1+k/6][3] ? round11_q[(k+8 > 28) ? 28 : k+8] : round11_q[k];
      assign shift2[k] = shift10_q[6*half+1+k/6][2] ? shift3[(k+4 > 28) ? 28 : k+4] : shift3[k];
      assign shift1[k] = shift10_q[6*half+1+k/6][1] ? shift2[(k+2 > 28) ? 28 : k+2] : shift2[k];
      assign shift0[k] = shift10_q[6*half+1+k/6][0] ? shift1[(k+1 > 28) ? 28 : k+1] : shift1[k];
    end

    always_ff @(posedge output_clk) begin
      scaled12_q <= shift0;
    end

    // edge 13: saturate
    assign fits = (&scaled12_q[28:15]) | !(|scaled12_q[28:15]);

    always_ff @(posedge output_clk) begin
      if (fits) begin
        out13_q <= scaled12_q[15:0];
      end else begin
        out13_q <= {scaled12_q[28], {15{!scaled12_q[28]}}};
      end
      saturated13_q <= !fits;
    end

    // a lane disabled for the frame sends zero, while its gated ranks may hold an older word
    assign sample[16*half+:16] = output_enabled_q[half] ? out13_q : 16'd0;
    assign saturated13[half]   = saturated13_q;
  end

  // STICKY SATURATION
  // Set wins over a clear in the same cycle.
  logic sticky_q;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      sticky_q <= 1'b0;
    end else begin
      sticky_q <= (sticky_q & !sat_clear) | (word_done & output_enabled_q[0] & (|saturated13));
    end
  end

  assign sat_sticky = sticky_q;

endmodule
