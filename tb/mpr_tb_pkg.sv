package mpr_tb_pkg;

  // SIZES
  localparam int LANES        = 8;
  localparam int RAYS         = 96;
  localparam int FRAME_CYCLES = 100;
  localparam int CHIPS        = 1023;
  localparam int PRNS         = 32;

  // APB ADDRESSES
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_LANE_EN = 12'h004;
  localparam logic [11:0] ADDR_SCALE   = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_SAT     = 12'h010;
  localparam logic [11:0] ADDR_ERRORS  = 12'h014;
  localparam logic [31:0] ID_VALUE     = 32'h4D50_5282;

  // RESET CONFIGURATION
  localparam logic [7:0] DEFAULT_LANE_EN = 8'hFF;
  localparam logic [3:0] DEFAULT_SHIFT   = 4'd12;

  // RAY RECORD, BIT FOR BIT
  typedef struct packed {
    logic [2:0]       reserved;
    logic [6:0]       index;
    logic             restart;
    logic             enable;
    logic             data;
    logic [4:0]       prn;
    logic [27:0]      carrier_rate;
    logic [31:0]      code_rate;
    logic [8:0][11:0] gain;
    logic [8:0][21:0] delay;
  } record_t;

  // RAY STATE
  typedef struct packed {
    logic [41:0] code_phase;
    logic [31:0] carrier_phase;
    logic        bit_prev;
    logic        bit_current;
    logic        bit_next;
  } ray_state_t;

  // LANE SETTING OF ONE FRAME
  typedef struct packed {
    logic [7:0] lane_en;
    logic [3:0] shift;
  } setting_t;

  // G2 PHASE SELECTIONS, IS-GPS-200 TABLE 3-Ia
  localparam int G2_TAP_A [PRNS] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                     1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int G2_TAP_B [PRNS] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                     4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  // FIRST 10 CHIPS IN OCTAL, IS-GPS-200 TABLE 3-Ia
  localparam int FIRST_CHIPS_OCTAL [PRNS] = '{
    'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454,
    'o1626, 'o1504, 'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776,
    'o1156, 'o1467, 'o1633, 'o1715, 'o1746, 'o1763, 'o1063, 'o1706,
    'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453, 'o1625, 'o1712};

  function automatic logic [CHIPS-1:0] ca_code(int prn);
    logic [10:1]      g1;
    logic [10:1]      g2;
    logic [CHIPS-1:0] chips;
    logic             feedback1;
    logic             feedback2;
    g1 = '1;
    g2 = '1;
    for (int i = 0; i < CHIPS; i++) begin
      chips[i] = g1[10] ^ g2[G2_TAP_A[prn]] ^ g2[G2_TAP_B[prn]];
      feedback1 = g1[3] ^ g1[10];
      feedback2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      g1 = {g1[9:1], feedback1};
      g2 = {g2[9:1], feedback2};
    end
    return chips;
  endfunction

  // QUARTER-WAVE TABLE
  function automatic int quarter_wave(int m);
    real pi;
    pi = 3.14159265358979323846;
    return int'($floor(511.0 * $sin(2.0 * pi * (real'(m) + 0.5) / 1024.0) + 0.5));
  endfunction

  // SHIFT, ROUND HALF UP, SATURATE
  function automatic logic [15:0] scale_output(longint sum, int shift, output bit saturated);
    longint rounded;
    rounded = sum;
    if (shift > 0) begin
      rounded = sum + (longint'(1) << (shift - 1));
    end
    rounded = rounded >>> shift;
    saturated = 1'b0;
    if (rounded > 32767) begin
      rounded   = 32767;
      saturated = 1'b1;
    end
    if (rounded < -32768) begin
      rounded   = -32768;
      saturated = 1'b1;
    end
    return 16'(rounded);
  endfunction

  // BENCH RANDOM NUMBERS
  // The bench keeps its own generator so that a reseeded $urandom cannot move a test.
  class bench_random;
    logic [63:0] state;

    function new(string seed);
      state = 64'h9E37_79B9_7F4A_7C15;
      for (int i = 0; i < seed.len(); i++) begin
        state = state ^ 64'(seed[i]);
        void'(next());
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function logic flip();
      logic [63:0] value;
      value = next();
      return value[40];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    // ordinary ray: C/A chip rate with Doppler, element delays within a chip
    function record_t ray(int index);
      record_t record;
      record = record_t'({next(), next(), next(), next(), next(), next()});
      record.reserved     = 3'b000;
      record.index        = 7'(index);
      record.enable       = 1'b1;
      record.restart      = flip();
      record.data         = flip();
      record.prn          = 5'(range(0, 31));
      record.code_rate    = 32'(439375154 + range(-40000, 40000));
      record.carrier_rate = 28'(range(-2147484, 2147484));
      for (int e = 0; e < LANES; e++) begin
        if (flip()) begin
          record.delay[e] = 22'(range(-4096, 4096));
        end
      end
      return record;
    endfunction
  endclass

endpackage
