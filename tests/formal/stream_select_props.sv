// Properties of the stream's write select, bound into mpr_stream.
module stream_select_props (
  input logic             clk,
  input logic             ready,
  input logic             full,
  input logic             prm_wr_en,
  input logic             prm_valid,
  input logic             prm_last,
  input logic [127:0]     prm_data,
  input logic [2:0][127:0] record,
  input logic             record_taken,
  input logic             full_next,
  input logic             write_next,
  input logic             window_ahead,
  input logic             last_beat_ready,
  input logic             held_waiting
);

  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  // reset state at the first cycle
  always_comb begin
    if (start) begin
      assume (!ready && !full);
    end
  end

  // the select as release 1.2 built it, behind record_taken
  logic [3:0] block_then;

  assign block_then = record_taken ? prm_data[124:121] : record[2][124:121];

  always_comb begin
    assert (!(ready && full));
    for (int block = 0; block < 12; block++) begin
      assert ((write_next && block_then == 4'(block)) ==
              (window_ahead && ((prm_valid && prm_last && last_beat_ready && prm_data[124:121] == 4'(block))
                                || (held_waiting && record[2][124:121] == 4'(block)))));
    end
  end

endmodule

bind mpr_stream stream_select_props u_props (.*);
