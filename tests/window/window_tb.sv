// Unit testbench of the sequencer's code window fetch and its code macro reads.
module window_tb;

  localparam int LANES       = 8;
  localparam int SLOTS       = 96;
  localparam int CYCLES      = 100;
  localparam int CHIPS       = 1023;
  localparam int PRNS        = 32;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_REPORTS = 20;

  // Slot s is addressed at edge 0, the start of frame cycle s. The code
  // macros take its address and ce_in from edge 3 and sample them at edge 4,
  // the broadcast of lane_active and lane_first leaves edge 4, and
  // lane_window leaves edge 6, two cycles after the broadcast.
  localparam int READ_CYCLE      = 3;
  localparam int BROADCAST_CYCLE = 4;
  localparam int WINDOW_DELAY    = 2;

  // RECORD FIELDS
  // Element delays and gains stay random.
  localparam int CODE_RATE_LSB    = 306;
  localparam int CARRIER_RATE_LSB = 338;
  localparam int PRN_LSB          = 366;
  localparam int DATA_BIT         = 371;
  localparam int ENABLE_BIT       = 372;
  localparam int RESTART_BIT      = 373;
  localparam int RAY_LSB          = 374;

  // CLOCK AND STIMULUS
  logic clk = 1'b0;
  logic reset_branch = 1'b0;

  always #0.5 clk = !clk;

  logic [6:0]             stream_cycle;
  logic                   prm_enable;
  logic [7:0]             prm_address;
  logic [383:0]           prm_read_data;
  logic                   state_a_enable;
  logic                   state_a_write;
  logic [6:0]             state_a_address;
  logic                   state_b_enable;
  logic                   state_b_write;
  logic [6:0]             state_b_address;
  logic [127:0]           state_write_data;
  logic [127:0]           state_a_read_data;
  logic [127:0]           state_b_read_data;
  logic                   code_even_enable;
  logic                   code_even_write;
  logic [7:0]             code_even_address;
  logic                   code_odd_enable;
  logic                   code_odd_write;
  logic [7:0]             code_odd_address;
  logic [63:0]            code_even_read_data;
  logic [63:0]            code_odd_read_data;
  logic [LANES-1:0][21:0] lane_delay;
  logic [LANES-1:0][11:0] lane_gain;
  logic [LANES-1:0][21:0] lane_code;
  logic [LANES-1:0][18:0] lane_carrier;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0][3:0]  lane_window;
  logic [LANES-1:0]       lane_enable;
  logic [3:0]             frame_shift;
  logic                   output_window;
  logic                   word_done;

  assign state_write_data[127:77] = '0;

  // SEQUENCER
  mpr_seq #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .reset_branch        (reset_branch),
    .stream_cycle        (stream_cycle),
    .prm_wr_en           (1'b0),
    .prm_wr_addr         (8'd0),
    .active_page         (1'b0),
    .ray_written         ({96{1'b1}}),
    .first_frame         (1'b0),
    .cfg_lane_en         ({LANES{1'b1}}),
    .cfg_shift           (4'd0),
    .code_write          (1'b0),
    .code_odd            (1'b0),
    .code_address        (8'd0),
    .code_ready          (1'b1),
    .prm_enable          (prm_enable),
    .prm_address         (prm_address),
    .prm_read_data       (prm_read_data),
    .state_a_enable      (state_a_enable),
    .state_a_write       (state_a_write),
    .state_a_address     (state_a_address),
    .state_b_enable      (state_b_enable),
    .state_b_write       (state_b_write),
    .state_b_address     (state_b_address),
    .state_write_data    (state_write_data[76:0]),
    .state_a_read_data   (state_a_read_data[76:0]),
    .state_b_read_data   (state_b_read_data[76:0]),
    .code_even_enable    (code_even_enable),
    .code_even_write     (code_even_write),
    .code_even_address   (code_even_address),
    .code_odd_enable     (code_odd_enable),
    .code_odd_write      (code_odd_write),
    .code_odd_address    (code_odd_address),
    .code_even_read_data (code_even_read_data),
    .code_odd_read_data  (code_odd_read_data),
    .lane_delay          (lane_delay),
    .lane_gain           (lane_gain),
    .lane_code           (lane_code),
    .lane_carrier        (lane_carrier),
    .lane_active         (lane_active),
    .lane_first          (lane_first),
    .lane_window         (lane_window),
    .lane_enable         (lane_enable),
    .frame_shift         (frame_shift),
    .output_window       (output_window),
    .word_done           (word_done)
  );

  // PARAMETER MACROS
  window_ram #(.WORDS(256), .WIDTH(128)) u_prm0 (
    .clk     (clk),
    .ce_in   (prm_enable),
    .we_in   (1'b0),
    .addr_in (prm_address),
    .wd_in   (128'd0),
    .rd_out  (prm_read_data[127:0])
  );

  window_ram #(.WORDS(256), .WIDTH(128)) u_prm1 (
    .clk     (clk),
    .ce_in   (prm_enable),
    .we_in   (1'b0),
    .addr_in (prm_address),
    .wd_in   (128'd0),
    .rd_out  (prm_read_data[255:128])
  );

  window_ram #(.WORDS(256), .WIDTH(128)) u_prm2 (
    .clk     (clk),
    .ce_in   (prm_enable),
    .we_in   (1'b0),
    .addr_in (prm_address),
    .wd_in   (128'd0),
    .rd_out  (prm_read_data[383:256])
  );

  // STATE BANKS
  window_ram #(.WORDS(128), .WIDTH(64)) u_state_a_lo (
    .clk     (clk),
    .ce_in   (state_a_enable),
    .we_in   (state_a_write),
    .addr_in (state_a_address),
    .wd_in   (state_write_data[63:0]),
    .rd_out  (state_a_read_data[63:0])
  );

  window_ram #(.WORDS(128), .WIDTH(64)) u_state_a_hi (
    .clk     (clk),
    .ce_in   (state_a_enable),
    .we_in   (state_a_write),
    .addr_in (state_a_address),
    .wd_in   (state_write_data[127:64]),
    .rd_out  (state_a_read_data[127:64])
  );

  window_ram #(.WORDS(128), .WIDTH(64)) u_state_b_lo (
    .clk     (clk),
    .ce_in   (state_b_enable),
    .we_in   (state_b_write),
    .addr_in (state_b_address),
    .wd_in   (state_write_data[63:0]),
    .rd_out  (state_b_read_data[63:0])
  );

  window_ram #(.WORDS(128), .WIDTH(64)) u_state_b_hi (
    .clk     (clk),
    .ce_in   (state_b_enable),
    .we_in   (state_b_write),
    .addr_in (state_b_address),
    .wd_in   (state_write_data[127:64]),
    .rd_out  (state_b_read_data[127:64])
  );

  // CODE MACROS
  window_ram #(.WORDS(256), .WIDTH(64), .IDLE_RANDOM(1'b1)) u_code_even (
    .clk     (clk),
    .ce_in   (code_even_enable),
    .we_in   (code_even_write),
    .addr_in (code_even_address),
    .wd_in   (64'd0),
    .rd_out  (code_even_read_data)
  );

  window_ram #(.WORDS(256), .WIDTH(64), .IDLE_RANDOM(1'b1)) u_code_odd (
    .clk     (clk),
    .ce_in   (code_odd_enable),
    .we_in   (code_odd_write),
    .addr_in (code_odd_address),
    .wd_in   (64'd0),
    .rd_out  (code_odd_read_data)
  );

  // CODE TABLE AND SCHEDULE
  logic [63:0]  code_words [PRNS][16];
  int           chip_of    [MAX_FRAMES][SLOTS];
  int           prn_of     [MAX_FRAMES][SLOTS];
  logic [127:0] state_of   [SLOTS];
  int           frames;
  int           seed;

  function automatic int window_chip(int chip, int position);
    return (chip - 1 + position + CHIPS) % CHIPS;
  endfunction

  // bit 0 the even macro, bit 1 the odd macro
  function automatic logic [1:0] macros_needed(int chip);
    logic [1:0] needed = '0;
    for (int position = 0; position < 4; position++) begin
      needed[(window_chip(chip, position) >> 6) % 2] = 1'b1;
    end
    return needed;
  endfunction

  function automatic int word_address(int prn, int chip, int parity);
    for (int position = 0; position < 4; position++) begin
      int word = window_chip(chip, position) >> 6;
      if (word % 2 == parity) begin
        return 8 * prn + word / 2;
      end
    end
    return -1;
  endfunction

  function automatic logic [3:0] expected_window(int prn, int chip);
    logic [3:0] window;
    for (int position = 0; position < 4; position++) begin
      int code_chip = window_chip(chip, position);
      window[position] = code_words[prn][code_chip >> 6][code_chip % 64];
    end
    return window;
  endfunction

  function automatic string words_text(int chip);
    int first = window_chip(chip, 0) >> 6;
    int last  = window_chip(chip, 3) >> 6;
    if (first == last) begin
      return $sformatf("word %0d", first);
    end
    return $sformatf("words %0d and %0d", first, last);
  endfunction

  // Each frame takes the next 96 chips of a run of shuffled passes over all 1,023.
  task automatic make_schedule();
    int order [CHIPS];
    int next = CHIPS;
    for (int frame = 0; frame < frames; frame++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (next == CHIPS) begin
          for (int chip = 0; chip < CHIPS; chip++) begin
            order[chip] = chip;
          end
          for (int chip = CHIPS - 1; chip > 0; chip--) begin
            int other = $urandom_range(chip, 0);
            int held  = order[chip];
            order[chip]  = order[other];
            order[other] = held;
          end
          next = 0;
        end
        chip_of[frame][slot] = order[next];
        prn_of[frame][slot]  = $urandom_range(PRNS - 1, 0);
        next++;
      end
    end
  endtask

  // Chip 1023, bit 63 of word 15, is the filler and stays zero.
  task automatic fill_code();
    for (int prn = 0; prn < PRNS; prn++) begin
      for (int word = 0; word < 16; word++) begin
        logic [63:0] value = {$urandom, $urandom};
        if (word == 15) begin
          value[63] = 1'b0;
        end
        code_words[prn][word] = value;
        if (word % 2 == 0) begin
          u_code_even.memory[8 * prn + word / 2] = value;
        end else begin
          u_code_odd.memory[8 * prn + word / 2] = value;
        end
      end
    end
  endtask

  function automatic logic [383:0] ray_record(int ray, int prn);
    logic [383:0] value;
    for (int k = 0; k < 12; k++) begin
      value[32*k+:32] = $urandom;
    end
    value[CODE_RATE_LSB+:32]    = '0;
    value[CARRIER_RATE_LSB+:28] = '0;
    value[PRN_LSB+:5]           = 5'(prn);
    value[DATA_BIT]             = 1'b0;
    value[ENABLE_BIT]           = 1'b1;
    value[RESTART_BIT]          = 1'b0;
    value[RAY_LSB+:7]           = 7'(ray);
    value[383:381]              = '0;
    return value;
  endfunction

  task automatic write_record(int row, logic [383:0] value);
    u_prm0.memory[row] = value[127:0];
    u_prm1.memory[row] = value[255:128];
    u_prm2.memory[row] = value[383:256];
  endtask

  // Page 1 and the unused rows of page 0 hold other rays' records, which no slot may read.
  task automatic fill_parameters();
    for (int row = 0; row < 256; row++) begin
      write_record(row, ray_record(row % 128, $urandom_range(PRNS - 1, 0)));
    end
  endtask

  // Each ray's state goes into both banks, with random phase fractions and the data bits zero.
  task automatic load_frame(int frame);
    for (int ray = 0; ray < SLOTS; ray++) begin
      logic [127:0] value = '0;
      value[31:0]  = $urandom;
      value[41:32] = 10'(chip_of[frame][ray]);
      value[73:42] = $urandom;
      state_of[ray] = value;
      u_state_a_lo.memory[ray] = value[63:0];
      u_state_a_hi.memory[ray] = value[127:64];
      u_state_b_lo.memory[ray] = value[63:0];
      u_state_b_hi.memory[ray] = value[127:64];
      write_record(ray, ray_record(ray, prn_of[frame][ray]));
    end
  endtask

  // COUNTS
  int window_misses;
  int enable_misses;
  int address_misses;
  int count_misses;
  int timing_misses;
  int bank_misses;
  int writeback_misses;
  int model_misses;
  int coverage_misses;
  int reports;
  int slots_checked;
  int windows_checked;
  int read_cycles;
  int code_reads;
  int expected_reads;
  int frame_reads;
  int frame_expected;
  int writebacks_checked;
  int covered          [CHIPS];
  int chip_misses      [CHIPS];
  int first_seen_frame [CHIPS];
  int first_seen_slot  [CHIPS];

  // slot of each broadcast, as seen WINDOW_DELAY cycles later
  bit pending_valid [WINDOW_DELAY+1];
  int pending_frame [WINDOW_DELAY+1];
  int pending_slot  [WINDOW_DELAY+1];
  int broadcast_frame = -1;
  int broadcast_slot  = SLOTS;

  task automatic report(string text);
    if (reports < MAX_REPORTS) begin
      $display("miss: %s", text);
    end
    reports++;
  endtask

  // CHECKS
  task automatic check_window(int frame, int slot);
    int         chip     = chip_of[frame][slot];
    int         prn      = prn_of[frame][slot];
    logic [3:0] expected = expected_window(prn, chip);
    int         wrong    = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      windows_checked++;
      if (lane_window[lane] !== expected) begin
        wrong++;
        if (wrong == 1) begin
          report($sformatf("frame %0d slot %0d chip %0d PRN %0d lane %0d window %b, expected %b",
                           frame, slot, chip, prn, lane, lane_window[lane], expected));
        end
      end
    end
    slots_checked++;
    if (covered[chip] == 0) begin
      first_seen_frame[chip] = frame;
      first_seen_slot[chip]  = slot;
    end
    covered[chip]++;
    if (wrong > 0) begin
      window_misses += wrong;
      chip_misses[chip]++;
    end
  endtask

  task automatic check_cycle(int frame, int cycle);
    logic [1:0]   needed = '0;
    logic [1:0]   read;
    logic         expect_active;
    logic         expect_first;
    int           slot   = cycle - READ_CYCLE;
    int           chip   = -1;
    int           prn    = 0;
    logic [7:0]   even_address;
    logic [7:0]   odd_address;
    logic [127:0] stored;

    // FRAME TIMING
    if (stream_cycle !== 7'(cycle)) begin
      timing_misses++;
      report($sformatf("frame %0d cycle %0d: stream_cycle %0d", frame, cycle, stream_cycle));
    end

    // CODE READS
    if (frame < frames && slot >= 0 && slot < SLOTS) begin
      chip   = chip_of[frame][slot];
      prn    = prn_of[frame][slot];
      needed = macros_needed(chip);
    end
    read = {code_odd_enable, code_even_enable};
    read_cycles++;
    if (read !== needed || code_even_write !== 1'b0 || code_odd_write !== 1'b0) begin
      enable_misses++;
      if (chip >= 0) begin
        chip_misses[chip]++;
      end
      report($sformatf("frame %0d cycle %0d chip %0d: code ce_in odd/even %b, expected %b, we_in %b%b",
                       frame, cycle, chip, read, needed, code_odd_write, code_even_write));
    end
    even_address = 8'(word_address(prn, chip, 0));
    odd_address  = 8'(word_address(prn, chip, 1));
    if ((needed[0] && read[0] && code_even_address !== even_address) ||
        (needed[1] && read[1] && code_odd_address !== odd_address)) begin
      address_misses++;
      chip_misses[chip]++;
      report($sformatf("frame %0d cycle %0d chip %0d PRN %0d: code addresses even %0d odd %0d, expected %0d %0d",
                       frame, cycle, chip, prn, code_even_address, code_odd_address, even_address, odd_address));
    end
    code_reads     += int'(read[0] === 1'b1) + int'(read[1] === 1'b1);
    frame_reads    += int'(read[0] === 1'b1) + int'(read[1] === 1'b1);
    expected_reads += int'(needed[0]) + int'(needed[1]);
    frame_expected += int'(needed[0]) + int'(needed[1]);

    // BROADCAST
    expect_active = frame < frames && cycle >= BROADCAST_CYCLE && cycle < BROADCAST_CYCLE + SLOTS;
    expect_first  = frame < frames && cycle == BROADCAST_CYCLE;
    if (lane_active !== {LANES{expect_active}} || lane_first !== {LANES{expect_first}}) begin
      timing_misses++;
      report($sformatf("frame %0d cycle %0d: lane_active %b lane_first %b, expected %b %b",
                       frame, cycle, lane_active, lane_first, expect_active, expect_first));
    end

    for (int stage = WINDOW_DELAY; stage > 0; stage--) begin
      pending_valid[stage] = pending_valid[stage-1];
      pending_frame[stage] = pending_frame[stage-1];
      pending_slot[stage]  = pending_slot[stage-1];
    end
    if (lane_first[0] === 1'b1) begin
      broadcast_frame = frame;
      broadcast_slot  = 0;
    end else if (lane_active[0] === 1'b1) begin
      broadcast_slot++;
    end
    pending_valid[0] = lane_active[0] === 1'b1 && broadcast_frame >= 0 && broadcast_frame < frames && broadcast_slot < SLOTS;
    pending_frame[0] = broadcast_frame;
    pending_slot[0]  = broadcast_slot;

    // WINDOW
    if (pending_valid[WINDOW_DELAY]) begin
      check_window(pending_frame[WINDOW_DELAY], pending_slot[WINDOW_DELAY]);
    end

    if (frame >= frames || cycle != CYCLES - 1) begin
      return;
    end

    // FRAME END
    if (frame_reads != frame_expected) begin
      count_misses++;
      report($sformatf("frame %0d: %0d code reads, expected %0d", frame, frame_reads, frame_expected));
    end
    frame_reads    = 0;
    frame_expected = 0;

    // The frame's write-backs have landed in the bank that it does not read.
    for (int ray = 0; ray < SLOTS; ray++) begin
      if (frame % 2 == 0) begin
        stored = {u_state_b_hi.memory[ray], u_state_b_lo.memory[ray]};
      end else begin
        stored = {u_state_a_hi.memory[ray], u_state_a_lo.memory[ray]};
      end
      writebacks_checked++;
      if (stored !== state_of[ray]) begin
        writeback_misses++;
        report($sformatf("frame %0d ray %0d: state written back %h, expected %h", frame, ray, stored, state_of[ray]));
      end
    end

    // The next frame's states and records go in while no macro of either is accessed.
    if (state_a_enable !== 1'b0 || state_b_enable !== 1'b0 || prm_enable !== 1'b0) begin
      bank_misses++;
      report($sformatf("frame %0d cycle %0d: state ce_in A %b B %b, parameter ce_in %b",
                       frame, cycle, state_a_enable, state_b_enable, prm_enable));
    end
    if (frame + 1 < frames) begin
      load_frame(frame + 1);
    end
  endtask

  // WATCHDOG
  initial begin
    #100us;
    $display("WINDOW FAIL watchdog: the run did not end");
    $finish;
  end

  // RUN
  int special [5] = '{0, 62, 63, 1021, 1022};

  task automatic run_frames();
    int both_words = 0;

    // The bench's own window model must give the 48 positions that need both words.
    for (int chip = 0; chip < CHIPS; chip++) begin
      both_words += int'(macros_needed(chip) == 2'b11);
    end
    if (both_words != 48) begin
      model_misses++;
    end
    $display("seed %0d, %0d frames, windows that need both words: %0d of %0d chip positions",
             seed, frames, both_words, CHIPS);

    make_schedule();
    fill_code();
    fill_parameters();
    load_frame(0);

    // RESET
    reset_branch = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset_branch = 1'b1;
    // The leaf takes the branch at the next edge, and frame 0 starts at the one after.
    @(posedge clk);
    @(posedge clk);

    // FRAMES
    // The last slot's window arrives in cycle 1 of the frame after the last one.
    for (int frame = 0; frame <= frames; frame++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clk);
        check_cycle(frame, cycle);
        if (frame == frames && cycle == READ_CYCLE - 1) begin
          break;
        end
      end
    end
  endtask

  task automatic summarize();
    int chips_covered = 0;
    int misses;

    // SPECIAL POSITIONS
    foreach (special[k]) begin
      int         chip   = special[k];
      logic [1:0] needed = macros_needed(chip);
      if (covered[chip] == 0) begin
        $display("chip %0d: not covered", chip);
      end else begin
        $display("chip %0d: window %0d %0d %0d %0d, %s, reads %s, %0d slots from frame %0d slot %0d, %0d misses",
                 chip, window_chip(chip, 0), window_chip(chip, 1), window_chip(chip, 2), window_chip(chip, 3),
                 words_text(chip), needed == 2'b11 ? "even and odd" : (needed[0] ? "even only" : "odd only"),
                 covered[chip], first_seen_frame[chip], first_seen_slot[chip], chip_misses[chip]);
      end
    end

    // TOTALS
    for (int chip = 0; chip < CHIPS; chip++) begin
      chips_covered += int'(covered[chip] > 0);
    end
    coverage_misses = CHIPS - chips_covered;
    if (slots_checked != frames * SLOTS) begin
      timing_misses++;
      report($sformatf("%0d slot windows checked, expected %0d", slots_checked, frames * SLOTS));
    end
    if (code_reads != expected_reads) begin
      count_misses++;
    end
    misses = window_misses + enable_misses + address_misses + count_misses + timing_misses + bank_misses +
             writeback_misses + model_misses + coverage_misses;
    $display("WINDOW %s: %0d frames, %0d slots, %0d lane windows, %0d read cycles, %0d write-backs, chips covered %0d of %0d, code reads %0d (expected %0d); misses %0d (window %0d, ce_in %0d, address %0d, count %0d, timing %0d, bank %0d, write-back %0d, model %0d, coverage %0d)",
             misses == 0 ? "PASS" : "FAIL", frames, slots_checked, windows_checked, read_cycles, writebacks_checked,
             chips_covered, CHIPS, code_reads, expected_reads, misses, window_misses, enable_misses, address_misses,
             count_misses, timing_misses, bank_misses, writeback_misses, model_misses, coverage_misses);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 22;
    end
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("WINDOW FAIL frames %0d outside 1 to %0d", frames, MAX_FRAMES);
    end else begin
      run_frames();
      summarize();
    end
    $finish;
  end

endmodule
