// Parameter stream: record assembly, written flags and the epoch page swap.
module mpr_stream (
  input  logic         clk,
  input  logic         rst_n,          // middle-level reset branch
  input  logic         scan_en,
  input  logic         prm_valid,
  input  logic [127:0] prm_data,
  input  logic         prm_last,
  input  logic         prm_epoch,
  output logic         ready,
  input  logic [6:0]   stream_cycle,
  output logic         prm_wr_en,
  output logic [7:0]   prm_wr_addr,
  output logic [383:0] prm_wr_data,
  output logic         active_page,
  output logic [95:0]  ray_written,
  output logic         first_frame,
  input  logic         err_clear,
  output logic [23:0]  err_counts
);

  localparam int RAYS = 96;
  localparam int GROUPS = 12;
  localparam int GROUP_RAYS = RAYS / GROUPS;
  localparam int BLOCKS = RAYS / 8;
  localparam int LEAF_ERRORS = GROUPS;
  localparam int LEAF_CONTROL = GROUPS + 1;
  localparam int LEAF_WRITE = GROUPS + 2;
  localparam int LEAVES = GROUPS + 3;

  // RESET LEAVES
  // Leaf g resets the flags of ray group g and its swap copy.
  logic [LEAVES-1:0] leaf_n;

  mpr_reset_leaf #(
    .COPIES (LEAVES)
  ) u_leaf (
    .clk      (clk),
    .branch_n (rst_n),
    .rst_n    (leaf_n)
  );

  // FRAME POSITION
  logic frame_end;           // next edge starts a frame
  logic swap_ahead;          // next cycle is the last of the frame
  logic window_ahead;        // next cycle is a write-window cycle

  assign frame_end = stream_cycle == 7'd99;
  assign swap_ahead = stream_cycle == 7'd98;
  assign window_ahead = stream_cycle >= 7'd95 && stream_cycle <= 7'd98;

  // BEAT ACCEPTANCE
  logic [1:0] beat_count;    // beats held of the record being assembled
  logic       full;          // complete record waits for the window
  logic       pending;       // swap pending
  logic       armed;         // swap at the end of this frame
  logic       running;       // low in the first cycle out of reset
  logic       swap;          // last cycle before the swap edge

  logic       accept;
  logic       complete;
  logic       index_bad;
  logic       record_taken;
  logic       index_error;
  logic       framing_error;
  logic [1:0] count_after;

  assign accept = prm_valid && ready;
  assign complete = accept && beat_count == 2'd2 && prm_last;
  assign index_bad = prm_data[124] && prm_data[123];    // index above 95
  assign record_taken = complete && !index_bad;
  assign index_error = complete && index_bad;

  always_comb begin
    framing_error = 1'b0;
    count_after = beat_count;
    if (accept) begin
      framing_error = prm_last ? beat_count != 2'd2 : beat_count == 2'd2;
      count_after = prm_last || beat_count == 2'd2 ? 2'd0 : beat_count + 2'd1;
    end
  end

  // EPOCH STROBE
  // The strobe belongs to the frame of the cycle in which it is sampled. One
  // seen at a frame's last cycle arms at once, so the swap always falls on
  // the second frame start after that frame. The cycle before frame 0 is
  // still reset time, so a strobe sampled at its end is ignored.
  // A strobe refused while a swap is pending counts as an epoch error. No
  // beat is accepted then, so it never meets the incomplete-record error.
  logic strobe_taken;
  logic strobe_refused;
  logic epoch_error;

  assign strobe_taken = prm_epoch && running && !pending;
  assign strobe_refused = prm_epoch && pending;
  assign epoch_error = strobe_refused || (strobe_taken && count_after != 2'd0);

  // NEXT STATE
  // The port stays closed through the write cycle too, so a record that
  // completes inside the window is never followed by a second one there.
  logic full_next;
  logic pending_next;
  logic armed_next;
  logic swap_next;
  logic write_next;

  assign full_next = record_taken || (full && !prm_wr_en);
  assign pending_next = strobe_taken || (pending && !swap);
  assign armed_next = strobe_taken ? frame_end : pending && !swap && (armed || frame_end);
  assign swap_next = pending_next && armed_next && swap_ahead;
  assign write_next = full_next && window_ahead;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!leaf_n[LEAF_CONTROL]) begin
      beat_count <= 2'd0;
      full <= 1'b0;
      ready <= 1'b0;
      pending <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
      swap <= 1'b0;
      prm_wr_en <= 1'b0;
      active_page <= 1'b0;
      first_frame <= 1'b0;
    end else begin
      beat_count <= strobe_taken ? 2'd0 : count_after;
      full <= full_next;
      ready <= !full_next && !pending_next;
      pending <= pending_next;
      armed <= armed_next;
      running <= 1'b1;
      swap <= swap_next;
      prm_wr_en <= write_next;
      if (swap) begin
        active_page <= !active_page;
      end
      if (swap) begin
        first_frame <= 1'b1;
      end else if (frame_end) begin
        first_frame <= 1'b0;
      end
    end
  end

  // RECORD BUFFER
  // One gate per beat position, so a beat is captured without a hold mux.
  logic [2:0][127:0] record;

  for (genvar beat = 0; beat < 3; beat++) begin : g_beat
    logic         beat_clock;
    logic [127:0] beat_data;

    mpr_icg u_gate (
      .clk         (clk),
      .enable      ((accept && beat_count == 2'(beat)) || !leaf_n[LEAF_CONTROL]),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_data <= prm_data;
    end

    assign record[beat] = beat_data;
  end

  assign prm_wr_data = record;
  assign prm_wr_addr = {!active_page, record[2][124:118]};

  // WRITE SELECT
  // The ray index is split into a registered block select (ray / 8, high in
  // the write cycle only) and a decode of the low bits, so no register
  // reaches all 96 flags.
  logic [BLOCKS-1:0] write_block;
  logic [7:0]        ray_low;
  logic [RAYS-1:0]   ray_set;

  // The select is built from the beat as it arrives, next to the held
  // record, and not from a mux behind record_taken: the port paths then pass
  // three gates. A record is taken only while ready is high, and ready is
  // low whenever a record is held (full), so the two terms never meet. A
  // block below BLOCKS also has an index below 96.
  logic last_beat_ready;     // a last beat now completes a record
  logic held_waiting;        // a held record is not written yet

  assign last_beat_ready = ready && beat_count == 2'd2;
  assign held_waiting = full && !prm_wr_en;

  always_ff @(posedge clk) begin
    for (int block = 0; block < BLOCKS; block++) begin
      if (!leaf_n[LEAF_WRITE]) begin
        write_block[block] <= 1'b0;
      end else begin
        write_block[block] <= window_ahead && ((prm_valid && prm_last && last_beat_ready && prm_data[124:121] == 4'(block))
                                               || (held_waiting && record[2][124:121] == 4'(block)));
      end
    end
  end

  always_comb begin
    for (int low = 0; low < 8; low++) begin
      ray_low[low] = record[2][120:118] == 3'(low);
    end
  end

  always_comb begin
    for (int ray = 0; ray < RAYS; ray++) begin
      ray_set[ray] = write_block[ray / 8] && ray_low[ray % 8];
    end
  end

  // WRITTEN FLAGS
  // The flags are kept by role: ray_written is the active page and
  // shadow_written the page being filled. At the swap the shadow flags move
  // to the active side and the shadow side clears, one swap copy per group.
  (* keep *) logic [GROUPS-1:0] swap_group;
  logic [RAYS-1:0]              shadow_written;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (!leaf_n[group]) begin
        swap_group[group] <= 1'b0;
      end else begin
        swap_group[group] <= swap_next;
      end
    end
  end

  // A group's flags change only at a swap or a record write to one of its
  // rays (its write block), so each group is clocked only then.
  for (genvar group = 0; group < GROUPS; group++) begin : g_flags
    logic flag_clock;

    mpr_icg u_gate (
      .clk         (clk),
      .enable      (swap_group[group] || write_block[group] || !leaf_n[group]),
      .test_enable (scan_en),
      .gated_clk   (flag_clock)
    );

    always_ff @(posedge flag_clock) begin
      for (int ray = group * GROUP_RAYS; ray < (group + 1) * GROUP_RAYS; ray++) begin
        if (!leaf_n[group]) begin
          shadow_written[ray] <= 1'b0;
          ray_written[ray] <= 1'b0;
        end else if (swap_group[group]) begin
          shadow_written[ray] <= 1'b0;
          ray_written[ray] <= shadow_written[ray] || ray_set[ray];
        end else begin
          shadow_written[ray] <= shadow_written[ray] || ray_set[ray];
        end
      end
    end
  end

  // ERROR COUNTERS
  // An error in the clearing cycle counts after the clear.
  function automatic logic [7:0] error_count(input logic [7:0] count, input logic error_seen, input logic clear);
    if (clear) begin
      return {7'd0, error_seen};
    end
    if (error_seen && count != 8'hFF) begin
      return count + 8'd1;
    end
    return count;
  endfunction

  logic [7:0] framing_count;
  logic [7:0] index_count;
  logic [7:0] epoch_count;

  always_ff @(posedge clk) begin
    if (!leaf_n[LEAF_ERRORS]) begin
      framing_count <= 8'd0;
      index_count <= 8'd0;
      epoch_count <= 8'd0;
    end else begin
      framing_count <= error_count(framing_count, framing_error, err_clear);
      index_count <= error_count(index_count, index_error, err_clear);
      epoch_count <= error_count(epoch_count, epoch_error, err_clear);
    end
  end

  assign err_counts = {epoch_count, index_count, framing_count};

endmodule
