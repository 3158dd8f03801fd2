// APB register file with zero wait states.
module mpr_apb #(
  parameter int LANES = 8
) (
  input  logic             pclk,
  input  logic             rst_n,              // middle-level reset branch
  input  logic             scan_en,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic [LANES-1:0] lane_en,
  output logic [3:0]       scale,
  output logic             config_write,       // write to LANE_EN, SCALE, SAT or ERRORS
  output logic [LANES-1:0] sat_clear_request,
  output logic             err_clear_request,
  input  logic             config_busy,
  input  logic             code_ready,
  input  logic [LANES-1:0] sat_status,
  input  logic [23:0]      error_counts
);

  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] LANE_EN_INDEX = 10'd1;
  localparam logic [9:0] SCALE_INDEX = 10'd2;
  localparam logic [9:0] STATUS_INDEX = 10'd3;
  localparam logic [9:0] SAT_INDEX = 10'd4;
  localparam logic [9:0] ERRORS_INDEX = 10'd5;
  localparam logic [31:0] ID_VALUE = {24'h4D5052, 4'(LANES), 4'h2};

  // RESET LEAVES
  // Copy 1 is the pready port, low exactly in the cycles whose closing edge
  // resets the register file.
  logic [1:0] leaf_n;

  mpr_reset_leaf #(
    .COPIES (2)
  ) u_leaf (
    .clk      (pclk),
    .branch_n (rst_n),
    .rst_n    (leaf_n)
  );

  assign pready = leaf_n[1];

  // ADDRESS DECODE
  logic [9:0] register_index;
  logic       access_error;
  logic       write_access;
  logic       write_lane_en;
  logic       write_scale;
  logic       write_sat;
  logic       write_errors;

  assign register_index = paddr[11:2];
  assign access_error = register_index > ERRORS_INDEX || (pwrite && (register_index == ID_INDEX || register_index == STATUS_INDEX));
  assign write_access = psel && penable && pwrite && !access_error;
  assign write_lane_en = write_access && register_index == LANE_EN_INDEX;
  assign write_scale = write_access && register_index == SCALE_INDEX;
  assign write_sat = write_access && register_index == SAT_INDEX;
  assign write_errors = write_access && register_index == ERRORS_INDEX;

  assign config_write = write_lane_en || write_scale || write_sat || write_errors;
  assign sat_clear_request = write_sat ? pwdata[LANES-1:0] : '0;
  assign err_clear_request = write_errors;

  // CONFIGURATION REGISTERS
  logic lane_clock;
  logic scale_clock;

  mpr_icg u_lane_gate (
    .clk         (pclk),
    .enable      (write_lane_en || !leaf_n[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  mpr_icg u_scale_gate (
    .clk         (pclk),
    .enable      (write_scale || !leaf_n[0]),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (!leaf_n[0]) begin
      lane_en <= '1;
    end else begin
      lane_en <= pwdata[LANES-1:0];
    end
  end

  always_ff @(posedge scale_clock) begin
    if (!leaf_n[0]) begin
      scale <= 4'hC;
    end else begin
      scale <= pwdata[3:0];
    end
  end

  // READ DATA
  // prdata and pslverr are registered in every selected cycle and carry no
  // reset, so an access phase held over an APB reset still completes with
  // the values read after it.
  logic [31:0] read_value;

  always_comb begin
    case (register_index)
      ID_INDEX:      read_value = ID_VALUE;
      LANE_EN_INDEX: read_value = 32'(lane_en);
      SCALE_INDEX:   read_value = 32'(scale);
      STATUS_INDEX:  read_value = {30'd0, config_busy, code_ready};
      SAT_INDEX:     read_value = 32'(sat_status);
      ERRORS_INDEX:  read_value = {8'd0, error_counts};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    prdata <= psel && !pwrite && !access_error ? read_value : 32'd0;
    pslverr <= psel && access_error;
  end

endmodule
