module mpr_tb;

  import mpr_tb_pkg::*;

  // RUN CONTROL
  localparam int  FAILURE_LIMIT   = 20;
  localparam real PCLK_HALF       = 5.007;  // 10.014 ns, so the crossings drift against clk
  localparam real PCLK_PHASE      = 3.7;
  localparam real TRANSFER_NS     = 1000.0;
  localparam real STATUS_LAG_NS   = 1000.0;
  localparam real REQUEST_NS      = 50.0;
  localparam int  WORKLOAD_RECORDS = 8192;
  localparam int  WORKLOAD_OPS     = 8192;
  localparam int  WORKLOAD_FRAMES  = 16384;
  localparam int  ZERO_WORDS       = 6;  // frames 0 to 5 after a core reset render no ray
  localparam int  APB_RESET_WORDS  = 3;
  localparam int  POWER_ON_EDGES   = 4;  // pclk edges of presetn low before rst_n may rise

  string test_name;
  real   clk_period = 1.0;
  int    failures = 0;
  int    checked_words = 0;

  // CLOCKS
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF);
    end
  end

  // DEVICE UNDER TEST
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         prm_valid   = 1'b0;
  logic [127:0] prm_data    = '0;
  logic         prm_last    = 1'b0;
  logic         prm_ready;
  logic         prm_epoch   = 1'b0;
  logic         smp_valid;
  logic [255:0] smp_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [9:0]   scan_in     = '0;
  logic [9:0]   scan_out;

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

  // REPORTING
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL test=%s t=%0.3fns %s", test_name, $realtime, message);
  endfunction

  // COVERAGE COUNTERS
  int cover_wraps = 0;
  int cover_freeze_changes = 0;
  int cover_prev_chips = 0;
  int cover_prev_differs = 0;
  int cover_next_chips = 0;
  int cover_restarts = 0;
  int cover_restart_ones = 0;
  int cover_saturated_words = 0;
  longint cover_largest_sum = 0;
  int cover_position [4] = '{default: 0};
  int strobes_taken = 0;
  int strobes_ignored = 0;
  int strobes_in_reset = 0;
  int refused_offered = 0;

  // $finish ends the run at the end of the time step, so the summary is printed once
  bit finished = 0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (watch_left > 0) begin
      fail($sformatf("%0d first word(s) after the %s not compared", watch_left, watch_name));
    end
    $display("COVER words=%0d wraps=%0d freeze_changes=%0d prev_chips=%0d prev_differs=%0d next_chips=%0d restarts=%0d restart_ones=%0d saturated_words=%0d largest_sum=%0d positions=%0d/%0d/%0d/%0d strobes=%0d ignored=%0d resets=%0d first_words=%0d",
             checked_words, cover_wraps, cover_freeze_changes, cover_prev_chips, cover_prev_differs, cover_next_chips,
             cover_restarts, cover_restart_ones, cover_saturated_words, cover_largest_sum,
             cover_position[0], cover_position[1], cover_position[2], cover_position[3],
             strobes_taken, strobes_ignored, watch_count, watch_words);
    if (failures == 0 && checked_words > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s failures=%0d words=%0d", test_name, failures, checked_words);
    end
    $finish;
  endfunction

  // BENCH RANDOM NUMBERS
  bench_random source = new("power-up");

  function automatic logic [63:0] random64();
    return source.next();
  endfunction

  function automatic logic random_bit();
    return source.flip();
  endfunction

  function automatic int random_range(int low, int high);
    return source.range(low, high);
  endfunction

  // CODE TABLE AND QUARTER-WAVE TABLE
  logic [CHIPS-1:0] code_chips [PRNS];
  int               wave [256];

  initial begin
    for (int p = 0; p < PRNS; p++) begin
      code_chips[p] = ca_code(p);
    end
    for (int m = 0; m < 256; m++) begin
      wave[m] = quarter_wave(m);
    end
  end

  // FRAME TIMING
  logic   ready_seen      = 1'b0;  // prm_ready in the cycle now ending
  longint edge_count      = 0;
  longint frame_base      = -1;  // edge that begins frame 0 cycle 0
  longint previous_base   = -1;
  longint reset_low_edge  = 1;   // edge at which the root sampled rst_n low
  bit     core_in_reset   = 1'b1;
  realtime core_reset_time = 0.0;

  function automatic longint edge_of(int frame, int cycle);
    return frame_base + longint'(frame) * FRAME_CYCLES + longint'(cycle);
  endfunction

  function automatic int frame_of(longint edge_number);
    return int'((edge_number - frame_base) / FRAME_CYCLES);
  endfunction

  function automatic int cycle_of(longint edge_number);
    return int'((edge_number - frame_base) % FRAME_CYCLES);
  endfunction

  function automatic int current_frame();
    return frame_of(edge_count);
  endfunction

  // REFERENCE MODEL: PAGES AND RAYS
  record_t      page_record  [2][RAYS];
  bit           page_written [2][RAYS];
  int           active_page = 0;
  int           active_since = -1;
  int           swap_frame   = -1;
  ray_state_t   ray_state [RAYS];
  int           first_active [RAYS];
  int           beat_index = 0;
  logic [127:0] record_beats [2];
  longint       block_from       = 0;
  longint       block_until      = -1;
  longint       ready_free_until = 0;
  longint       beats_accepted   = 0;
  longint       beats_pushed     = 0;
  longint       last_accept_edge = -1;
  longint       last_record_edge = -1;
  longint       last_strobe_edge = -1;
  longint       refused_edges [$];

  // REFERENCE MODEL: PREDICTED FRAMES
  longint  predicted_sum   [8][LANES][2];
  int      predicted_frame [8];
  realtime predicted_start [8];
  int      last_checked_frame = -1;

  // REFERENCE MODEL: LANE SETTINGS IN FLIGHT
  setting_t setting_list     [$];
  realtime  setting_written  [$];
  realtime  setting_deadline [$];
  int       setting_current = 0;
  realtime  transfer_free_at = 0.0;  // latest end of every transfer requested so far
  realtime  transfer_chain   = 0.0;  // start of the run of back-to-back transfers
  logic [7:0] reg_lane_en = DEFAULT_LANE_EN;
  logic [3:0] reg_scale   = DEFAULT_SHIFT;

  // REFERENCE MODEL: STATUS EVENTS
  realtime sat_events [LANES][$];
  realtime sat_clear_time     [LANES];
  realtime sat_clear_deadline [LANES];
  realtime framing_events [$];
  realtime index_events   [$];
  realtime epoch_events   [$];
  realtime error_clear_time     = 0.0;
  realtime error_clear_deadline = 0.0;
  realtime code_unready_until   = 1.0e15;
  realtime code_ready_from      = 1.0e15;
  realtime status_valid_from    = 1.0e15;
  bit      last_read_decisive = 0;

  // FIGURES
  longint first_pulse_edge = -1;
  longint last_pulse_edge  = -1;
  longint pulse_count      = 0;
  longint latency_max      = 0;
  longint latency_min      = 1000;

  // RESET WATCH
  // The first words after each reset are held to their stated values, and
  // no sample or status bit may be unknown from the end of the reset on.
  string   watch_name       = "";
  bit      watch_core       = 1'b0;
  int      watch_left       = 0;
  int      watch_count      = 0;
  int      watch_words      = 0;
  int      core_releases    = 0;
  int      apb_releases     = 0;
  bit      valid_known      = 1'b0;  // from the first release of rst_n
  bit      data_known       = 1'b0;  // from the first smp_valid after a core reset
  bit      data_zero        = 1'b0;  // from the fourth edge of a core reset to its first smp_valid
  bit      valid_reported   = 1'b0;
  bit      data_reported    = 1'b0;
  int      apb_low_edges    = 0;
  realtime apb_release_time = 0.0;

  function automatic void start_watch(string name, bit core, int words);
    if (watch_left > 0) begin
      fail($sformatf("%0d first word(s) after the %s not compared before the %s ended", watch_left, watch_name, name));
    end
    watch_name = name;
    watch_core = core;
    watch_left = words;
    watch_count++;
  endfunction

  // A test that resets the core again before the first words of the last reset were due sets them aside.
  function automatic void set_watch_aside();
    watch_left = 0;
  endfunction

  // WORKLOAD VECTORS
  bit          workload_on = 0;
  int          workload_end_frame = -1;
  logic [383:0] workload_records [WORKLOAD_RECORDS];
  logic [31:0]  workload_plan    [WORKLOAD_OPS];
  logic [255:0] workload_expect  [WORKLOAD_FRAMES];

  function automatic void push_setting(setting_t setting, realtime written, realtime deadline);
    setting_list.push_back(setting);
    setting_written.push_back(written);
    setting_deadline.push_back(deadline);
  endfunction

  // A request during a transfer joins the one transfer that follows it.
  function automatic realtime start_transfer(realtime start);
    realtime flight_end;
    if (start >= transfer_free_at) begin
      transfer_chain    = start;
      transfer_free_at  = start + TRANSFER_NS;
      return transfer_free_at;
    end
    flight_end = transfer_chain + TRANSFER_NS * ($floor((start - transfer_chain) / TRANSFER_NS) + 1.0);
    if (flight_end + TRANSFER_NS > transfer_free_at) begin
      transfer_free_at = flight_end + TRANSFER_NS;
    end
    return flight_end + TRANSFER_NS;
  endfunction

  function automatic setting_t register_setting();
    setting_t setting;
    setting.lane_en = reg_lane_en;
    setting.shift   = reg_scale;
    return setting;
  endfunction

  function automatic setting_t default_setting();
    setting_t setting;
    setting.lane_en = DEFAULT_LANE_EN;
    setting.shift   = DEFAULT_SHIFT;
    return setting;
  endfunction

  // CORE RESET IN THE MODEL
  function automatic void leave_core_reset();
    realtime now;
    now = $realtime;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < RAYS; r++) begin
        page_written[p][r] = 1'b0;
      end
    end
    for (int r = 0; r < RAYS; r++) begin
      ray_state[r]    = '0;
      first_active[r] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      predicted_frame[s] = -1;
    end
    active_page        = 0;
    active_since       = -1;
    swap_frame         = -1;
    beat_index         = 0;
    block_from         = 0;
    block_until        = -1;
    ready_free_until   = frame_base;
    last_checked_frame = -1;

    // defaults until the APB side answers the request of the core
    // The core asks for the transfer as frame 0 begins, three edges on, so frame 0 keeps the defaults.
    setting_list.delete();
    setting_written.delete();
    setting_deadline.delete();
    push_setting(default_setting(), 0.0, 0.0);
    push_setting(register_setting(), now + 3.5 * clk_period, start_transfer(now + REQUEST_NS));
    setting_current = 0;

    for (int e = 0; e < LANES; e++) begin
      sat_events[e].delete();
      sat_clear_time[e]     = core_reset_time;
      sat_clear_deadline[e] = core_reset_time;
    end
    framing_events.delete();
    index_events.delete();
    epoch_events.delete();
    refused_edges.delete();
    error_clear_time     = core_reset_time;
    error_clear_deadline = core_reset_time;
    code_unready_until   = now + 503.0 * clk_period;
    code_ready_from      = now + 603.0 * clk_period;
  endfunction

  function automatic void sample_reset();
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset      = 1'b1;
        reset_low_edge     = edge_count;
        previous_base      = frame_base;
        frame_base         = -1;
        core_reset_time    = $realtime + 3.0 * clk_period;
        code_unready_until = 1.0e15;
        code_ready_from    = 1.0e15;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      frame_base    = edge_count + 3;
      leave_core_reset();
      core_releases++;
      valid_known = 1'b1;
      start_watch(core_releases == 1 ? "power-on reset" : $sformatf("core reset %0d", core_releases - 1), 1'b1, ZERO_WORDS);
    end
  endfunction

  // STREAM IN THE MODEL
  function automatic void extend_block(longint from_edge, longint until_edge);
    if (block_until >= 0 && from_edge <= block_until + 1) begin
      if (until_edge > block_until) begin
        block_until = until_edge;
      end
    end else begin
      block_from  = from_edge;
      block_until = until_edge;
    end
  endfunction

  function automatic void allow_ready_low(longint until_edge);
    if (until_edge > ready_free_until) begin
      ready_free_until = until_edge;
    end
  endfunction

  function automatic bit stream_may_accept(longint edge_number);
    if (core_in_reset) begin
      return edge_number <= reset_low_edge;
    end
    if (edge_number <= frame_base) begin
      return 1'b0;
    end
    if (edge_number >= block_from && edge_number <= block_until) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void complete_record(record_t record);
    int     frame;
    int     cycle;
    longint write_edge;
    frame = frame_of(edge_count);
    cycle = cycle_of(edge_count);
    last_record_edge = edge_count;
    if (record.index > 95) begin
      index_events.push_back($realtime);
      allow_ready_low(edge_of(frame + 1, 99));
    end else begin
      page_record[active_page ^ 1][record.index]  = record;
      page_written[active_page ^ 1][record.index] = 1'b1;

      // written in the first window cycle that begins at or after the accepting edge
      write_edge = (cycle <= 96) ? edge_of(frame, 96) : edge_count;
      extend_block(edge_count + 1, write_edge + 1);
      allow_ready_low(write_edge + 1);
    end
  endfunction

  function automatic void model_beat(logic [127:0] data, logic last);
    if (beat_index < 2) begin
      if (last) begin
        framing_events.push_back($realtime);
        beat_index = 0;
        allow_ready_low(edge_count + 1);
      end else begin
        record_beats[beat_index] = data;
        beat_index++;
      end
    end else begin
      beat_index = 0;
      if (!last) begin
        framing_events.push_back($realtime);
        allow_ready_low(edge_count + 1);
      end else begin
        complete_record(record_t'({data, record_beats[1], record_beats[0]}));
      end
    end
  endfunction

  // The strobe belongs to the frame cycle in which it is present, the one that ends at this edge.
  function automatic void model_strobe();
    int frame;
    if (core_in_reset || frame_base < 0 || edge_count <= frame_base) begin
      strobes_in_reset++;
      return;
    end
    frame = frame_of(edge_count - 1);

    // refused while a swap is pending, and never in the cycle of a beat or with a record incomplete
    if (swap_frame >= 0) begin
      strobes_ignored++;
      if (beat_index != 0 || last_accept_edge == edge_count) begin
        fail($sformatf("strobe refused at edge %0d (frame %0d cycle %0d) meets %s",
                       edge_count, frame, cycle_of(edge_count - 1),
                       beat_index != 0 ? "an incomplete record" : "an accepted beat"));
      end
      if (prm_valid === 1'b1) begin
        refused_offered++;
      end
      epoch_events.push_back($realtime);
      refused_edges.push_back(edge_count);
      return;
    end
    strobes_taken++;
    last_strobe_edge = edge_count;
    swap_frame = frame + 2;
    if (beat_index != 0) begin
      epoch_events.push_back($realtime);
      beat_index = 0;
    end
    extend_block(edge_count + 1, edge_of(frame + 2, 0));
    allow_ready_low(edge_of(frame + 2, 0));
  endfunction

  function automatic void sample_stream();
    if (prm_valid === 1'b1 && ready_seen === 1'b1) begin
      beats_accepted++;
      last_accept_edge = edge_count;
      if (!stream_may_accept(edge_count)) begin
        fail($sformatf("beat accepted at edge %0d (frame %0d cycle %0d) while prm_ready must be low",
                       edge_count, frame_base >= 0 ? frame_of(edge_count) : -1,
                       frame_base >= 0 ? cycle_of(edge_count) : -1));
      end else if (!core_in_reset) begin
        model_beat(prm_data, prm_last);
      end
    end
    if (prm_epoch === 1'b1) begin
      model_strobe();
    end
  endfunction

  // RENDERING IN THE MODEL
  longint frame_sum_i [LANES];
  longint frame_sum_q [LANES];

  function automatic void render_ray(int frame, int ray, record_t record);
    ray_state_t  state;
    int          chip;
    logic [32:0] advanced;
    int          chip_next;
    bit          wrap;
    logic [31:0] carrier_next;
    logic        bit_n;
    logic        sign [4];
    int          position;
    logic        data_bit;
    longint      delay;
    longint      offset;
    int          lane_position;
    logic [31:0] theta;
    int          quadrant;
    int          step;
    int          cosine;
    int          sine;
    longint      gain;
    longint      value_i;
    longint      value_q;

    state = ray_state[ray];
    if (frame == active_since && record.restart) begin
      state             = '0;
      state.bit_prev    = record.data;
      state.bit_current = record.data;
      state.bit_next    = record.data;
      cover_restarts++;
      if (record.data) begin
        cover_restart_ones++;
      end
    end

    // phase advance
    chip     = int'(state.code_phase[41:32]);
    advanced = {1'b0, state.code_phase[31:0]} + {1'b0, record.code_rate};
    chip_next = chip + int'(advanced[32]);
    wrap      = (chip_next == CHIPS);
    if (wrap) begin
      chip_next = 0;
      cover_wraps++;
    end
    carrier_next = state.carrier_phase + {{4{record.carrier_rate[27]}}, record.carrier_rate};

    // data bits
    bit_n = (chip == 1022) ? state.bit_next : record.data;
    if (chip == 1022 && record.data != state.bit_next) begin
      cover_freeze_changes++;
    end

    // code window
    for (int j = 0; j < 4; j++) begin
      position = chip - 1 + j;
      if (position < 0) begin
        data_bit = state.bit_prev;
      end else if (position >= CHIPS) begin
        data_bit = bit_n;
      end else begin
        data_bit = state.bit_current;
      end
      sign[j] = code_chips[record.prn][(position + CHIPS) % CHIPS] ^ data_bit;
    end

    // lanes
    for (int e = 0; e < LANES; e++) begin
      delay  = longint'($signed(record.delay[e]));
      offset = longint'(advanced) + delay * 2048;
      lane_position = int'(offset >>> 32) + 1;
      if (lane_position < 0 || lane_position > 3) begin
        fail($sformatf("model error: lane position %0d", lane_position));
        lane_position = 0;
      end
      cover_position[lane_position]++;
      if (chip - 1 + lane_position < 0) begin
        cover_prev_chips++;
        if (state.bit_prev != state.bit_current) begin
          cover_prev_differs++;
        end
      end
      if (chip - 1 + lane_position >= CHIPS) begin
        cover_next_chips++;
      end

      theta    = 32'(longint'(carrier_next) + 1540 * delay * 2048);
      quadrant = int'(theta[31:30]);
      step     = int'(theta[29:22]);
      case (quadrant)
        0: begin
          cosine = wave[255 - step];
          sine   = wave[step];
        end
        1: begin
          cosine = -wave[step];
          sine   = wave[255 - step];
        end
        2: begin
          cosine = -wave[255 - step];
          sine   = -wave[step];
        end
        default: begin
          cosine = wave[step];
          sine   = -wave[255 - step];
        end
      endcase

      gain    = longint'(record.gain[e]);
      value_i = gain * cosine;
      value_q = gain * sine;
      if (sign[lane_position]) begin
        value_i = -value_i;
        value_q = -value_q;
      end
      frame_sum_i[e] += value_i;
      frame_sum_q[e] += value_q;
    end

    // write-back
    state.code_phase    = {10'(chip_next), advanced[31:0]};
    state.carrier_phase = carrier_next;
    if (wrap) begin
      state.bit_prev    = state.bit_current;
      state.bit_current = bit_n;
      state.bit_next    = record.data;
    end else begin
      state.bit_next = bit_n;
    end
    ray_state[ray] = state;
  endfunction

  function automatic void render_frame(int frame);
    int      slot;
    record_t record;
    bit      active;

    for (int e = 0; e < LANES; e++) begin
      frame_sum_i[e] = 0;
      frame_sum_q[e] = 0;
    end
    for (int r = 0; r < RAYS; r++) begin
      record = page_record[active_page][r];
      active = page_written[active_page][r] && record.enable && (frame >= 6);
      if (!active) begin
        ray_state[r] = '0;
      end else begin
        if (first_active[r] < 0) begin
          first_active[r] = frame;
        end
        render_ray(frame, r, record);
      end
    end

    slot = frame % 8;
    predicted_frame[slot] = frame;
    predicted_start[slot] = $realtime;
    for (int e = 0; e < LANES; e++) begin
      if (frame_sum_i[e] >= (longint'(1) << 28) || frame_sum_i[e] < -(longint'(1) << 28) ||
          frame_sum_q[e] >= (longint'(1) << 28) || frame_sum_q[e] < -(longint'(1) << 28)) begin
        fail($sformatf("model error: frame %0d lane %0d sum beyond 29 bits", frame, e));
      end
      predicted_sum[slot][e][0] = frame_sum_i[e];
      predicted_sum[slot][e][1] = frame_sum_q[e];
      cover_largest_sum = (frame_sum_i[e] > cover_largest_sum) ? frame_sum_i[e] : cover_largest_sum;
      cover_largest_sum = (-frame_sum_i[e] > cover_largest_sum) ? -frame_sum_i[e] : cover_largest_sum;
    end
  endfunction

  function automatic void start_frame_if_due();
    int frame;
    if (core_in_reset || frame_base < 0 || edge_count < frame_base) begin
      return;
    end
    if ((edge_count - frame_base) % FRAME_CYCLES != 0) begin
      return;
    end
    frame = frame_of(edge_count);
    if (swap_frame == frame) begin
      active_page  = active_page ^ 1;
      active_since = frame;
      swap_frame   = -1;
      for (int r = 0; r < RAYS; r++) begin
        page_written[active_page ^ 1][r] = 1'b0;
      end
    end
    render_frame(frame);
  endfunction

  // INPUT MONITOR
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    sample_reset();
    sample_stream();
    start_frame_if_due();
  end

  // SAMPLE WORD CHECK
  function automatic logic [255:0] word_for(int slot, setting_t setting, output logic [LANES-1:0] saturated);
    logic [255:0] word;
    bit           saturated_i;
    bit           saturated_q;
    word      = '0;
    saturated = '0;
    for (int e = 0; e < LANES; e++) begin
      if (setting.lane_en[e]) begin
        word[32 * e +: 16]      = scale_output(predicted_sum[slot][e][0], int'(setting.shift), saturated_i);
        word[32 * e + 16 +: 16] = scale_output(predicted_sum[slot][e][1], int'(setting.shift), saturated_q);
        saturated[e] = saturated_i || saturated_q;
      end
    end
    return word;
  endfunction

  function automatic void report_word(int frame, logic [255:0] expected, logic [255:0] seen, string against);
    for (int e = 0; e < LANES; e++) begin
      if (expected[32 * e +: 16] !== seen[32 * e +: 16]) begin
        fail($sformatf("frame %0d lane %0d I expected %0d seen %0d (%s)", frame, e,
                       $signed(expected[32 * e +: 16]), $signed(seen[32 * e +: 16]), against));
      end
      if (expected[32 * e + 16 +: 16] !== seen[32 * e + 16 +: 16]) begin
        fail($sformatf("frame %0d lane %0d Q expected %0d seen %0d (%s)", frame, e,
                       $signed(expected[32 * e + 16 +: 16]), $signed(seen[32 * e + 16 +: 16]), against));
      end
    end
  endfunction

  function automatic bit check_word(int frame, logic [255:0] seen);
    int              slot;
    realtime         start;
    int              low;
    int              high;
    int              matched;
    logic [255:0]    expected;
    logic [LANES-1:0] saturated;
    realtime         emitted;

    slot = frame % 8;
    if (predicted_frame[slot] != frame) begin
      fail($sformatf("no prediction for the word of frame %0d", frame));
      return 1'b0;
    end
    start   = predicted_start[slot];
    emitted = $realtime - clk_period / 2.0;

    // settings allowed for this frame
    low = setting_current;
    for (int k = setting_current + 1; k < setting_list.size(); k++) begin
      if (setting_deadline[k] < start) begin
        low = k;
      end
    end
    high = low;
    for (int k = low + 1; k < setting_list.size(); k++) begin
      if (setting_written[k] < start) begin
        high = k;
      end
    end

    matched = -1;
    for (int k = low; k <= high && matched < 0; k++) begin
      expected = word_for(slot, setting_list[k], saturated);
      if (expected === seen) begin
        matched = k;
      end
    end
    if (matched < 0) begin
      expected = word_for(slot, setting_list[high], saturated);
      report_word(frame, expected, seen,
                  $sformatf("lane_en %02h shift %0d, %0d older setting(s) also allowed",
                            setting_list[high].lane_en, setting_list[high].shift, high - low));
    end else begin
      setting_current = matched;
      expected = word_for(slot, setting_list[matched], saturated);
      if (saturated != 0) begin
        cover_saturated_words++;
      end
      for (int e = 0; e < LANES; e++) begin
        if (saturated[e]) begin
          sat_events[e].push_back(emitted);
        end
      end
    end

    if (workload_on && frame <= workload_end_frame && workload_expect[frame] !== seen) begin
      report_word(frame, workload_expect[frame], seen, "workload_expect.hex");
    end

    checked_words++;
    last_checked_frame = frame;
    return matched >= 0;
  endfunction

  // Words of frames 0 to 5 after a core reset are zero, whatever the stream
  // and the settings did. After an APB reset alone the words go on, in the
  // setting of before the reset until the defaults arrive.
  function automatic void watch_word(int frame, longint base, logic [255:0] seen, bit matched);
    if (watch_left == 0 || core_in_reset) begin
      return;
    end
    if (watch_core) begin
      if (base != frame_base || frame >= ZERO_WORDS) begin
        return;
      end
      if (seen !== '0) begin
        fail($sformatf("first words after the %s: frame %0d word is %h, expected zero", watch_name, frame, seen));
      end
    end else if (!matched) begin
      fail($sformatf("first words after the %s: frame %0d word matches no setting that the reset allows", watch_name, frame));
    end
    watch_left--;
    watch_words++;
  endfunction

  // OUTPUT MONITOR
  logic [255:0] held_word;
  bit           hold_check = 0;

  function automatic bit pulse_due(longint edge_number, output int frame, output longint base);
    longint relative;
    frame = -1;
    base  = -1;
    if (frame_base >= 0 && edge_number >= frame_base) begin
      base = frame_base;
    end else if (edge_number < reset_low_edge + 3) begin
      base = previous_base;
    end
    if (base < 0) begin
      return 1'b0;
    end
    relative = edge_number - base;
    if (relative < 109 || (relative - 9) % FRAME_CYCLES != 0) begin
      return 1'b0;
    end
    frame = int'((relative - 9) / FRAME_CYCLES) - 1;
    return 1'b1;
  endfunction

  function automatic void check_sample_port();
    bit     due;
    int     frame;
    longint base;
    longint latency;
    if (edge_count < 4) begin
      return;
    end
    if (core_in_reset && edge_count >= reset_low_edge) begin
      data_known = 1'b0;
    end
    if (core_in_reset && edge_count >= reset_low_edge + 3) begin
      hold_check = 1'b0;
    end
    due = pulse_due(edge_count, frame, base);

    // Armed by the edge count alone, because a reset of the minimum four edges has ended by then.
    if (edge_count == reset_low_edge + 4) begin
      data_zero = 1'b1;
    end
    if (due && !core_in_reset) begin
      data_known = 1'b1;
      data_zero  = 1'b0;
    end
    if (valid_known && !valid_reported && $isunknown(smp_valid)) begin
      valid_reported = 1'b1;
      fail($sformatf("smp_valid is unknown at edge %0d", edge_count));
    end
    if (data_known && !data_reported && $isunknown(smp_data)) begin
      data_reported = 1'b1;
      fail($sformatf("smp_data has unknown bits at edge %0d: %h", edge_count, smp_data));
    end
    // one report per reset
    if (data_zero && smp_data !== '0) begin
      data_zero = 1'b0;
      fail($sformatf("smp_data is %h at edge %0d, %0d edges after the root sampled the core reset, expected zero until the first smp_valid",
                     smp_data, edge_count, edge_count - reset_low_edge));
    end
    if (smp_valid !== due) begin
      fail($sformatf("smp_valid is %b at edge %0d, expected %b%s", smp_valid, edge_count, due,
                     base >= 0 ? $sformatf(" (frame %0d cycle %0d)", int'((edge_count - base) / FRAME_CYCLES),
                                           int'((edge_count - base) % FRAME_CYCLES)) : ""));
      return;
    end
    if (due) begin
      watch_word(frame, base, smp_data, check_word(frame, smp_data));
      held_word  = smp_data;
      hold_check = 1'b1;
      latency = edge_count - (base + longint'(frame) * FRAME_CYCLES + 95);
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (first_pulse_edge < 0) begin
        first_pulse_edge = edge_count;
      end
      last_pulse_edge = edge_count;
      pulse_count++;
    end else if (hold_check && smp_data !== held_word) begin
      fail($sformatf("smp_data changed at edge %0d without smp_valid", edge_count));
      held_word = smp_data;
    end
  endfunction

  function automatic void check_ready();
    bit blocked;
    if (core_in_reset || frame_base < 0 || edge_count <= ready_free_until) begin
      return;
    end
    blocked = (edge_count + 1 >= block_from) && (edge_count + 1 <= block_until);
    if (!blocked && prm_ready !== 1'b1) begin
      fail($sformatf("prm_ready low in frame %0d cycle %0d with no record waiting, strobe or reset",
                     frame_of(edge_count), cycle_of(edge_count)));
      // one report a frame
      allow_ready_low(edge_count + FRAME_CYCLES);
    end
  endfunction

  always @(negedge clk) begin
    ready_seen = prm_ready;
    check_ready();
    check_sample_port();
    if (failures >= FAILURE_LIMIT) begin
      finish_run();
    end
  end

  // STREAM, STROBE AND CORE RESET DRIVER
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    longint       not_before;
  } beat_t;

  beat_t  beat_queue [$];
  beat_t  current_beat;
  bit     current_valid = 0;
  bit     stall_noise = 0;
  bit     epoch_cycles [longint];
  longint core_reset_from  = 0;
  longint core_reset_until = 8;

  task automatic drive_cycle();
    longint cycle;
    cycle = edge_count;
    if (current_valid && last_accept_edge == cycle) begin
      current_valid = 1'b0;
    end
    if (!current_valid && beat_queue.size() > 0 && beat_queue[0].not_before <= cycle) begin
      current_beat  = beat_queue.pop_front();
      current_valid = 1'b1;
    end

    rst_n     = !(cycle >= core_reset_from && cycle < core_reset_until);
    prm_epoch = epoch_cycles.exists(cycle);

    if (current_valid && !(stall_noise && ready_seen !== 1'b1)) begin
      prm_valid = 1'b1;
      prm_data  = current_beat.data;
      prm_last  = current_beat.last;
    end else begin
      // inputs are free while nothing can be accepted
      prm_valid = current_valid ? random_bit() : 1'b0;
      prm_data  = {random64(), random64()};
      prm_last  = random_bit();
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #(clk_period * 0.1);
      drive_cycle();
    end
  end

  // APB MONITOR
  longint  pclk_edges       = 0;
  bit      apb_in_reset     = 1'b1;
  longint  apb_release_edge = 0;

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    if (presetn !== 1'b1) begin
      if (!apb_in_reset) begin
        apb_in_reset = 1'b1;
      end
      apb_low_edges++;
      reg_lane_en = DEFAULT_LANE_EN;
      reg_scale   = DEFAULT_SHIFT;
    end else if (apb_in_reset) begin
      apb_in_reset      = 1'b0;
      apb_release_edge  = pclk_edges;
      status_valid_from = $realtime + 3.0 * 2.0 * PCLK_HALF + STATUS_LAG_NS + 20.0;
      transfer_chain    = $realtime + REQUEST_NS;
      transfer_free_at  = transfer_chain + TRANSFER_NS;
      push_setting(default_setting(), $realtime, transfer_free_at);
      apb_low_edges    = 0;
      apb_release_time = $realtime;
      apb_releases++;
      // at power-on the core's watch covers both resets
      if (!core_in_reset && !(watch_core && watch_left > 0)) begin
        start_watch($sformatf("APB reset %0d", apb_releases - 1), 1'b0, APB_RESET_WORDS);
      end
    end
  end

  // STATUS READ BOUNDS
  // The first status transfer after an APB reset starts after it, so no
  // status read shows the core from before the APB reset ended.
  function automatic realtime earliest_snapshot(realtime read_time);
    realtime snapshot_min;
    snapshot_min = read_time - STATUS_LAG_NS - 20.0;
    if (snapshot_min < apb_release_time) begin
      snapshot_min = apb_release_time;
    end
    return snapshot_min;
  endfunction

  function automatic void count_bounds(input realtime events [$], input realtime early, input realtime late,
                                       input realtime clear_time, input realtime clear_deadline,
                                       input realtime read_time, output int lower, output int upper);
    realtime snapshot_min;
    snapshot_min = earliest_snapshot(read_time);
    lower = 0;
    upper = 0;
    foreach (events[i]) begin
      if (events[i] + late < snapshot_min && events[i] - early > clear_deadline) begin
        lower++;
      end
      if (events[i] - early <= read_time && events[i] + late >= clear_time) begin
        upper++;
      end
    end
    if (clear_deadline > snapshot_min) begin
      upper = 1 << 20;
    end
    if (read_time < status_valid_from) begin
      lower = 0;
    end
  endfunction

  function automatic void check_field(string name, int value, int lower, int upper, int cap);
    if (lower > cap) begin
      lower = cap;
    end
    if (upper > cap) begin
      upper = cap;
    end
    if (lower != upper) begin
      last_read_decisive = 1'b0;
    end
    if (value < lower || value > upper) begin
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, value, lower, upper));
    end
  endfunction

  function automatic void check_errors(logic [31:0] value, realtime read_time);
    int lower;
    int upper;
    count_bounds(framing_events, 20.0, 300.0, error_clear_time, error_clear_deadline, read_time, lower, upper);
    check_field("ERRORS framing", int'(value[7:0]), lower, upper, 255);
    count_bounds(index_events, 20.0, 300.0, error_clear_time, error_clear_deadline, read_time, lower, upper);
    check_field("ERRORS index", int'(value[15:8]), lower, upper, 255);
    count_bounds(epoch_events, 20.0, 300.0, error_clear_time, error_clear_deadline, read_time, lower, upper);
    check_field("ERRORS epoch", int'(value[23:16]), lower, upper, 255);
    if (value[31:24] != 0) begin
      fail($sformatf("ERRORS reserved bits read %02h", value[31:24]));
    end
  endfunction

  function automatic void check_sat(logic [31:0] value, realtime read_time);
    int lower;
    int upper;
    for (int e = 0; e < LANES; e++) begin
      count_bounds(sat_events[e], 20.0, 5.0, sat_clear_time[e], sat_clear_deadline[e], read_time, lower, upper);
      check_field($sformatf("SAT lane %0d", e), int'(value[e]), lower, upper, 1);
    end
    if (value[31:8] != 0) begin
      fail($sformatf("SAT reserved bits read %06h", value[31:8]));
    end
  endfunction

  function automatic void check_status(logic [31:0] value, realtime read_time);
    realtime snapshot_min;
    int      lower;
    int      upper;
    snapshot_min = earliest_snapshot(read_time);
    lower = 0;
    upper = 1;
    if (snapshot_min > code_ready_from && read_time >= status_valid_from) begin
      lower = 1;
    end
    if (snapshot_min > core_reset_time && read_time < code_unready_until) begin
      upper = 0;
    end
    check_field("STATUS code table ready", int'(value[0]), lower, upper, 1);
    // bit 1 is the APB side's own
    lower = 0;
    upper = 1;
    if (read_time > transfer_free_at + 20.0) begin
      upper = 0;
    end
    check_field("STATUS transfer in flight", int'(value[1]), lower, upper, 1);
    if (value[31:2] != 0) begin
      fail($sformatf("STATUS reserved bits read %08h", value));
    end
  endfunction

  // APB REGISTER MODEL
  function automatic void apply_write(int index, logic [31:0] data, realtime done);
    realtime deadline;
    case (index)
      1: begin
        reg_lane_en = data[7:0];
        push_setting(register_setting(), done, start_transfer(done));
      end
      2: begin
        reg_scale = data[3:0];
        push_setting(register_setting(), done, start_transfer(done));
      end
      4: begin
        deadline = start_transfer(done);
        for (int e = 0; e < LANES; e++) begin
          if (data[e]) begin
            sat_clear_time[e]     = done;
            sat_clear_deadline[e] = deadline;
          end
        end
      end
      5: begin
        deadline             = start_transfer(done);
        error_clear_time     = done;
        error_clear_deadline = deadline;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void check_read(int index, bit error_expected, logic [31:0] data, realtime done);
    logic [31:0] expected;
    last_read_decisive = 1'b1;
    if (error_expected) begin
      if (data !== 32'h0) begin
        fail($sformatf("read of unmapped register %0d gives %08h, expected 0", index, data));
      end
      return;
    end
    case (index)
      0: expected = ID_VALUE;
      1: expected = {24'h0, reg_lane_en};
      2: expected = {28'h0, reg_scale};
      default: expected = 32'h0;
    endcase
    case (index)
      3: check_status(data, done);
      4: check_sat(data, done);
      5: check_errors(data, done);
      default: begin
        if (data !== expected) begin
          fail($sformatf("APB read of %03h gives %08h, expected %08h", index * 4, data, expected));
        end
      end
    endcase
  endfunction

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input bit at_once, output logic [31:0] read_data);
    int      waits;
    logic    error;
    longint  done_edge;
    realtime done;
    int      index;
    bit      error_expected;

    if (!at_once) begin
      @(negedge pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : 32'(random64());
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 40) begin
        fail($sformatf("apb_pready stays low for the access to %03h", address));
        finish_run();
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    done_edge   = pclk_edges;
    done        = $realtime - PCLK_HALF;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = random_bit();
    apb_paddr   = 12'(random64());
    apb_pwdata  = 32'(random64());

    if (apb_in_reset || done_edge < apb_release_edge + 3) begin
      fail($sformatf("APB access to %03h completed while the APB logic is in reset", address));
    end
    if (waits > 0 && done_edge > apb_release_edge + 6) begin
      fail($sformatf("APB access to %03h took %0d wait states outside the APB reset", address, waits));
    end

    if (!write && $isunknown(read_data)) begin
      fail($sformatf("apb_prdata has unknown bits reading %03h: %h", address, read_data));
    end
    if ($isunknown(error)) begin
      fail($sformatf("apb_pslverr is unknown for the access to %03h", address));
    end

    index = int'(address[11:2]);
    error_expected = (index > 5) || (write && (index == 0 || index == 3));
    if (error !== error_expected) begin
      fail($sformatf("apb_pslverr is %b for the %s of %03h, expected %b", error,
                     write ? "write" : "read", address, error_expected));
    end
    if (write && !error_expected) begin
      apply_write(index, write_data, done);
    end
    if (!write) begin
      check_read(index, error_expected, read_data, done);
    end
  endtask

  // APB REQUESTS, SERVED ONE AT A TIME
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0]  reset_hold;  // APB reset of this many cycles before the access, which then starts at once
  } apb_request_t;

  apb_request_t apb_requests [$];
  longint       apb_requested = 0;
  longint       apb_served = 0;
  logic [31:0]  apb_read_data;

  initial begin
    apb_request_t request;
    bit           at_once;
    forever begin
      @(negedge pclk);
      at_once = 1'b1;
      while (apb_requests.size() > 0) begin
        request = apb_requests.pop_front();
        if (request.reset_hold != 0) begin
          presetn = 1'b0;
          repeat (request.reset_hold) @(negedge pclk);
          presetn = 1'b1;
          at_once = 1'b1;
        end
        apb_access(request.write, request.address, request.data, at_once, apb_read_data);
        apb_served++;
        at_once = 1'b0;
      end
    end
  end

  task automatic apb_request(bit write, logic [11:0] address, logic [31:0] data, int reset_hold);
    apb_request_t request;
    longint       ticket;
    request.write      = write;
    request.address    = address;
    request.data       = data;
    request.reset_hold = 8'(reset_hold);
    apb_requests.push_back(request);
    apb_requested++;
    ticket = apb_requested;
    while (apb_served < ticket) begin
      @(negedge pclk);
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_request(1'b1, address, data, 0);
  endtask

  task automatic apb_check(logic [11:0] address);
    apb_request(1'b0, address, 32'h0, 0);
  endtask

  // Reads that the test times to be exact: a read the bounds cannot decide is a bench fault.
  task automatic apb_check_exact(logic [11:0] address);
    apb_request(1'b0, address, 32'h0, 0);
    if (!last_read_decisive) begin
      fail($sformatf("bench timing: the read of %03h at %0.1f ns is not decisive", address, $realtime));
    end
  endtask

  // STIMULUS HELPERS
  task automatic wait_cycle(longint cycle);
    while (edge_count < cycle) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_frame(int frame, int cycle = 0);
    wait_cycle(edge_of(frame, cycle));
  endtask

  task automatic wait_frames(int count);
    wait_frame(current_frame() + count);
  endtask

  task automatic wait_ns(real duration);
    realtime end_time;
    end_time = $realtime + duration;
    while ($realtime < end_time) begin
      @(negedge clk);
    end
  endtask

  function automatic void push_beat(logic [127:0] data, logic last, longint not_before);
    beat_t beat;
    beat.data       = data;
    beat.last       = last;
    beat.not_before = not_before;
    beat_queue.push_back(beat);
    beats_pushed++;
  endfunction

  function automatic void send_record(record_t record, longint not_before = 0);
    logic [383:0] bits;
    bits = record;
    push_beat(bits[127:0], 1'b0, not_before);
    push_beat(bits[255:128], 1'b0, not_before);
    push_beat(bits[383:256], 1'b1, not_before);
  endfunction

  task automatic wait_stream_idle();
    longint start;
    start = edge_count;
    while (beats_accepted < beats_pushed) begin
      @(negedge clk);
      if (edge_count - start > 400 * FRAME_CYCLES) begin
        fail("stream stalled for 400 frames");
        finish_run();
      end
    end
  endtask

  // Drops beats still queued and the one on the port (called at a falling edge).
  function automatic void flush_stream();
    beat_queue.delete();
    current_valid = 1'b0;
    beats_pushed  = beats_accepted;
  endfunction

  function automatic void strobe_now();
    epoch_cycles[edge_count] = 1'b1;
  endfunction

  // Strobe present during the given frame cycle.
  function automatic void strobe_in(int frame, int cycle);
    epoch_cycles[edge_of(frame, cycle)] = 1'b1;
  endfunction

  // Strobe present in count cycles from the one that begins at the given edge, one in every step.
  function automatic void strobe_run(longint first_edge, int count, int step = 1);
    for (int k = 0; k < count; k++) begin
      epoch_cycles[first_edge + longint'(k * step)] = 1'b1;
    end
  endfunction

  // Waits for cycle 0 of the next frame, so that timed sequences start from a known cycle.
  task automatic next_frame(output int frame);
    wait_frame(current_frame() + 1);
    frame = current_frame();
  endtask

  function automatic bit strobe_scheduled();
    longint last_cycle;
    if (epoch_cycles.num() == 0) begin
      return 1'b0;
    end
    void'(epoch_cycles.last(last_cycle));
    return last_cycle >= edge_count;
  endfunction

  // Waits until every scheduled strobe has been sampled and the swap it asked for has happened.
  task automatic wait_swap();
    @(negedge clk);
    while (swap_frame >= 0 || strobe_scheduled()) begin
      @(negedge clk);
    end
  endtask

  task automatic load_rays(record_t records [$]);
    foreach (records[i]) begin
      send_record(records[i]);
    end
    wait_stream_idle();
    strobe_now();
    wait_swap();
  endtask

  task automatic wait_core_out_of_reset();
    @(negedge clk);
    while (core_in_reset || frame_base < 0) begin
      @(negedge clk);
    end
    wait_cycle(frame_base);
  endtask

  task automatic power_up();
    record_t none;
    none = '0;
    power_on(1'b0, none);
  endtask

  // Both resets in the interface's power-on order: rst_n rises once presetn
  // has been low for four pclk edges. Status reads start as presetn rises,
  // and a record, if asked for, is offered from the cycle in which rst_n rises.
  task automatic power_on(bit offer, record_t record);
    stall_noise      = !workload_on;
    core_reset_from  = 0;
    core_reset_until = longint'(1) << 40;
    fork
      begin
        apb_request(1'b0, ADDR_SAT, 32'h0, POWER_ON_EDGES);
        apb_check(ADDR_STATUS);
        apb_check(ADDR_ERRORS);
      end
    join_none
    while (apb_low_edges < POWER_ON_EDGES) begin
      @(negedge clk);
    end
    core_reset_until = edge_count + 1;
    if (offer) begin
      stall_noise = 1'b0;
      send_record(record, core_reset_until);
    end
    wait_core_out_of_reset();
    if (offer) begin
      wait_stream_idle();
      stall_noise = !workload_on;
    end
  endtask

  // Core reset from the current cycle; returns the cycle in which rst_n rises.
  task automatic core_reset(int hold, output longint release_cycle);
    flush_stream();
    epoch_cycles.delete();
    core_reset_from  = edge_count;
    core_reset_until = edge_count + hold;
    release_cycle    = core_reset_until;
  endtask

  // Edges from the root's sampling of the last core reset to the pulse that the old frame timing puts next.
  function automatic int pulse_after_reset();
    return int'((previous_base + 9 - reset_low_edge) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES;
  endfunction

  typedef record_t record_list_t [$];

  function automatic record_list_t random_rays(int indices [$]);
    record_list_t records;
    foreach (indices[i]) begin
      records.push_back(random_ray(indices[i]));
    end
    return records;
  endfunction

  function automatic record_t random_ray(int index);
    return source.ray(index);
  endfunction

  function automatic void expect_event_counts(int framing, int index, int epoch);
    if (framing_events.size() != framing || index_events.size() != index || epoch_events.size() != epoch) begin
      fail($sformatf("test intent: model counts %0d framing, %0d index, %0d epoch errors, planned %0d, %0d, %0d",
                     framing_events.size(), index_events.size(), epoch_events.size(), framing, index, epoch));
    end
  endfunction

  function automatic void expect_active(int ray, bit active);
    bit seen;
    seen = page_written[active_page][ray] && page_record[active_page][ray].enable;
    if (seen != active) begin
      fail($sformatf("test intent: ray %0d is %0sactive in frame %0d", ray, seen ? "" : "not ", current_frame()));
    end
  endfunction

  // Waits until every word rendered so far has been compared.
  task automatic drain();
    int frame;
    frame = current_frame();
    while (last_checked_frame < frame) begin
      @(negedge clk);
    end
  endtask

  // STILL RAYS
  // A restarted ray with no code or carrier rate stays at chip 0 and carrier
  // phase 0, so it adds the same sum in every frame. The delay of lane e puts
  // its carrier on the first step of quadrant q, where one half takes the
  // table's peak T[255] with the quadrant's sign (I+, Q+, I- and Q- for q = 0
  // to 3) and the other half takes T[0].
  function automatic logic [21:0] quarter_delay(int quadrant);
    return 22'((longint'(quadrant) * (longint'(1) << 30) + 1540 * 2048 - 1) / (1540 * 2048));
  endfunction

  function automatic record_t still_ray(int index, int quadrant [LANES], logic [11:0] gain [LANES]);
    record_t record;
    record = random_ray(index);
    record.code_rate    = 32'h0;
    record.carrier_rate = 28'h0;
    record.restart      = 1'b1;
    // chip 0 with its own value as the data bit, so that no lane negates the table value
    record.data         = code_chips[record.prn][0];
    for (int e = 0; e < LANES; e++) begin
      record.delay[e] = quarter_delay(quadrant[e]);
      record.gain[e]  = gain[e];
    end
    return record;
  endfunction

  // Smallest gain at which the peaks of the given number of rays saturate at the shift, or the largest at which they do not.
  function automatic logic [11:0] limit_gain(int shift, int rays, bit negative, bit beyond);
    bit     saturated;
    longint sum;
    for (int gain = 1; gain < 4096; gain++) begin
      sum = longint'(rays) * longint'(gain) * longint'(wave[255]);
      void'(scale_output(negative ? -sum : sum, shift, saturated));
      if (saturated) begin
        return 12'(beyond ? gain : gain - 1);
      end
    end
    fail($sformatf("test intent: %0d rays do not saturate at shift %0d", rays, shift));
    return 12'hFFF;
  endfunction

  // Lanes whose sticky saturation bit the model holds set since its last clear.
  function automatic logic [LANES-1:0] sat_in_model();
    logic [LANES-1:0] lanes;
    lanes = '0;
    for (int e = 0; e < LANES; e++) begin
      foreach (sat_events[e][i]) begin
        if (sat_events[e][i] >= sat_clear_time[e]) begin
          lanes[e] = 1'b1;
        end
      end
    end
    return lanes;
  endfunction

  // The model's sums of the frame now rendering, against each lane's quadrant.
  function automatic void expect_still_sums(int shift, int quadrant [LANES], bit beyond);
    int    slot;
    bit    peak;
    bit    saturated;
    bit    negative;
    string plan;
    slot = current_frame() % 8;
    for (int e = 0; e < LANES; e++) begin
      for (int half = 0; half < 2; half++) begin
        peak     = (half == quadrant[e] % 2);
        negative = predicted_sum[slot][e][half] < 0;
        void'(scale_output(predicted_sum[slot][e][half], shift, saturated));
        if (saturated != (peak && beyond) || (peak && negative != (quadrant[e] >= 2))) begin
          if (!peak) begin
            plan = "in range";
          end else if (quadrant[e] >= 2) begin
            plan = beyond ? "negative and saturated" : "negative and in range";
          end else begin
            plan = beyond ? "positive and saturated" : "positive and in range";
          end
          fail($sformatf("test intent: lane %0d %s sum %0d at shift %0d, planned %s", e, half ? "Q" : "I",
                         predicted_sum[slot][e][half], shift, plan));
        end
      end
    end
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [255:0] missing_word;
    int           next_record;
    int           operation;
    logic [7:0]   code;
    int           argument;

    missing_word = {8{32'hDEAD_BEEF}};
    foreach (workload_records[i]) begin
      workload_records[i] = '1;
    end
    foreach (workload_plan[i]) begin
      workload_plan[i] = 32'h0;
    end
    foreach (workload_expect[i]) begin
      workload_expect[i] = missing_word;
    end
    $readmemh("tests/cases/workload_records.hex", workload_records);
    $readmemh("tests/cases/workload_plan.hex", workload_plan);
    $readmemh("tests/cases/workload_expect.hex", workload_expect);

    if (workload_plan[0] == 32'h0) begin
      fail("tests/cases/workload_plan.hex is missing or empty");
      finish_run();
      return;
    end
    if (workload_records[0] == '1) begin
      fail("tests/cases/workload_records.hex is missing or empty");
      finish_run();
      return;
    end
    for (int i = 0; i < WORKLOAD_OPS && workload_end_frame < 0; i++) begin
      if (workload_plan[i][31:24] == 8'hFF) begin
        workload_end_frame = int'(workload_plan[i][23:0]);
      end
    end
    if (workload_end_frame < 0 || workload_end_frame >= WORKLOAD_FRAMES) begin
      fail("tests/cases/workload_plan.hex has no END within the bench's frame limit");
      finish_run();
      return;
    end
    for (int f = 0; f <= workload_end_frame; f++) begin
      if (workload_expect[f] === missing_word) begin
        fail($sformatf("tests/cases/workload_expect.hex is missing or has no word for frame %0d", f));
        finish_run();
        return;
      end
    end
    workload_on = 1'b1;

    power_up();
    next_record = 0;
    for (int pc = 0; pc < WORKLOAD_OPS; pc++) begin
      operation = int'(workload_plan[pc]);
      code      = workload_plan[pc][31:24];
      argument  = int'(workload_plan[pc][23:0]);
      case (code)
        8'h01: begin
          for (int n = 0; n < argument; n++) begin
            if (next_record >= WORKLOAD_RECORDS || workload_records[next_record] == '1) begin
              fail($sformatf("plan op %0d sends past the end of workload_records.hex", pc));
              finish_run();
              return;
            end
            send_record(record_t'(workload_records[next_record]));
            next_record++;
          end
          wait_stream_idle();
        end
        8'h02: begin
          if (edge_count > edge_of(argument, 0)) begin
            fail($sformatf("plan op %0d waits for frame %0d, reached at frame %0d cycle %0d",
                           pc, argument, current_frame(), cycle_of(edge_count)));
          end
          wait_frame(argument);
        end
        8'h03: begin
          // the strobe takes the current cycle, and the next operation starts after it
          strobe_now();
          @(negedge clk);
        end
        8'hFF: begin
          while (last_checked_frame < argument) begin
            @(negedge clk);
          end
          if (pulse_count > 1) begin
            $display("FIGURE frame_cycles %0.2f", real'(last_pulse_edge - first_pulse_edge) / real'(pulse_count - 1));
          end
          $display("FIGURE latency_cycles %0d", latency_max);
          if (latency_min != latency_max) begin
            fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
          end
          return;
        end
        default: begin
          fail($sformatf("plan op %0d has unknown code %08h", pc, operation));
          finish_run();
          return;
        end
      endcase
    end
    fail("workload plan has no END");
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_reset_core();
    record_t     rays [$];
    record_t     record;
    longint      release_cycle;
    longint      served;
    logic [383:0] bits;

    // ray 0 waits on the stream from the cycle in which rst_n rises
    record = random_ray(0);
    power_on(1'b1, record);
    rays = random_rays('{95, 7, 40, 63, 88});
    wait_frame(6);
    load_rays(rays);
    expect_active(0, 1'b1);

    // one write, then errors for the reset to clear
    apb_write(ADDR_LANE_EN, 32'hB7);
    record = random_ray(0);
    record.index = 7'd100;
    send_record(record);
    push_beat({random64(), random64()}, 1'b1, 0);
    wait_stream_idle();
    wait_frames(25);
    expect_event_counts(1, 1, 0);
    apb_check_exact(ADDR_ERRORS);
    apb_check(ADDR_STATUS);

    // reset after an odd number of writes, with two beats of a record taken
    rays = random_rays('{95, 0, 12});
    bits = rays[0];
    push_beat(bits[127:0], 1'b0, 0);
    push_beat(bits[255:128], 1'b0, 0);
    wait_stream_idle();
    wait_frame(current_frame(), 50);
    stall_noise = 1'b0;
    core_reset(6, release_cycle);
    send_record(rays[0], release_cycle);
    wait_cycle(release_cycle);
    #(clk_period * 0.2);
    apb_check(ADDR_LANE_EN);
    apb_check(ADDR_SAT);

    // rays again after the reset
    wait_core_out_of_reset();
    for (int i = 1; i < rays.size(); i++) begin
      send_record(rays[i]);
    end
    wait_stream_idle();
    stall_noise = 1'b1;
    strobe_now();
    wait_swap();
    wait_frame(8);
    expect_active(95, 1'b1);
    expect_active(0, 1'b1);
    wait_frames(15);
    apb_check_exact(ADDR_ERRORS);
    apb_check_exact(ADDR_SAT);
    apb_check_exact(ADDR_STATUS);

    // second write, then a reset while a swap is pending
    apb_write(ADDR_SCALE, 32'd10);
    wait_frames(15);
    rays = random_rays('{0, 95, 33});
    foreach (rays[i]) begin
      send_record(rays[i]);
    end
    wait_stream_idle();
    strobe_now();
    wait_frames(1);

    // the root samples the reset in cycle 6, so the pulse due in cycle 9 must not come
    wait_frame(current_frame(), 5);
    if (swap_frame < 0) begin
      fail("test intent: no swap pending at the second reset");
    end
    stall_noise = 1'b0;
    core_reset(5, release_cycle);
    send_record(rays[0], release_cycle);
    wait_cycle(release_cycle);
    if (pulse_after_reset() != 3) begin
      fail($sformatf("test intent: second reset %0d edges before a pulse, planned 3", pulse_after_reset()));
    end
    #(clk_period * 0.2);
    apb_write(ADDR_LANE_EN, 32'h7E);
    apb_check(ADDR_STATUS);

    wait_core_out_of_reset();
    for (int i = 1; i < rays.size(); i++) begin
      send_record(rays[i]);
    end
    wait_stream_idle();
    stall_noise = 1'b1;
    strobe_now();
    wait_swap();
    wait_frames(20);
    apb_check(ADDR_LANE_EN);
    apb_check(ADDR_SCALE);
    apb_check_exact(ADDR_STATUS);

    // core reset inside a long APB reset, which starts well before it and ends after frame 9
    // No transfer can come while the APB side is in reset, so the core renders with the defaults.
    served = apb_served;
    fork
      apb_request(1'b0, ADDR_LANE_EN, 32'h0, 160);
    join_none
    while (presetn !== 1'b0) begin
      @(negedge clk);
    end
    wait_ns(200.0);

    // the root samples the reset in cycle 7, so the pulse in cycle 9 still comes
    wait_frame(current_frame() + 1, 6);
    core_reset(4, release_cycle);
    wait_cycle(release_cycle);
    if (pulse_after_reset() != 2) begin
      fail($sformatf("test intent: third reset %0d edges before a pulse, planned 2", pulse_after_reset()));
    end

    wait_core_out_of_reset();
    rays = random_rays('{0, 95, 50});
    foreach (rays[i]) begin
      send_record(rays[i]);
    end
    wait_stream_idle();
    strobe_in(4, 20);
    wait_swap();
    while (presetn !== 1'b1) begin
      @(negedge clk);
    end
    if (first_active[0] != 6 || last_checked_frame < 7) begin
      fail($sformatf("test intent: APB reset ended in frame %0d, ray 0 first active in frame %0d",
                     current_frame(), first_active[0]));
    end

    // access at the end of the APB reset, then settings again
    while (apb_served == served) begin
      @(negedge clk);
    end
    apb_write(ADDR_SCALE, 32'd11);
    wait_frames(25);
    apb_check(ADDR_SCALE);
    apb_check_exact(ADDR_STATUS);
    reset_saturated_lanes();
    reset_twice(1'b0, 8'hFF);
    reset_twice(1'b1, 8'hFF);
    reset_twice(1'b0, 8'h00);
    drain();
  endtask

  // Core reset in mid-frame while every lane's output ranks and sticky bit
  // hold a saturation: the words read zero up to frame 5 and SAT reads zero,
  // then the same ray saturates every lane again at the shift that the APB
  // side sends after the reset.
  task automatic reset_saturated_lanes();
    record_t     rays [$];
    int          quadrant [LANES];
    logic [11:0] gain [LANES];
    int          frame;
    longint      release_cycle;

    for (int e = 0; e < LANES; e++) begin
      quadrant[e] = e % 4;
      gain[e]     = 12'hFFF;
    end
    rays.push_back(still_ray(0, quadrant, gain));
    // the ray replaces the earlier ones before the clear, and the shift follows the clear, so that only it sets the bits
    load_rays(rays);
    apb_write(ADDR_SAT, 32'hFF);
    apb_write(ADDR_SCALE, 32'd0);
    wait_frames(25);
    if (sat_in_model() != '1) begin
      fail($sformatf("test intent: lanes %02h saturated before the reset, planned all", sat_in_model()));
    end
    apb_check_exact(ADDR_SAT);

    next_frame(frame);
    wait_frame(frame, 50);
    core_reset(4, release_cycle);
    wait_core_out_of_reset();
    wait_frame(20);
    if (sat_in_model() != '0) begin
      fail($sformatf("test intent: lanes %02h saturated after the reset, planned none", sat_in_model()));
    end
    apb_check_exact(ADDR_SAT);

    load_rays(rays);
    wait_frames(25);
    if (sat_in_model() != '1) begin
      fail($sformatf("test intent: lanes %02h saturated after the reset's transfer, planned all", sat_in_model()));
    end
    apb_check_exact(ADDR_SAT);
  endtask

  // A second core reset in frame 0 of the first, once the lanes' output
  // stages have taken the cleared sums: smp_data must stay zero through it.
  // Before the first reset, two still rays in slots 0 and 1 bring every
  // lane's I sum, or its Q sum, to -1, so that no bit of it is zero. Lanes
  // that are off then hold their sums behind a closed clock gate.
  task automatic reset_twice(bit q_half, logic [7:0] lanes_on);
    record_t     rays [$];
    int          quadrant [LANES];
    logic [11:0] gain [LANES];
    int          frame;
    int          slot;
    longint      release_cycle;

    // I = 511 (g0 - g2) - 2 (g1 - g3) and Q = 2 (g0 - g2) + 511 (g1 - g3) for gain gq in quadrant q
    for (int e = 0; e < LANES; e++) begin
      quadrant[e] = q_half ? 3 : 0;
      gain[e]     = 12'd1;
    end
    rays.push_back(still_ray(0, quadrant, gain));
    for (int e = 0; e < LANES; e++) begin
      quadrant[e] = q_half ? 0 : 1;
      gain[e]     = q_half ? 12'd255 : 12'd256;
    end
    rays.push_back(still_ray(1, quadrant, gain));
    apb_write(ADDR_LANE_EN, 32'(lanes_on));
    apb_write(ADDR_SCALE, 32'd0);
    load_rays(rays);
    wait_frames(25);
    next_frame(frame);
    slot = frame % 8;
    for (int e = 0; e < LANES; e++) begin
      if (predicted_sum[slot][e][q_half] != -1) begin
        fail($sformatf("test intent: lane %0d %s sum %0d before the reset, planned -1", e, q_half ? "Q" : "I",
                       predicted_sum[slot][e][q_half]));
      end
    end

    // no slot of an active ray in the 16 cycles before the first reset ends
    wait_frame(frame, 50);
    core_reset(4, release_cycle);
    wait_core_out_of_reset();
    wait_frame(0, 40);
    if (!data_zero) begin
      fail("test intent: smp_data not held to zero at the second reset");
    end
    set_watch_aside();
    core_reset(5, release_cycle);
    wait_core_out_of_reset();
    wait_frame(ZERO_WORDS + 1);
  endtask

  // TEST: APB RESET ALONE
  task automatic apb_reset_then_access(bit write, logic [11:0] address, logic [31:0] data, output longint release_cycle);
    longint start;
    start = apb_served;
    fork
      apb_request(write, address, data, 5);
    join_none
    while (presetn !== 1'b0) begin
      @(negedge clk);
    end
    while (presetn !== 1'b1) begin
      @(negedge clk);
    end
    release_cycle = edge_count;
    while (apb_served == start) begin
      @(negedge clk);
    end
  endtask

  task automatic traffic(record_t rays [$], int until_frame);
    while (current_frame() < until_frame) begin
      foreach (rays[i]) begin
        rays[i].data    = random_bit();
        rays[i].restart = 1'b0;
        send_record(rays[i]);
      end
      wait_stream_idle();
      strobe_now();
      wait_swap();
    end
  endtask

  task automatic test_reset_apb();
    record_t     rays [$];
    record_t     record;
    longint      release_cycle;
    int          stop_frame;

    power_up();
    wait_frame(6);

    // errors and saturation that the core keeps through an APB reset
    push_beat({random64(), random64()}, 1'b1, 0);
    record = random_ray(5);
    record.restart = 1'b1;
    for (int e = 0; e < LANES; e++) begin
      record.gain[e] = 12'hFFF;
    end
    record.gain[2] = 12'h000;
    rays.push_back(record);
    rays = {rays, random_rays('{0, 95, 20, 61})};
    load_rays(rays);
    apb_write(ADDR_SCALE, 32'd0);
    wait_frames(14);
    apb_write(ADDR_SCALE, 32'd11);
    wait_frames(14);

    stop_frame = current_frame() + 150;
    fork
      traffic(rays, stop_frame);
    join_none

    // the third write, then the first reset
    apb_write(ADDR_LANE_EN, 32'h5A);
    wait_frames(14);
    apb_check_exact(ADDR_SAT);
    apb_check_exact(ADDR_ERRORS);
    apb_reset_then_access(1'b0, ADDR_LANE_EN, 32'h0, release_cycle);
    apb_check(ADDR_SAT);
    apb_check(ADDR_STATUS);
    record = random_ray(40);
    send_record(record, release_cycle);
    wait_frames(22);
    apb_check(ADDR_SCALE);
    apb_check_exact(ADDR_ERRORS);
    apb_check_exact(ADDR_SAT);
    apb_check_exact(ADDR_STATUS);

    // two writes, then the second reset with a write first
    apb_write(ADDR_SCALE, 32'd13);
    wait_frames(14);
    apb_write(ADDR_LANE_EN, 32'h3C);
    wait_frames(14);
    apb_reset_then_access(1'b1, ADDR_SCALE, 32'd9, release_cycle);
    apb_check(ADDR_SAT);
    apb_check(ADDR_ERRORS);
    record = random_ray(41);
    send_record(record, release_cycle);
    wait_frames(22);
    apb_check(ADDR_SCALE);
    apb_check(ADDR_LANE_EN);
    apb_check_exact(ADDR_ERRORS);
    apb_check_exact(ADDR_STATUS);
    wait_frame(stop_frame + 12);
    drain();
  endtask

  // TEST: EPOCH STROBES AT AWKWARD POINTS
  task automatic test_epoch_timing();
    record_t      rays [$];
    record_t      record;
    record_t      early;
    logic [383:0] bits;
    int           frame;
    int           swap_expected;
    int           indices [5];
    int           window_cycles [3];

    indices = '{0, 95, 10, 50, 77};
    power_up();
    foreach (indices[i]) begin
      rays.push_back(random_ray(indices[i]));
    end
    wait_frame(4);
    load_rays(rays);

    // last beat in cycles 95 to 99 of a frame, and in cycle 0 of the next, with the strobe in the same cycle
    for (int cycle = 95; cycle <= 100; cycle++) begin
      next_frame(frame);
      early = random_ray(indices[cycle % 5]);
      send_record(early, edge_of(frame, 5));
      record = random_ray(indices[(cycle + 1) % 5]);
      bits = record;
      push_beat(bits[127:0], 1'b0, edge_of(frame, 40));
      push_beat(bits[255:128], 1'b0, edge_of(frame, 40));
      push_beat(bits[383:256], 1'b1, edge_of(frame + 1, cycle));
      strobe_in(frame + 1, cycle);
      wait_frame(frame + 2, 5);
      if (last_record_edge != edge_of(frame + 1, cycle) + 1 || last_strobe_edge != edge_of(frame + 1, cycle) + 1) begin
        fail($sformatf("test intent: last beat at edge %0d, strobe at %0d, planned %0d",
                       last_record_edge, last_strobe_edge, edge_of(frame + 1, cycle) + 1));
      end
      swap_expected = frame_of(edge_of(frame + 1, cycle)) + 2;
      wait_swap();
      if (current_frame() != swap_expected) begin
        fail($sformatf("test intent: model swapped in frame %0d, planned %0d", current_frame(), swap_expected));
      end
      expect_active(indices[(cycle + 1) % 5], 1'b1);
    end

    // strobes in the write window with no record waiting
    window_cycles = '{96, 99, 0};
    foreach (window_cycles[i]) begin
      next_frame(frame);
      send_record(random_ray(indices[i]), edge_of(frame, 2));
      strobe_in(frame + 1, window_cycles[i]);
      wait_swap();
    end

    // strobes inside a record: with beat 0, with beat 1, and between beats
    for (int taken = 1; taken <= 3; taken++) begin
      next_frame(frame);
      record = random_ray(indices[taken]);
      bits = record;
      push_beat(bits[127:0], 1'b0, taken == 1 ? edge_of(frame, 30) : edge_of(frame, 10));
      if (taken >= 2) begin
        push_beat(bits[255:128], 1'b0, taken == 2 ? edge_of(frame, 30) : edge_of(frame, 12));
      end
      strobe_in(frame, 30);
      wait_swap();
      flush_stream();
      record = random_ray(indices[taken + 1]);
      send_record(record);
      wait_stream_idle();
      strobe_now();
      wait_swap();
      expect_active(indices[taken + 1], 1'b1);
    end
    expect_event_counts(0, 0, 3);

    // strobes close together: the second and the one in the last cycle before the swap are refused
    // and counted, the one in the first cycle of the new epoch is taken
    next_frame(frame);
    send_record(random_ray(indices[2]), edge_of(frame, 3));
    strobe_in(frame + 1, 50);
    strobe_in(frame + 1, 51);
    strobe_in(frame + 2, 99);
    strobe_in(frame + 3, 0);
    wait_frame(frame + 3, 5);
    wait_swap();
    if (current_frame() != frame + 5) begin
      fail($sformatf("test intent: model swapped in frame %0d, planned %0d", current_frame(), frame + 5));
    end
    wait_frames(2);
    if (strobes_ignored != 2) begin
      fail($sformatf("test intent: %0d strobes ignored, planned 2", strobes_ignored));
    end

    // pages after an empty epoch, then a last ordinary epoch
    load_rays(rays);
    wait_frames(14);
    apb_check_exact(ADDR_ERRORS);
    drain();
  endtask

  // TEST: MALFORMED RECORDS
  task automatic test_malformed_records();
    record_t      record;
    logic [383:0] bits;
    int           frame;

    power_up();
    wait_frame(6);

    send_record(random_ray(3));
    record = random_ray(9);
    bits = record;
    // prm_last on beat 0
    push_beat(bits[127:0], 1'b1, 0);
    // prm_last on beat 1
    push_beat(bits[127:0], 1'b0, 0);
    push_beat(bits[255:128], 1'b1, 0);
    // third beat without prm_last
    push_beat(bits[127:0], 1'b0, 0);
    push_beat(bits[255:128], 1'b0, 0);
    push_beat(bits[383:256], 1'b0, 0);
    // good records after the errors
    send_record(random_ray(5));
    record = random_ray(0);
    record.index = 7'd96;
    send_record(record);
    record.index = 7'd127;
    send_record(record);
    send_record(random_ray(95));
    wait_stream_idle();
    strobe_now();
    wait_swap();
    expect_active(3, 1'b1);
    expect_active(5, 1'b1);
    expect_active(95, 1'b1);
    expect_active(9, 1'b0);
    expect_active(0, 1'b0);
    expect_event_counts(3, 2, 0);
    wait_frames(14);
    apb_check_exact(ADDR_ERRORS);

    // record cut by a strobe, then a whole one
    next_frame(frame);
    record = random_ray(60);
    bits = record;
    push_beat(bits[127:0], 1'b0, edge_of(frame, 10));
    push_beat(bits[255:128], 1'b0, edge_of(frame, 10));
    strobe_in(frame, 60);
    wait_swap();
    send_record(random_ray(61));
    wait_stream_idle();
    strobe_now();
    wait_swap();
    expect_active(61, 1'b1);
    expect_active(60, 1'b0);
    wait_frames(14);
    expect_event_counts(3, 2, 1);
    apb_check_exact(ADDR_ERRORS);

    // write clears all three counts
    apb_write(ADDR_ERRORS, 32'h0);
    wait_frames(25);
    apb_check_exact(ADDR_ERRORS);

    // counts saturate at 255
    for (int i = 0; i < 300; i++) begin
      push_beat({random64(), random64()}, 1'b1, 0);
    end
    record = random_ray(0);
    record.index = 7'd100;
    for (int i = 0; i < 260; i++) begin
      record.index = 7'(96 + i % 32);
      send_record(record);
    end
    wait_stream_idle();
    send_record(random_ray(17));
    wait_stream_idle();
    strobe_now();
    wait_swap();
    wait_frames(14);
    apb_check_exact(ADDR_ERRORS);
    apb_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    wait_frames(25);
    apb_check_exact(ADDR_ERRORS);
    drain();
  endtask

  // TEST: APB CONFIGURATION IN MID-TRAFFIC
  task automatic test_apb_config();
    record_t     rays [$];
    record_t     record;
    int          phases [6];
    bit          traffic_done;

    power_up();
    apb_check(ADDR_ID);
    apb_check(ADDR_LANE_EN);
    apb_check(ADDR_SCALE);
    apb_check(ADDR_STATUS);
    apb_check(ADDR_SAT);
    apb_check(ADDR_ERRORS);

    // small gains, so that low shifts round without saturating
    for (int i = 0; i < 8; i++) begin
      record = random_ray(i * 13);
      for (int e = 0; e < LANES; e++) begin
        record.gain[e] = 12'(random_range(0, 3));
      end
      rays.push_back(record);
    end
    wait_frame(4);
    load_rays(rays);
    apb_check(ADDR_STATUS);

    // writes that land at several frame phases, with records and swaps going on
    phases = '{0, 3, 47, 88, 95, 99};
    traffic_done = 1'b0;
    fork
      begin
        traffic(rays, current_frame() + 70);
        traffic_done = 1'b1;
      end
    join_none
    foreach (phases[i]) begin
      wait_frame(current_frame() + 1, (phases[i] + 80) % FRAME_CYCLES);
      if (i % 2 == 0) begin
        apb_write(ADDR_SCALE, 32'(random_range(0, 4)));
      end else begin
        apb_write(ADDR_LANE_EN, 32'(8'(random64())));
      end
      wait_frames(12);
    end

    while (!traffic_done) begin
      @(negedge clk);
    end

    // writes while a transfer is in flight
    apb_write(ADDR_SCALE, 32'd1);
    apb_write(ADDR_LANE_EN, 32'h0F);
    wait_ns(300.0);
    apb_write(ADDR_SCALE, 32'd2);
    apb_write(ADDR_LANE_EN, 32'hF3);
    wait_frames(35);
    apb_check(ADDR_SCALE);
    apb_check(ADDR_LANE_EN);
    apb_check_exact(ADDR_STATUS);

    // reserved bits and ignored address bits
    apb_write(ADDR_LANE_EN, 32'hFFFF_FF5A);
    apb_check(ADDR_LANE_EN);
    apb_write(ADDR_SCALE | 12'h002, 32'hFFFF_FFF3);
    apb_check(ADDR_SCALE);
    apb_check(ADDR_SCALE | 12'h001);

    // unmapped addresses and read-only registers
    apb_check(12'h018);
    apb_check(12'h100);
    apb_check(12'hFFC);
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(12'h01C, 32'h0);
    apb_write(12'h800, 32'hFFFF_FFFF);
    apb_check(ADDR_ID);
    apb_check(ADDR_LANE_EN);
    apb_check(ADDR_SCALE);
    wait_frames(12);

    // saturation only on enabled lanes, sticky, cleared by writing ones
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < LANES; e++) begin
        rays[i].gain[e] = (e == 1 || e == 6) ? 12'h000 : 12'hFFF;
      end
    end
    foreach (rays[i]) begin
      rays[i].restart = 1'b0;
    end
    apb_write(ADDR_LANE_EN, 32'hF3);
    apb_write(ADDR_SCALE, 32'd0);
    load_rays(rays);
    wait_frames(12);
    apb_write(ADDR_SCALE, 32'd12);
    apb_write(ADDR_LANE_EN, 32'hFF);
    wait_frames(35);
    apb_check_exact(ADDR_SAT);
    apb_write(ADDR_SAT, 32'h0000_0031);
    wait_frames(35);
    apb_check_exact(ADDR_SAT);
    apb_write(ADDR_SAT, 32'hFFFF_FFFF);
    wait_frames(35);
    apb_check_exact(ADDR_SAT);
    apb_check_exact(ADDR_STATUS);
    if (cover_saturated_words == 0) begin
      fail("test intent: no saturated word");
    end
    drain();
  endtask

  // TEST: EXTREMES OF GAIN, SHIFT, DELAY AND ACCUMULATION
  task automatic test_extremes();
    record_t record;
    logic [21:0] delays [8];

    delays = '{22'h200000, 22'h1FFFFF, 22'h000000, 22'h200001, 22'h100000, 22'h300000, 22'h0FFFFF, 22'h000001};
    power_up();
    apb_write(ADDR_SCALE, 32'd15);
    record = random_ray(0);
    record.prn          = 5'd4;
    record.code_rate    = 32'h1A30_0000;
    record.carrier_rate = 28'h0;
    record.restart      = 1'b1;
    record.data         = 1'b0;
    for (int e = 0; e < 9; e++) begin
      record.gain[e] = 12'hFFF;
    end
    for (int e = 0; e < LANES; e++) begin
      record.delay[e] = delays[e];
    end
    for (int r = 0; r < RAYS; r++) begin
      record.index = 7'(r);
      send_record(record);
    end
    wait_stream_idle();
    strobe_now();
    wait_swap();
    wait_frames(12);
    apb_write(ADDR_SCALE, 32'd0);
    wait_frames(12);
    apb_write(ADDR_SCALE, 32'd12);
    wait_frames(12);
    apb_write(ADDR_SCALE, 32'd14);
    wait_frames(25);
    apb_check_exact(ADDR_SAT);

    // every ray negated by its data bit, and carrier turning at the rate limits
    for (int r = 0; r < RAYS; r++) begin
      record.index        = 7'(r);
      record.data         = 1'b1;
      record.restart      = 1'b1;
      record.carrier_rate = (r % 2 == 0) ? 28'h7FF_FFFF : 28'h800_0000;
      record.code_rate    = 32'hFFFF_FFFF;
      send_record(record);
    end
    wait_stream_idle();
    strobe_now();
    wait_swap();
    wait_frames(20);
    if (cover_saturated_words == 0 || cover_largest_sum != 96 * 4095 * 511) begin
      fail($sformatf("test intent: no saturated word, or largest sum %0d", cover_largest_sum));
    end

    // each half of each lane saturated alone, in both signs, at shifts 12, 8, 4 and 0, then every peak just inside the range
    saturation_round(12, 66, 0, 1'b1);
    saturation_round(8, 5, 1, 1'b1);
    saturation_round(4, 1, 2, 1'b1);
    saturation_round(0, 1, 3, 1'b1);
    saturation_round(6, 2, 0, 1'b0);
    drain();
  endtask

  // Still rays whose peaks saturate every lane in one half at the shift, or
  // come just short of it. Lane e takes quadrant (e + turn) modulo 4. The
  // sticky bits are cleared while no sum comes near the limit at shift 15.
  task automatic saturation_round(int shift, int rays, int turn, bit beyond);
    int          quadrant [LANES];
    logic [11:0] gain [LANES];
    record_t     record;

    apb_write(ADDR_SCALE, 32'd15);
    for (int e = 0; e < LANES; e++) begin
      quadrant[e] = (e + turn) % 4;
      gain[e]     = limit_gain(shift, rays, quadrant[e] >= 2, beyond);
    end
    record = still_ray(0, quadrant, gain);
    for (int r = 0; r < rays; r++) begin
      record.index = 7'(r);
      send_record(record);
    end
    wait_stream_idle();
    strobe_now();
    wait_swap();
    wait_frames(25);
    apb_write(ADDR_SAT, 32'hFF);
    wait_frames(25);
    apb_check_exact(ADDR_SAT);

    apb_write(ADDR_SCALE, 32'(shift));
    wait_frames(25);
    expect_still_sums(shift, quadrant, beyond);
    if (sat_in_model() != (beyond ? '1 : '0)) begin
      fail($sformatf("test intent: lanes %02h saturated at shift %0d", sat_in_model(), shift));
    end
    apb_check_exact(ADDR_SAT);
  endtask

  // TEST: CODE WRAP, DATA BITS NEAR CHIPS 0, 500 AND 1022
  // Chip that an active ray reads in the frame that starts the given number of frames from now.
  function automatic int chip_read_in(int ray, int ahead);
    logic [41:0] phase;
    logic [32:0] advanced;
    int          chip;
    phase = ray_state[ray].code_phase;
    for (int k = 1; k < ahead; k++) begin
      advanced = {1'b0, phase[31:0]} + {1'b0, page_record[active_page][ray].code_rate};
      chip     = int'(phase[41:32]) + int'(advanced[32]);
      if (chip == CHIPS) begin
        chip = 0;
      end
      phase = {10'(chip), advanced[31:0]};
    end
    return int'(phase[41:32]);
  endfunction

  // Kinds of swap: 0 in the frame that reads chip 1022, 1 just after the wrap, 2 at chip 1021, 3 at chip 500.
  function automatic bit chip_of_interest(int kind, int ray_number, int chip);
    case (kind)
      0:       return ray_number < 8 && chip == 1022;
      1:       return ray_number < 8 && chip == 0 && current_frame() > 900;
      2:       return ray_number < 8 && chip == 1021;
      default: return ray_number == 8 && chip >= 499 && chip <= 501;
    endcase
  endfunction

  task automatic test_code_wrap();
    record_t     rays [$];
    record_t     record;
    int          indices [10];
    logic [21:0] delays [8];
    int          stop_frame;
    int          target;
    int          target_kind;
    bit          kind_done [4] = '{default: 1'b0};
    logic        restart_bit;

    indices = '{1, 2, 17, 30, 44, 58, 71, 85, 90, 94};
    delays  = '{22'h200000, 22'h1FFFFF, 22'h000000, 22'h300000, 22'h100000, 22'h200001, 22'h1FFFFE, 22'h3FF000};
    power_up();
    foreach (indices[i]) begin
      record = random_ray(indices[i]);
      record.restart = 1'b1;
      for (int e = 0; e < LANES; e++) begin
        record.delay[e] = delays[(e + i) % LANES];
      end
      if (i == 1) begin
        // lands on chip 0 with a zero fraction after the wrap, so the lagging lane reads chip -1
        record.code_rate = 32'hFFC0_0000;
        record.delay[0]  = 22'h200000;
      end else if (i < 8) begin
        // reaches chip 1022 about 4 i frames after the fastest
        record.code_rate = 32'(64'hFFFF_FFFF - (64'(4 * i) * 64'h1_0000_0000) / 1022);
      end else if (i == 8) begin
        // reaches chip 500 about frame 1060
        record.code_rate = 32'h78C0_D322;
      end else begin
        record.code_rate = 32'h0040_0000;
      end
      rays.push_back(record);
    end
    load_rays(rays);
    restart_bit = rays[1].data;

    // data bits flip every epoch, and each kind of swap is aimed at once before any repeats;
    // near its wrap ray 1 carries the other bit, so that its previous and current bits differ after it
    stop_frame = current_frame() + 1080;
    while (current_frame() < stop_frame) begin
      foreach (rays[i]) begin
        rays[i].restart = 1'b0;
        rays[i].data    = (i == 1 && current_frame() > 900) ? ~restart_bit : ~rays[i].data;
        send_record(rays[i]);
      end
      wait_stream_idle();
      target = -1;
      for (int pass = 0; pass < 2 && target < 0; pass++) begin
        for (int ahead = 3; ahead <= 16 && target < 0; ahead++) begin
          for (int kind = 0; kind < 4 && target < 0; kind++) begin
            if (pass == 1 || !kind_done[kind]) begin
              foreach (indices[i]) begin
                if (target < 0 && chip_of_interest(kind, i, chip_read_in(indices[i], ahead))) begin
                  target      = ahead;
                  target_kind = kind;
                end
              end
            end
          end
        end
      end
      if (target < 0) begin
        strobe_now();
      end else begin
        kind_done[target_kind] = 1'b1;
        strobe_in(current_frame() + target - 2, 50);
      end
      wait_swap();
    end
    if (cover_wraps == 0 || cover_freeze_changes == 0 || cover_prev_differs == 0 || cover_next_chips == 0 ||
        !kind_done[0] || !kind_done[1] || !kind_done[2] || !kind_done[3]) begin
      fail("test intent: wrap, frozen bit, edge chips or a kind of swap not reached");
    end
    drain();
  endtask

  // TEST: RESTART OVER MANY FRAMES
  task automatic test_restart_rays();
    record_t rays [$];
    int      indices [8];

    indices = '{0, 95, 3, 27, 48, 49, 70, 91};
    power_up();
    foreach (indices[i]) begin
      rays.push_back(random_ray(indices[i]));
    end
    wait_frame(5);
    for (int epoch = 0; epoch < 9; epoch++) begin
      foreach (rays[i]) begin
        rays[i].restart = ((i + epoch) % 3 == 0);
        rays[i].data    = random_bit();
        rays[i].enable  = !((i + epoch) % 5 == 4);
        // skipped rays lose their state and come back from zero
        if ((i + 2 * epoch) % 7 != 6) begin
          send_record(rays[i]);
        end
      end
      wait_stream_idle();
      strobe_now();
      wait_swap();
      wait_frames(random_range(0, 3));
    end
    wait_frames(4);
    if (cover_restarts == 0 || cover_restart_ones == 0) begin
      fail("test intent: no restart with data bit 1");
    end
    drain();
  endtask

  // TEST: RAYS 0 AND 95 LOADED BEFORE THE CODE TABLE IS READY
  task automatic early_rays(int strobe_frame);
    record_t first;
    record_t last;
    first = random_ray(0);
    first.restart = 1'b1;
    first.data    = 1'b1;
    last = random_ray(95);
    last.restart = 1'b0;
    last.data    = 1'b1;
    send_record(first);
    send_record(last);
    wait_stream_idle();
    if (current_frame() >= strobe_frame) begin
      fail($sformatf("test intent: records ready only in frame %0d", current_frame()));
    end
    strobe_in(strobe_frame, 10);
    wait_frame(9);
    if (first_active[0] != 6 || first_active[95] != 6) begin
      fail($sformatf("test intent: rays 0 and 95 first active in frames %0d and %0d", first_active[0], first_active[95]));
    end
    wait_frames(6);
  endtask

  task automatic test_early_load();
    longint release_cycle;
    power_up();
    early_rays(2);

    // strobes in the reset, at the root's release and in the cycle before frame 0 are all ignored
    core_reset(6, release_cycle);
    epoch_cycles[release_cycle - 3] = 1'b1;
    epoch_cycles[release_cycle]     = 1'b1;
    epoch_cycles[release_cycle + 3] = 1'b1;
    wait_core_out_of_reset();
    early_rays(3);
    if (strobes_in_reset != 3) begin
      fail($sformatf("test intent: %0d strobes fell in the reset window, planned 3", strobes_in_reset));
    end
    core_reset(4, release_cycle);
    wait_core_out_of_reset();
    early_rays(4);
    drain();
  endtask

  // TEST: LONG RUN OF RAYS 0 AND 95
  task automatic test_continuity();
    record_t rays [$];
    record_t record;
    int      stop_frame;
    logic    restart_bit;

    power_up();
    record = random_ray(0);
    record.restart      = 1'b1;
    record.code_rate    = 32'hFFFF_FFF0;
    record.carrier_rate = 28'h7FF_FFFF;
    rays.push_back(record);
    record = random_ray(95);
    record.restart      = 1'b1;
    record.code_rate    = 32'hFFC0_0000;
    record.carrier_rate = 28'h800_0001;
    record.delay[0]     = 22'h200000;
    record.delay[1]     = 22'h1FFFFF;
    rays.push_back(record);
    wait_frame(4);
    load_rays(rays);
    restart_bit = record.data;
    stop_frame = current_frame() + 1040;
    while (current_frame() < stop_frame) begin
      foreach (rays[i]) begin
        rays[i].restart = 1'b0;
        rays[i].data    = (i == 1 && current_frame() > 900) ? ~restart_bit : random_bit();
        for (int e = 0; e < LANES; e++) begin
          rays[i].gain[e] = 12'(random64());
        end
        send_record(rays[i]);
      end
      wait_stream_idle();
      strobe_now();
      wait_swap();
    end
    if (first_active[0] < 0 || first_active[95] < 0 || cover_wraps < 2 || cover_prev_differs == 0) begin
      fail("test intent: rays 0 and 95 did not both wrap, or chip -1 was not read after a change of bit");
    end
    drain();
  endtask

  // TEST: STROBES REFUSED WHILE A SWAP IS PENDING
  function automatic void expect_refused(int count, string step);
    if (refused_edges.size() != count) begin
      fail($sformatf("test intent: %0d strobes refused by the end of %s, planned %0d", refused_edges.size(), step, count));
    end
  endfunction

  task automatic test_refused_epoch();
    record_t      rays [$];
    record_t      record;
    logic [383:0] bits;
    int           frame;
    int           counted;
    int           first_refused;
    int           run_refused;
    int           earlier;
    longint       release_cycle;
    longint       call_edge;
    longint       write_edge;
    longint       target_edge;
    longint       latency;
    longint       issue_delay;

    power_up();
    apb_check(ADDR_ID);
    rays = random_rays('{0, 95, 31});
    wait_frame(4);
    load_rays(rays);

    // held for three cycles, once in the pending frame, in the swap cycle, then taken in the first cycle after the swap
    foreach (rays[i]) begin
      rays[i].restart = 1'b0;
      rays[i].data    = ~rays[i].data;
    end
    rays.push_back(random_ray(64));
    foreach (rays[i]) begin
      send_record(rays[i]);
    end
    wait_stream_idle();
    next_frame(frame);
    strobe_run(edge_of(frame, 20), 3);
    strobe_in(frame + 1, 50);
    strobe_in(frame + 1, 99);
    strobe_in(frame + 2, 0);

    // a record offered through the second pending time, with refused strobes beside it
    record = random_ray(12);
    send_record(record, edge_of(frame + 2, 10));
    strobe_run(edge_of(frame + 3, 40), 5);
    wait_frame(frame + 2, 5);
    if (active_since != frame + 2 || swap_frame != frame + 4) begin
      fail($sformatf("test intent: swap in frame %0d and next due in %0d, planned %0d and %0d",
                     active_since, swap_frame, frame + 2, frame + 4));
    end
    expect_active(64, 1'b1);
    wait_swap();
    if (active_since != frame + 4) begin
      fail($sformatf("test intent: second swap in frame %0d, planned %0d", active_since, frame + 4));
    end
    wait_stream_idle();
    strobe_now();
    wait_swap();
    expect_active(12, 1'b1);
    expect_refused(9, "the single strobes");
    wait_frames(14);
    apb_check_exact(ADDR_ERRORS);

    // a record cut by a taken strobe, held for three more cycles: the two kinds of epoch error in adjacent cycles
    next_frame(frame);
    bits = random_ray(13);
    push_beat(bits[127:0], 1'b0, edge_of(frame, 10));
    push_beat(bits[255:128], 1'b0, edge_of(frame, 10));
    strobe_run(edge_of(frame, 30), 4);
    wait_swap();
    expect_event_counts(0, 0, 13);
    wait_frames(14);
    apb_check_exact(ADDR_ERRORS);

    // held for six frames: taken every second frame start, refused in every other cycle, saturating at 255
    send_record(random_ray(40));
    wait_stream_idle();
    next_frame(frame);
    strobe_run(edge_of(frame, 0), 600);
    wait_swap();
    expect_refused(12 + 597, "the held strobe");
    wait_frames(14);
    apb_check_exact(ADDR_ERRORS);

    // clear during strobes in every fifth cycle; the count after it tells when the core applied the clear
    next_frame(frame);
    first_refused = refused_edges.size();
    strobe_run(edge_of(frame, 0), 240, 5);
    wait_frame(frame, 2);
    call_edge = edge_count;
    apb_write(ADDR_ERRORS, 32'h0);
    write_edge = edge_count;
    wait_swap();
    run_refused = refused_edges.size() - first_refused;
    wait_frames(25);
    apb_check(ADDR_ERRORS);
    counted = int'(apb_read_data[23:16]);
    if (counted == 0 || counted >= run_refused) begin
      fail($sformatf("bench timing: %0d of %0d strobes counted after the clear, so it fell outside them", counted, run_refused));
      latency = 500;
    end else begin
      latency = refused_edges[first_refused + run_refused - counted] - write_edge;
    end
    issue_delay = write_edge - call_edge;

    // clear aimed at the middle of a strobe held through a whole pending time: it must meet a refused strobe,
    // erase those before it and count each one from its own cycle on
    next_frame(frame);
    frame = frame + int'((latency + issue_delay) / FRAME_CYCLES) + 1;
    first_refused = refused_edges.size();
    strobe_run(edge_of(frame, 0), 200);
    target_edge = edge_of(frame, 100);
    wait_cycle(target_edge - latency - issue_delay);
    apb_write(ADDR_ERRORS, 32'h0);
    write_edge = edge_count;
    wait_swap();
    run_refused = refused_edges.size() - first_refused;
    wait_frames(25);
    apb_check(ADDR_ERRORS);
    counted = int'(apb_read_data[23:16]);
    if (run_refused != 199) begin
      fail($sformatf("test intent: %0d strobes refused in one pending time, planned 199", run_refused));
    end
    if (counted == 0 || counted >= run_refused) begin
      fail($sformatf("ERRORS epoch reads %0d after a clear inside %0d refused strobes, expected 1 to %0d",
                     counted, run_refused, run_refused - 1));
    end else begin
      $display("NOTE clear applied at frame cycle %0d, %0d edges after the write",
               cycle_of(refused_edges[first_refused + run_refused - counted] - 1) + 100 *
               (frame_of(refused_edges[first_refused + run_refused - counted] - 1) - frame),
               refused_edges[first_refused + run_refused - counted] - write_edge);
    end
    apb_write(ADDR_ERRORS, 32'h0);
    wait_frames(25);
    apb_check_exact(ADDR_ERRORS);

    // APB reset in the middle of a pending time full of refused strobes; the first access reads ID
    next_frame(frame);
    strobe_run(edge_of(frame, 0), 200);
    wait_frame(frame, 60);
    apb_reset_then_access(1'b0, ADDR_ID, 32'h0, release_cycle);
    if (release_cycle >= edge_of(frame + 1, 99)) begin
      fail("test intent: APB reset ended after the strobe");
    end
    wait_swap();
    wait_frames(25);
    apb_check_exact(ADDR_ERRORS);
    apb_check(ADDR_ID);

    // core reset with a swap pending and the strobe held through it to frame 0 cycle 4:
    // ignored in the reset and the cycle before frame 0, taken in frame 0 cycle 0, refused after
    next_frame(frame);
    strobe_in(frame, 0);
    wait_frame(frame + 1, 20);
    if (swap_frame < 0) begin
      fail("test intent: no swap pending at the core reset");
    end
    earlier = strobes_in_reset;
    core_reset(6, release_cycle);
    strobe_run(edge_count, int'(release_cycle - edge_count) + 9);
    wait_cycle(release_cycle);
    #(clk_period * 0.2);
    apb_check(ADDR_ID);
    wait_core_out_of_reset();
    wait_frame(2, 5);
    if (strobes_in_reset - earlier != 10 || active_since != 2) begin
      fail($sformatf("test intent: %0d strobes in the reset, swap in frame %0d, planned 10 and frame 2",
                     strobes_in_reset - earlier, active_since));
    end
    expect_event_counts(0, 0, 4);

    // The read bounds give a clear 20 ns of doubt and the frame-0 strobes fall inside it, so the count is compared here.
    wait_frame(20);
    apb_check(ADDR_ERRORS);
    if (apb_read_data[23:16] != 8'd4) begin
      fail($sformatf("ERRORS epoch reads %0d after the core reset, expected 4", apb_read_data[23:16]));
    end

    // core reset with a swap pending and the strobe held to the cycle before frame 0: nothing counted, no swap
    next_frame(frame);
    strobe_now();
    wait_frames(1);
    wait_frame(current_frame(), 50);
    if (swap_frame < 0) begin
      fail("test intent: no swap pending at the second core reset");
    end
    earlier = strobes_taken;
    core_reset(5, release_cycle);
    strobe_run(edge_count, int'(release_cycle - edge_count) + 4);
    wait_cycle(release_cycle);
    #(clk_period * 0.2);
    apb_check(ADDR_ID);
    wait_core_out_of_reset();
    wait_frame(3, 5);
    if (strobes_taken != earlier || swap_frame >= 0 || active_since >= 0) begin
      fail("test intent: a strobe was taken after the second core reset");
    end
    expect_event_counts(0, 0, 0);
    load_rays(rays);
    wait_frames(14);
    apb_check_exact(ADDR_ERRORS);
    if (refused_offered == 0) begin
      fail("test intent: no strobe refused while a beat was offered");
    end
    drain();
  endtask

  // MAIN
  initial begin
    real limit_ns;
    for (int p = 0; p < PRNS; p++) begin
      logic [CHIPS-1:0] chips;
      int               first;
      chips = ca_code(p);
      first = 0;
      for (int i = 0; i < 10; i++) begin
        first = first * 2 + int'(chips[i]);
      end
      if (first != FIRST_CHIPS_OCTAL[p]) begin
        fail($sformatf("bench C/A generator gives %0o for PRN %0d", first, p + 1));
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    source = new(test_name);

    limit_ns = 400000.0;
    fork
      begin
        #(limit_ns * 1.0ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":          test_workload();
      "reset_core":        test_reset_core();
      "reset_apb":         test_reset_apb();
      "epoch_timing":      test_epoch_timing();
      "malformed_records": test_malformed_records();
      "apb_config":        test_apb_config();
      "extremes":          test_extremes();
      "code_wrap":         test_code_wrap();
      "restart_rays":      test_restart_rays();
      "early_load":        test_early_load();
      "continuity":        test_continuity();
      "refused_epoch":     test_refused_epoch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
