// Multipath ray renderer for eight antenna element lanes.
module mpr #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                prm_valid,
  input  logic [127:0]        prm_data,
  input  logic                prm_last,
  output logic                prm_ready,
  input  logic                prm_epoch,
  output logic                smp_valid,
  output logic [32*LANES-1:0] smp_data,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  input  logic                scan_en,
  input  logic [9:0]          scan_in,            // stitched after placement
  output logic [9:0]          scan_out
);

  // RESET TREES
  logic       core_root_n;
  logic [4:0] core_branch_n;      // stream, render (3), crossings
  logic [1:0] apb_branch_n;       // register file, crossings

  mpr_reset_tree #(
    .BRANCHES (5)
  ) u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .root_n   (core_root_n),
    .branch_n (core_branch_n)
  );

  mpr_reset_tree #(
    .BRANCHES (2)
  ) u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .root_n   (),
    .branch_n (apb_branch_n)
  );

  // PARAMETER STREAM
  // The root register closes the port at once. The stream's own registers
  // see the reset three edges later, so the beat and strobe inputs are
  // masked by the root as well, and nothing is taken in between.
  logic         stream_ready;
  logic [6:0]   stream_cycle;
  logic         prm_wr_en;
  logic [7:0]   prm_wr_addr;
  logic [383:0] prm_wr_data;
  logic         active_page;
  logic [95:0]  ray_written;
  logic         first_frame;
  logic         err_clear;
  logic [23:0]  err_counts;

  assign prm_ready = core_root_n && stream_ready;

  mpr_stream u_stream (
    .clk          (clk),
    .rst_n        (core_branch_n[0]),
    .scan_en      (scan_en),
    .prm_valid    (prm_valid && core_root_n),
    .prm_data     (prm_data),
    .prm_last     (prm_last),
    .prm_epoch    (prm_epoch && core_root_n),
    .ready        (stream_ready),
    .stream_cycle (stream_cycle),
    .prm_wr_en    (prm_wr_en),
    .prm_wr_addr  (prm_wr_addr),
    .prm_wr_data  (prm_wr_data),
    .active_page  (active_page),
    .ray_written  (ray_written),
    .first_frame  (first_frame),
    .err_clear    (err_clear),
    .err_counts   (err_counts)
  );

  // RENDER
  logic [LANES-1:0] cfg_lane_en;
  logic [3:0]       cfg_shift;
  logic [LANES-1:0] sat_clear;
  logic [LANES-1:0] sat_sticky;
  logic             code_ready;

  mpr_render #(
    .LANES (LANES)
  ) u_render (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_branch_n[3:1]),
    .stream_cycle (stream_cycle),
    .prm_wr_en    (prm_wr_en),
    .prm_wr_addr  (prm_wr_addr),
    .prm_wr_data  (prm_wr_data),
    .active_page  (active_page),
    .ray_written  (ray_written),
    .first_frame  (first_frame),
    .cfg_lane_en  (cfg_lane_en),
    .cfg_shift    (cfg_shift),
    .sat_clear    (sat_clear),
    .sat_sticky   (sat_sticky),
    .code_ready   (code_ready),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data)
  );

  // APB REGISTERS
  logic [LANES-1:0] lane_en;
  logic [3:0]       scale;
  logic             config_write;
  logic [LANES-1:0] sat_clear_request;
  logic             err_clear_request;
  logic             config_busy;
  logic             status_code_ready;
  logic [LANES-1:0] status_sat;
  logic [23:0]      status_errors;

  mpr_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk              (pclk),
    .rst_n             (apb_branch_n[0]),
    .scan_en           (scan_en),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .lane_en           (lane_en),
    .scale             (scale),
    .config_write      (config_write),
    .sat_clear_request (sat_clear_request),
    .err_clear_request (err_clear_request),
    .config_busy       (config_busy),
    .code_ready        (status_code_ready),
    .sat_status        (status_sat),
    .error_counts      (status_errors)
  );

  // CROSSINGS
  mpr_cdc #(
    .LANES (LANES)
  ) u_cdc (
    .pclk              (pclk),
    .apb_rst_n         (apb_branch_n[1]),
    .clk               (clk),
    .core_rst_n        (core_branch_n[4]),
    .lane_en           (lane_en),
    .scale             (scale),
    .config_write      (config_write),
    .sat_clear_request (sat_clear_request),
    .err_clear_request (err_clear_request),
    .config_busy       (config_busy),
    .status_code_ready (status_code_ready),
    .status_sat        (status_sat),
    .status_errors     (status_errors),
    .cfg_lane_en       (cfg_lane_en),
    .cfg_shift         (cfg_shift),
    .sat_clear         (sat_clear),
    .err_clear         (err_clear),
    .code_ready        (code_ready),
    .sat_sticky        (sat_sticky),
    .err_counts        (err_counts)
  );

  // SCAN
  assign scan_out = 10'd0;

endmodule
