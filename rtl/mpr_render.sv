// Render core with the sequencer, code generator, element lanes, SRAMs and sample port.
module mpr_render #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                scan_en,        // clock gate test enable
  input  logic [2:0]          rst_n,          // middle-level reset branches: render, north and south lanes
  // stream
  output logic [6:0]          stream_cycle,   // frame cycle, 99 during reset
  input  logic                prm_wr_en,      // frame cycles 96 to 99 only
  input  logic [7:0]          prm_wr_addr,    // {page, ray[6:0]}
  input  logic [383:0]        prm_wr_data,
  input  logic                active_page,
  input  logic [95:0]         ray_written,
  input  logic                first_frame,
  // configuration
  input  logic [LANES-1:0]    cfg_lane_en,
  input  logic [3:0]          cfg_shift,
  input  logic [LANES-1:0]    sat_clear,
  output logic [LANES-1:0]    sat_sticky,
  output logic                code_ready,
  // sample port
  output logic                smp_valid,
  output logic [32*LANES-1:0] smp_data
);

  // RESET
  // Branch 0 feeds the sequencer, the code generator and the port; branch 1 the lanes.
  logic reset_n;

  mpr_reset_leaf #(
    .COPIES (1)
  ) u_reset_leaf (
    .clk      (clk),
    .branch_n (rst_n[0]),
    .rst_n    (reset_n)
  );

  // CODE GENERATOR
  logic        code_write;
  logic        code_odd;
  logic [7:0]  code_address;
  logic [63:0] code_word;

  mpr_codegen u_codegen (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_branch (rst_n[0]),
    .write        (code_write),
    .odd          (code_odd),
    .address      (code_address),
    .word         (code_word),
    .ready        (code_ready)
  );

  // SEQUENCER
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
  logic                   word_done;
  logic                   output_window;

  assign state_write_data[127:77] = '0;

  mpr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                 (clk),
    .reset_branch        (rst_n[0]),
    .stream_cycle        (stream_cycle),
    .prm_wr_en           (prm_wr_en),
    .prm_wr_addr         (prm_wr_addr),
    .active_page         (active_page),
    .ray_written         (ray_written),
    .first_frame         (first_frame),
    .cfg_lane_en         (cfg_lane_en),
    .cfg_shift           (cfg_shift),
    .code_write          (code_write),
    .code_odd            (code_odd),
    .code_address        (code_address),
    .code_ready          (code_ready),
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
  // Beat b of a record is row {page, ray} of macro b.
  mpr_ram_256x128 u_prm0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (prm_enable),
    .write       (prm_wr_en),
    .address     (prm_address),
    .write_data  (prm_wr_data[127:0]),
    .read_data   (prm_read_data[127:0])
  );

  mpr_ram_256x128 u_prm1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (prm_enable),
    .write       (prm_wr_en),
    .address     (prm_address),
    .write_data  (prm_wr_data[255:128]),
    .read_data   (prm_read_data[255:128])
  );

  mpr_ram_256x128 u_prm2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (prm_enable),
    .write       (prm_wr_en),
    .address     (prm_address),
    .write_data  (prm_wr_data[383:256]),
    .read_data   (prm_read_data[383:256])
  );

  // STATE BANKS
  mpr_ram_128x64 u_state_a_lo (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (state_a_enable),
    .write       (state_a_write),
    .address     (state_a_address),
    .write_data  (state_write_data[63:0]),
    .read_data   (state_a_read_data[63:0])
  );

  mpr_ram_128x64 u_state_a_hi (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (state_a_enable),
    .write       (state_a_write),
    .address     (state_a_address),
    .write_data  (state_write_data[127:64]),
    .read_data   (state_a_read_data[127:64])
  );

  mpr_ram_128x64 u_state_b_lo (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (state_b_enable),
    .write       (state_b_write),
    .address     (state_b_address),
    .write_data  (state_write_data[63:0]),
    .read_data   (state_b_read_data[63:0])
  );

  mpr_ram_128x64 u_state_b_hi (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (state_b_enable),
    .write       (state_b_write),
    .address     (state_b_address),
    .write_data  (state_write_data[127:64]),
    .read_data   (state_b_read_data[127:64])
  );

  // CODE MACROS
  mpr_ram_256x64 u_code_even (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (code_even_enable),
    .write       (code_even_write),
    .address     (code_even_address),
    .write_data  (code_word),
    .read_data   (code_even_read_data)
  );

  mpr_ram_256x64 u_code_odd (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (code_odd_enable),
    .write       (code_odd_write),
    .address     (code_odd_address),
    .write_data  (code_word),
    .read_data   (code_odd_read_data)
  );

  // LANES
  logic [LANES-1:0][31:0] lane_sample;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mpr_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset_branch  (rst_n[1 + 2 * lane / LANES]),
      .delay         (lane_delay[lane]),
      .gain          (lane_gain[lane]),
      .code_sum      (lane_code[lane]),
      .carrier       (lane_carrier[lane]),
      .active        (lane_active[lane]),
      .first_slot    (lane_first[lane]),
      .window        (lane_window[lane]),
      .frame_enable  (lane_enable[lane]),
      .frame_shift   (frame_shift),
      .output_window (output_window),
      .word_done     (word_done),
      .sat_clear     (sat_clear[lane]),
      .sat_sticky    (sat_sticky[lane]),
      .sample        (lane_sample[lane])
    );
  end

  // SAMPLE PORT
  // smp_data loads once a frame, with smp_valid; the gate is forced open during reset.
  logic port_clk;

  mpr_icg u_port_gate (
    .clk         (clk),
    .enable      (word_done | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    smp_data <= lane_sample;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= word_done;
    end
  end

endmodule
