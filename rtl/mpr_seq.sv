// Ray sequencer for frame timing, SRAM addressing, phase advance and the lane broadcast.
module mpr_seq #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_branch,

  // stream
  output logic [6:0]             stream_cycle,
  input  logic                   prm_wr_en,
  input  logic [7:0]             prm_wr_addr,
  input  logic                   active_page,
  input  logic [95:0]            ray_written,
  input  logic                   first_frame,

  // configuration
  input  logic [LANES-1:0]       cfg_lane_en,
  input  logic [3:0]             cfg_shift,

  // code generator
  input  logic                   code_write,
  input  logic                   code_odd,
  input  logic [7:0]             code_address,
  input  logic                   code_ready,

  // parameter macros
  output logic                   prm_enable,
  output logic [7:0]             prm_address,
  input  logic [383:0]           prm_read_data,

  // state banks
  output logic                   state_a_enable,
  output logic                   state_a_write,
  output logic [6:0]             state_a_address,
  output logic                   state_b_enable,
  output logic                   state_b_write,
  output logic [6:0]             state_b_address,
  output logic [76:0]            state_write_data,
  input  logic [76:0]            state_a_read_data,
  input  logic [76:0]            state_b_read_data,

  // code macros
  output logic                   code_even_enable,
  output logic                   code_even_write,
  output logic [7:0]             code_even_address,
  output logic                   code_odd_enable,
  output logic                   code_odd_write,
  output logic [7:0]             code_odd_address,
  input  logic [63:0]            code_even_read_data,
  input  logic [63:0]            code_odd_read_data,

  // lanes
  output logic [LANES-1:0][21:0] lane_delay,       // edge 2
  output logic [LANES-1:0][11:0] lane_gain,        // edge 2
  output logic [LANES-1:0][21:0] lane_code,        // {k, S[31:11]}, edge 4
  output logic [LANES-1:0][18:0] lane_carrier,     // PHI'[31:13], edge 4
  output logic [LANES-1:0]       lane_active,      // edge 4
  output logic [LANES-1:0]       lane_first,       // slot 0, edge 4
  output logic [LANES-1:0][3:0]  lane_window,      // window sign bits, edge 6
  output logic [LANES-1:0]       lane_enable,      // lane enables of the frame
  output logic [3:0]             frame_shift,      // output shift of the frame
  output logic                   output_window,    // lane output stages load at the next edge
  output logic                   word_done         // port registers load at the next edge
);

  localparam int SLOTS = 96;

  // RECORD FIELDS
  localparam int DELAY_LSB        = 0;
  localparam int GAIN_LSB         = 198;
  localparam int CODE_RATE_LSB    = 306;
  localparam int CARRIER_RATE_LSB = 338;
  localparam int PRN_LSB          = 366;
  localparam int DATA_BIT         = 371;
  localparam int ENABLE_BIT       = 372;
  localparam int RESTART_BIT      = 373;

  // RESET
  logic [1:0] reset_n;

  mpr_reset_leaf #(
    .COPIES (2)
  ) u_reset_leaf (
    .clk      (clk),
    .branch_n (reset_branch),
    .rst_n    (reset_n)
  );

  // FRAME COUNTER
  logic [6:0]            cycle_q;          // frame cycle, 99 during reset
  (* keep *) logic [6:0] stream_cycle_q;
  logic                  odd_frame_q;      // bank B is read
  logic                  table_ready_q;    // code table ready at the frame start
  logic [LANES-1:0]      frame_enable_q;
  logic [3:0]            frame_shift_q;
  logic                  started_q;        // frame 0 has had its last slot
  logic                  word_done_q;
  logic                  output_window_q;
  logic                  frame_end;
  logic [6:0]            cycle_next;

  assign frame_end  = cycle_q == 7'd99;
  assign cycle_next = frame_end ? 7'd0 : cycle_q + 7'd1;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      cycle_q         <= 7'd99;
      stream_cycle_q  <= 7'd99;
      odd_frame_q     <= 1'b1;
      table_ready_q   <= 1'b0;
      frame_enable_q  <= '0;
      started_q       <= 1'b0;
      word_done_q     <= 1'b0;
      output_window_q <= 1'b0;
    end else begin
      cycle_q        <= cycle_next;
      stream_cycle_q <= cycle_next;
      if (frame_end) begin
        odd_frame_q    <= !odd_frame_q;
        table_ready_q  <= code_ready;
        frame_enable_q <= cfg_lane_en;
      end
      started_q   <= started_q | (cycle_q == 7'd95);
      word_done_q <= started_q & (cycle_q == 7'd7);
      // The last slot's sums are complete from cycle 5 and reach the lanes' output rank in cycle 7.
      output_window_q <= (cycle_q >= 7'd4) & (cycle_q <= 7'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      frame_shift_q <= cfg_shift;
    end
  end

  assign stream_cycle = stream_cycle_q;
  assign lane_enable  = frame_enable_q;
  assign frame_shift  = frame_shift_q;
  assign word_done    = word_done_q;
  assign output_window = output_window_q;

  // EDGE 0: SLOT ADDRESS
  logic       read_q;    // ray slot in this cycle
  logic [6:0] slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n[1]) begin
      read_q <= 1'b0;
    end else begin
      read_q <= cycle_next < 7'(SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= cycle_next;
  end

  // Stream writes use cycles 96 to 99, so they never meet a slot read.
  assign prm_enable  = read_q | prm_wr_en;
  assign prm_address = read_q ? {active_page, slot_q} : prm_wr_addr;

  // Each frame reads one bank and writes the other, so a bank never sees a read and a write together.
  logic       writeback_q;
  logic       writeback_bank_q;    // bank B is written
  logic [6:0] writeback_row_q;
  logic       read_a;
  logic       read_b;

  assign read_a          = read_q & !odd_frame_q;
  assign read_b          = read_q & odd_frame_q;
  assign state_a_write   = writeback_q & !writeback_bank_q;
  assign state_b_write   = writeback_q & writeback_bank_q;
  assign state_a_enable  = read_a | state_a_write;
  assign state_b_enable  = read_b | state_b_write;
  assign state_a_address = state_a_write ? writeback_row_q : slot_q;
  assign state_b_address = state_b_write ? writeback_row_q : slot_q;

  // EDGE 1
  logic                       valid1_q;
  (* keep *) logic [3:0][2:0] written_low_q;     // written-flag select, one copy per three groups of eight
  logic [3:0]                 written_high_q;
  (* keep *) logic [5:0]      bank_select_q;     // state read select, one copy per 13 bits

  always_ff @(posedge clk) begin
    if (!reset_n[1]) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    written_low_q  <= {4{slot_q[2:0]}};
    written_high_q <= slot_q[6:3];
    bank_select_q  <= {6{odd_frame_q}};
  end

  // EDGE 2: PARAMETER AND STATE WORDS
  logic                   valid2_q;
  logic [6:0]             slot2_q;
  logic                   bank2_q;
  logic                   written_q;
  logic                   first_frame_q;
  logic [LANES-1:0][21:0] delay_q;
  logic [LANES-1:0][11:0] gain_q;
  logic [31:0]            code_rate_q;
  logic [27:0]            carrier_rate_q;
  logic [4:0]             prn_q;
  logic                   data_bit_q;
  logic                   enable_q;
  logic                   restart_q;
  logic [76:0]            state_q;
  logic [15:0]            written_group;

  for (genvar group = 0; group < 16; group++) begin : g_written
    if (group < SLOTS / 8) begin : g_flags
      logic [7:0] flags;
      assign flags                = ray_written[8*group+:8];
      assign written_group[group] = flags[written_low_q[group/3]];
    end else begin : g_none
      assign written_group[group] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[1]) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    slot2_q        <= {written_high_q, written_low_q[0]};
    bank2_q        <= bank_select_q[0];
    written_q      <= written_group[written_high_q];
    first_frame_q  <= first_frame;
    code_rate_q    <= prm_read_data[CODE_RATE_LSB+:32];
    carrier_rate_q <= prm_read_data[CARRIER_RATE_LSB+:28];
    prn_q          <= prm_read_data[PRN_LSB+:5];
    data_bit_q     <= prm_read_data[DATA_BIT];
    enable_q       <= prm_read_data[ENABLE_BIT];
    restart_q      <= prm_read_data[RESTART_BIT];
    for (int position = 0; position < 77; position++) begin
      state_q[position] <= bank_select_q[position/13] ? state_b_read_data[position] : state_a_read_data[position];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_record_lane
    always_ff @(posedge clk) begin
      delay_q[lane] <= prm_read_data[DELAY_LSB+22*lane+:22];
      gain_q[lane]  <= prm_read_data[GAIN_LSB+12*lane+:12];
    end
  end

  assign lane_delay = delay_q;
  assign lane_gain  = gain_q;

  // EDGE 3: RESTART, ACTIVITY AND PHASE ADVANCE
  // The advance is computed from the stored state, and a restart selects its own
  // result at the end, which keeps the wide restart select off the carry path.
  // A restarted ray has P = 0, and its rate is below one chip, so it has no carry.
  logic        active;
  logic        restart;
  logic [9:0]  stored_chip;
  logic [32:0] run_sum;
  logic        last_chip;
  logic        wrap;
  logic [9:0]  run_chip;
  logic [31:0] carrier_rate;
  logic [31:0] run_carrier;
  logic        previous_in;
  logic        current_in;
  logic        next_in;
  logic [9:0]  chip;           // integer chip c as read
  logic        bit_after_wrap;
  logic [2:0]  run_bits;       // {next, current, previous}
  logic [76:0] state_next;
  logic        carry;

  assign active  = valid2_q & written_q & enable_q & table_ready_q;
  assign restart = first_frame_q & restart_q;

  assign stored_chip  = state_q[41:32];
  assign run_sum      = {1'b0, state_q[31:0]} + {1'b0, code_rate_q};
  assign last_chip    = stored_chip == 10'd1022;
  assign wrap         = run_sum[32] & last_chip;
  assign run_chip     = !run_sum[32] ? stored_chip : (last_chip ? 10'd0 : stored_chip + 10'd1);
  assign carrier_rate = {{4{carrier_rate_q[27]}}, carrier_rate_q};
  assign run_carrier  = state_q[73:42] + carrier_rate;

  assign previous_in = restart ? data_bit_q : state_q[74];
  assign current_in  = restart ? data_bit_q : state_q[75];
  assign next_in     = restart ? data_bit_q : state_q[76];
  assign chip        = restart ? 10'd0 : stored_chip;

  // From chip 1022 on, a leading lane may already render the next period with the stored bit.
  assign bit_after_wrap = (chip == 10'd1022) ? next_in : data_bit_q;
  assign run_bits       = wrap ? {data_bit_q, bit_after_wrap, current_in} : {bit_after_wrap, current_in, previous_in};

  assign state_next = restart ? {{3{data_bit_q}}, carrier_rate, 10'd0, code_rate_q} : {run_bits, run_carrier, run_chip, run_sum[31:0]};
  assign carry      = !restart & run_sum[32];

  // State write-back, zero for an inactive ray; never cloned, so it lands by edge 4.
  logic [76:0] writeback_data_q;
  logic        carry_q;
  logic        active_q;
  logic        first_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n[1]) begin
      writeback_q <= 1'b0;
    end else begin
      writeback_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    writeback_data_q <= active ? state_next : '0;
    writeback_row_q  <= slot2_q;
    writeback_bank_q <= !bank2_q;
    carry_q          <= carry;
    active_q         <= active;
    first_slot_q     <= valid2_q & (slot2_q == 7'd0);
  end

  assign state_write_data = writeback_data_q;

  // EDGE 3: CODE WINDOW REQUEST
  // The window holds chips c - 1 to c + 2 modulo 1023 and starts at chip a = c - 1.
  // Its words are a >> 6 and the next one, one even and one odd; word 15 is followed by word 0.
  // The second word is read only when the window reaches past the first
  // word's last chip, or past chip 1022 of word 15 (window start 1020), where
  // chip 1023 is skipped. A macro that is not read keeps its last word,
  // which no window position then selects.
  logic [9:0] window_start;
  logic [3:0] word_index;
  logic       next_word;
  logic [7:0] even_address_q;
  logic [7:0] odd_address_q;
  logic       even_read_q;
  logic       odd_read_q;
  logic [6:0] window_offset3_q;    // first chip in {even[3:0], odd, even}
  logic [3:1] skip3_q;             // chip 1023 lies before this window position
  logic [3:0] data3_q;             // data bit of each window position

  assign window_start = (chip == 10'd0) ? 10'd1022 : chip - 10'd1;
  assign word_index   = window_start[9:6];
  assign next_word    = (window_start[5:0] >= 6'd61) | (window_start == 10'd1020);

  always_ff @(posedge clk) begin
    even_address_q   <= {prn_q, word_index[3:1] + {2'd0, word_index[0]}};
    odd_address_q    <= {prn_q, word_index[3:1]};
    even_read_q      <= active & (!word_index[0] | next_word);
    odd_read_q       <= active & (word_index[0] | next_word);
    window_offset3_q <= {word_index[0], window_start[5:0]};
    skip3_q[1]       <= chip == 10'd0;
    skip3_q[2]       <= (chip == 10'd0) | (chip == 10'd1022);
    skip3_q[3]       <= (chip == 10'd0) | (chip >= 10'd1021);
    data3_q[0]       <= (chip == 10'd0) ? previous_in : current_in;
    data3_q[1]       <= current_in;
    data3_q[2]       <= (chip == 10'd1022) ? bit_after_wrap : current_in;
    data3_q[3]       <= (chip >= 10'd1021) ? bit_after_wrap : current_in;
  end

  // The code generator owns the code macros until the table is complete.
  assign code_even_write   = code_write & !code_odd;
  assign code_odd_write    = code_write & code_odd;
  assign code_even_enable  = code_even_write | even_read_q;
  assign code_odd_enable   = code_odd_write | odd_read_q;
  assign code_even_address = code_write ? code_address : even_address_q;
  assign code_odd_address  = code_write ? code_address : odd_address_q;

  // EDGE 4: BROADCAST
  (* keep *) logic [LANES-1:0][21:0] lane_code_q;
  (* keep *) logic [LANES-1:0][18:0] lane_carrier_q;
  (* keep *) logic [LANES-1:0]       lane_active_q;
  (* keep *) logic [LANES-1:0]       lane_first_q;
  logic [6:0]                        window_offset4_q;
  logic [3:1]                        skip4_q;
  logic [3:0]                        data4_q;

  always_ff @(posedge clk) begin
    lane_code_q      <= {LANES{carry_q, writeback_data_q[31:11]}};
    lane_carrier_q   <= {LANES{writeback_data_q[73:55]}};
    lane_active_q    <= {LANES{active_q}};
    lane_first_q     <= {LANES{first_slot_q}};
    window_offset4_q <= window_offset3_q;
    skip4_q          <= skip3_q;
    data4_q          <= data3_q;
  end

  assign lane_code    = lane_code_q;
  assign lane_carrier = lane_carrier_q;
  assign lane_active  = lane_active_q;
  assign lane_first   = lane_first_q;

  // EDGE 5: CODE WORDS
  logic [63:0]           even_word_q;
  logic [63:0]           odd_word_q;
  (* keep *) logic [6:0] offset_bit6_q;    // one copy per 10 selects
  (* keep *) logic [2:0] offset_bit5_q;    // one copy per 12 selects
  (* keep *) logic [1:0] offset_bit4_q;    // one copy per 10 selects
  (* keep *) logic [1:0] offset_bit3_q;    // one copy per 6 selects
  logic [2:0]            offset_low_q;
  logic [3:1]            skip5_q;
  logic [3:0]            data5_q;

  always_ff @(posedge clk) begin
    even_word_q   <= code_even_read_data;
    odd_word_q    <= code_odd_read_data;
    offset_bit6_q <= {7{window_offset4_q[6]}};
    offset_bit5_q <= {3{window_offset4_q[5]}};
    offset_bit4_q <= {2{window_offset4_q[4]}};
    offset_bit3_q <= {2{window_offset4_q[3]}};
    offset_low_q  <= window_offset4_q[2:0];
    skip5_q       <= skip4_q;
    data5_q       <= data4_q;
  end

  // EDGE 6: WINDOW AND SIGN BITS
  // Five chips from the offset, most significant offset bit first, so each step halves the width.
  logic [131:0] window_source;
  logic [67:0]  select6;
  logic [35:0]  select5;
  logic [19:0]  select4;
  logic [11:0]  select3;
  logic [7:0]   select2;
  logic [5:0]   select1;
  logic [4:0]   select0;
  logic [3:0]   window;

  assign window_source = {even_word_q[3:0], odd_word_q, even_word_q};

  for (genvar k = 0; k < 68; k++) begin : g_select6
    assign select6[k] = offset_bit6_q[k/10] ? window_source[k+64] : window_source[k];
  end

  for (genvar k = 0; k < 36; k++) begin : g_select5
    assign select5[k] = offset_bit5_q[k/12] ? select6[k+32] : select6[k];
  end

  for (genvar k = 0; k < 20; k++) begin : g_select4
    assign select4[k] = offset_bit4_q[k/10] ? select5[k+16] : select5[k];
  end

  for (genvar k = 0; k < 12; k++) begin : g_select3
    assign select3[k] = offset_bit3_q[k/6] ? select4[k+8] : select4[k];
  end

  for (genvar k = 0; k < 8; k++) begin : g_select2
    assign select2[k] = offset_low_q[2] ? select3[k+4] : select3[k];
  end

  for (genvar k = 0; k < 6; k++) begin : g_select1
    assign select1[k] = offset_low_q[1] ? select2[k+2] : select2[k];
  end

  for (genvar k = 0; k < 5; k++) begin : g_select0
    assign select0[k] = offset_low_q[0] ? select1[k+1] : select1[k];
  end

  // Chip 1023 is a filler bit of word 15, so positions after it take the next chip.
  assign window[0] = select0[0];

  for (genvar position = 1; position < 4; position++) begin : g_window
    assign window[position] = skip5_q[position] ? select0[position+1] : select0[position];
  end

  // The sign bits are registered once per lane, as the lanes select from them in the next cycle.
  (* keep *) logic [LANES-1:0][3:0] lane_window_q;

  always_ff @(posedge clk) begin
    lane_window_q <= {LANES{window ^ data5_q}};
  end

  assign lane_window = lane_window_q;

endmodule
