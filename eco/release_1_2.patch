Release 1.2: a strobe refused while a swap is pending counts as an epoch error, and ID reads version 2.

diff --git a/design.json b/design.json
index 894d198..d3b5d84 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
    "+test=code_wrap",
    "+test=restart_rays",
    "+test=early_load",
-   "+test=continuity"
+   "+test=continuity",
+   "+test=refused_epoch"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/model/mpr_model.py b/model/mpr_model.py
index b625cd7..84d9879 100644
--- a/model/mpr_model.py
+++ b/model/mpr_model.py
@@ -13,6 +13,7 @@ SWAP_DELAY_FRAMES = 2
 
 DEFAULT_LANE_ENABLE = 0xFF
 DEFAULT_SHIFT = 12
+ERROR_COUNT_MAX = 255
 
 MASK_32 = (1 << 32) - 1
 ACCUMULATOR_BITS = 29
@@ -239,6 +240,11 @@ class FrameResult:
     word: int
     saturation: int
     sticky_saturation: int
+    epoch_errors: int = 0
+
+
+def count_error(count):
+    return min(count + 1, ERROR_COUNT_MAX)
 
 
 class Renderer:
@@ -258,6 +264,7 @@ class Renderer:
         self.shift = DEFAULT_SHIFT
         self.sticky_saturation = 0
         self.index_errors = 0
+        self.epoch_errors = 0
 
     def configure(self, lane_enable, shift):
         self.lane_enable = lane_enable & 0xFF
@@ -266,16 +273,22 @@ class Renderer:
     def clear_saturation(self, lanes):
         self.sticky_saturation &= ~lanes
 
+    def clear_errors(self):
+        self.index_errors = 0
+        self.epoch_errors = 0
+
     def write_record(self, record):
         record = as_record(record)
         if record.ray >= RAYS:
-            self.index_errors += 1
+            self.index_errors = count_error(self.index_errors)
             return
         self.pages[1 - self.active_page][record.ray] = record
 
     def strobe(self):
         if self.swap_frame is None:
             self.swap_frame = self.frame + SWAP_DELAY_FRAMES
+        else:
+            self.epoch_errors = count_error(self.epoch_errors)
 
     def swap_pages(self):
         self.active_page = 1 - self.active_page
@@ -328,19 +341,19 @@ class Renderer:
         return pack_word(samples), saturation
 
     def step(self, records=(), strobe=False):
-        """Render one frame; records are written in its window and a strobe is sampled in it."""
+        """Render one frame; records are written in its window, then strobe (a flag or a count of cycles) is sampled."""
         if self.swap_frame == self.frame:
             self.swap_pages()
 
         word, saturation = self.output_stage(self.render_slots())
         self.sticky_saturation |= saturation
-        result = FrameResult(self.segment, self.frame, word, saturation, self.sticky_saturation)
 
         for record in records:
             self.write_record(record)
-        if strobe:
+        for _ in range(int(strobe)):
             self.strobe()
 
+        result = FrameResult(self.segment, self.frame, word, saturation, self.sticky_saturation, self.epoch_errors)
         self.frame += 1
         return result
 
@@ -353,9 +366,11 @@ class Record:
     value: object
 
 
+# Cycles with the strobe high in the frame; all but an accepted first one are refused.
 @dataclass(frozen=True)
 class Strobe:
     frame: int
+    cycles: int = 1
 
 
 @dataclass(frozen=True)
@@ -371,6 +386,12 @@ class ClearSaturation:
     lanes: int
 
 
+# Applied before the frame's strobes, so a strobe in the clearing cycle counts after the clear.
+@dataclass(frozen=True)
+class ClearErrors:
+    frame: int
+
+
 @dataclass(frozen=True)
 class CoreReset:
     after_frame: int
@@ -408,9 +429,11 @@ def run_segment(renderer, events, last_frame):
                 renderer.configure(event.lane_enable, event.shift)
             elif isinstance(event, ClearSaturation):
                 renderer.clear_saturation(event.lanes)
+            elif isinstance(event, ClearErrors):
+                renderer.clear_errors()
         records = [event.value for event in frame_events if isinstance(event, Record)]
-        strobe = any(isinstance(event, Strobe) for event in frame_events)
-        results.append(renderer.step(records, strobe))
+        strobes = sum(event.cycles for event in frame_events if isinstance(event, Strobe))
+        results.append(renderer.step(records, strobes))
     return results
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 16c82ad..efb38e2 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,7 +3,9 @@ import unittest
 
 from ca_code import CODE_TABLE, first_chips_octal
 from mpr_model import (
+    ERROR_COUNT_MAX,
     QUARTER_WAVE,
+    ClearErrors,
     ClearSaturation,
     Configure,
     CoreReset,
@@ -279,5 +281,47 @@ class RenderTest(unittest.TestCase):
         self.assertEqual(after_reset[6].sticky_saturation, 0)
 
 
+class RefusedStrobeTest(unittest.TestCase):
+    def test_refused_strobes_counted(self):
+        # accepted in frame 4 with two more cycles held, refused in frame 5 (the swap frame),
+        # accepted again in frame 6 after the swap, refused in frame 7
+        first = lane_zero_record()
+        second = lane_zero_record(gains=[2000] + [0] * 8, restart=0)
+        events = [Record(3, first), Strobe(4, cycles=3), Strobe(5), Record(6, second),
+                  Strobe(6), Strobe(7, cycles=2), End(9)]
+        results = run(events)
+        self.assertEqual([result.epoch_errors for result in results],
+                         [0, 0, 0, 0, 2, 3, 3, 5, 5, 5])
+
+        # the refused strobes move neither swap: the first in frame 6, the second in frame 8
+        samples = [lane_sample(result) for result in results]
+        self.assertEqual(samples[6], (-125, 0))
+        self.assertEqual(samples[7], (-125, 0))
+        self.assertEqual(samples[8], (-250, -1))
+
+    def test_held_strobe_saturates(self):
+        # three frames held without a break: accepted in frames 4 and 6, refused in every other cycle
+        renderer = Renderer()
+        counts = [renderer.step(strobe={4: 100, 5: 100, 6: 100}.get(frame, 0)).epoch_errors for frame in range(8)]
+        self.assertEqual(counts[4], 99)
+        self.assertEqual(counts[5], 199)
+        self.assertEqual(counts[6], ERROR_COUNT_MAX)
+        self.assertEqual(counts[7], ERROR_COUNT_MAX)
+        self.assertEqual(renderer.swap_frame, 8)
+
+    def test_clear_meets_refused_strobe(self):
+        # the clear is applied before frame 6's strobes, so the first one counts after it
+        events = [Strobe(5, cycles=3), ClearErrors(6), Strobe(6, cycles=4), ClearErrors(8), End(9)]
+        results = run(events)
+        self.assertEqual([result.epoch_errors for result in results[5:]], [2, 4, 4, 0, 0])
+
+    def test_core_reset_clears_count_and_pending_swap(self):
+        events = [Strobe(4), Strobe(5, cycles=7), CoreReset(5), Strobe(0, cycles=3), End(3)]
+        results = run(events)
+        self.assertEqual(results[5].epoch_errors, 7)
+        after_reset = results[6:]
+        self.assertEqual([result.epoch_errors for result in after_reset], [2, 2, 2, 2])
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/rtl/mpr_apb.sv b/rtl/mpr_apb.sv
index b917ae0..77bad02 100644
--- a/rtl/mpr_apb.sv
+++ b/rtl/mpr_apb.sv
@@ -30,7 +30,7 @@ module mpr_apb #(
   localparam logic [9:0] STATUS_INDEX = 10'd3;
   localparam logic [9:0] SAT_INDEX = 10'd4;
   localparam logic [9:0] ERRORS_INDEX = 10'd5;
-  localparam logic [31:0] ID_VALUE = {24'h4D5052, 4'(LANES), 4'h1};
+  localparam logic [31:0] ID_VALUE = {24'h4D5052, 4'(LANES), 4'h2};
 
   // RESET LEAVES
   // Copy 1 is the pready port, low exactly in the cycles whose closing edge
diff --git a/rtl/mpr_stream.sv b/rtl/mpr_stream.sv
index 9fc4f08..c3fe026 100644
--- a/rtl/mpr_stream.sv
+++ b/rtl/mpr_stream.sv
@@ -85,11 +85,15 @@ module mpr_stream (
   // seen at a frame's last cycle arms at once, so the swap always falls on
   // the second frame start after that frame. The cycle before frame 0 is
   // still reset time, so a strobe sampled at its end is ignored.
+  // A strobe refused while a swap is pending counts as an epoch error. No
+  // beat is accepted then, so it never meets the incomplete-record error.
   logic strobe_taken;
+  logic strobe_refused;
   logic epoch_error;
 
   assign strobe_taken = prm_epoch && running && !pending;
-  assign epoch_error = strobe_taken && count_after != 2'd0;
+  assign strobe_refused = prm_epoch && pending;
+  assign epoch_error = strobe_refused || (strobe_taken && count_after != 2'd0);
 
   // NEXT STATE
   // The port stays closed through the write cycle too, so a record that
diff --git a/tb/mpr_tb.sv b/tb/mpr_tb.sv
index d60e2f3..f9328e7 100644
--- a/tb/mpr_tb.sv
+++ b/tb/mpr_tb.sv
@@ -110,6 +110,7 @@ module mpr_tb;
   int strobes_taken = 0;
   int strobes_ignored = 0;
   int strobes_in_reset = 0;
+  int refused_offered = 0;
 
   // $finish ends the run at the end of the time step, so the summary is printed once
   bit finished = 0;
@@ -206,6 +207,7 @@ module mpr_tb;
   longint       last_accept_edge = -1;
   longint       last_record_edge = -1;
   longint       last_strobe_edge = -1;
+  longint       refused_edges [$];
 
   // REFERENCE MODEL: PREDICTED FRAMES
   longint  predicted_sum   [8][LANES][2];
@@ -356,6 +358,7 @@ module mpr_tb;
     framing_events.delete();
     index_events.delete();
     epoch_events.delete();
+    refused_edges.delete();
     error_clear_time     = core_reset_time;
     error_clear_deadline = core_reset_time;
     code_unready_until   = now + 503.0 * clk_period;
@@ -464,8 +467,20 @@ module mpr_tb;
       return;
     end
     frame = frame_of(edge_count - 1);
+
+    // refused while a swap is pending, and never in the cycle of a beat or with a record incomplete
     if (swap_frame >= 0) begin
       strobes_ignored++;
+      if (beat_index != 0 || last_accept_edge == edge_count) begin
+        fail($sformatf("strobe refused at edge %0d (frame %0d cycle %0d) meets %s",
+                       edge_count, frame, cycle_of(edge_count - 1),
+                       beat_index != 0 ? "an incomplete record" : "an accepted beat"));
+      end
+      if (prm_valid === 1'b1) begin
+        refused_offered++;
+      end
+      epoch_events.push_back($realtime);
+      refused_edges.push_back(edge_count);
       return;
     end
     strobes_taken++;
@@ -1367,6 +1382,13 @@ module mpr_tb;
     epoch_cycles[edge_of(frame, cycle)] = 1'b1;
   endfunction
 
+  // Strobe present in count cycles from the one that begins at the given edge, one in every step.
+  function automatic void strobe_run(longint first_edge, int count, int step = 1);
+    for (int k = 0; k < count; k++) begin
+      epoch_cycles[first_edge + longint'(k * step)] = 1'b1;
+    end
+  endfunction
+
   // Waits for cycle 0 of the next frame, so that timed sequences start from a known cycle.
   task automatic next_frame(output int frame);
     wait_frame(current_frame() + 1);
@@ -1915,8 +1937,8 @@ module mpr_tb;
     end
     expect_event_counts(0, 0, 3);
 
-    // strobes close together: the second and the one in the last cycle before the swap are ignored,
-    // the one in the first cycle of the new epoch is taken
+    // strobes close together: the second and the one in the last cycle before the swap are refused
+    // and counted, the one in the first cycle of the new epoch is taken
     next_frame(frame);
     send_record(random_ray(indices[2]), edge_of(frame, 3));
     strobe_in(frame + 1, 50);
@@ -2420,6 +2442,217 @@ module mpr_tb;
     drain();
   endtask
 
+  // TEST: STROBES REFUSED WHILE A SWAP IS PENDING
+  function automatic void expect_refused(int count, string step);
+    if (refused_edges.size() != count) begin
+      fail($sformatf("test intent: %0d strobes refused by the end of %s, planned %0d", refused_edges.size(), step, count));
+    end
+  endfunction
+
+  task automatic test_refused_epoch();
+    record_t      rays [$];
+    record_t      record;
+    logic [383:0] bits;
+    int           frame;
+    int           counted;
+    int           first_refused;
+    int           run_refused;
+    int           earlier;
+    longint       release_cycle;
+    longint       call_edge;
+    longint       write_edge;
+    longint       target_edge;
+    longint       latency;
+    longint       issue_delay;
+
+    power_up();
+    apb_check(ADDR_ID);
+    rays = random_rays('{0, 95, 31});
+    wait_frame(4);
+    load_rays(rays);
+
+    // held for three cycles, once in the pending frame, in the swap cycle, then taken in the first cycle after the swap
+    foreach (rays[i]) begin
+      rays[i].restart = 1'b0;
+      rays[i].data    = ~rays[i].data;
+    end
+    rays.push_back(random_ray(64));
+    foreach (rays[i]) begin
+      send_record(rays[i]);
+    end
+    wait_stream_idle();
+    next_frame(frame);
+    strobe_run(edge_of(frame, 20), 3);
+    strobe_in(frame + 1, 50);
+    strobe_in(frame + 1, 99);
+    strobe_in(frame + 2, 0);
+
+    // a record offered through the second pending time, with refused strobes beside it
+    record = random_ray(12);
+    send_record(record, edge_of(frame + 2, 10));
+    strobe_run(edge_of(frame + 3, 40), 5);
+    wait_frame(frame + 2, 5);
+    if (active_since != frame + 2 || swap_frame != frame + 4) begin
+      fail($sformatf("test intent: swap in frame %0d and next due in %0d, planned %0d and %0d",
+                     active_since, swap_frame, frame + 2, frame + 4));
+    end
+    expect_active(64, 1'b1);
+    wait_swap();
+    if (active_since != frame + 4) begin
+      fail($sformatf("test intent: second swap in frame %0d, planned %0d", active_since, frame + 4));
+    end
+    wait_stream_idle();
+    strobe_now();
+    wait_swap();
+    expect_active(12, 1'b1);
+    expect_refused(9, "the single strobes");
+    wait_frames(14);
+    apb_check_exact(ADDR_ERRORS);
+
+    // a record cut by a taken strobe, held for three more cycles: the two kinds of epoch error in adjacent cycles
+    next_frame(frame);
+    bits = random_ray(13);
+    push_beat(bits[127:0], 1'b0, edge_of(frame, 10));
+    push_beat(bits[255:128], 1'b0, edge_of(frame, 10));
+    strobe_run(edge_of(frame, 30), 4);
+    wait_swap();
+    expect_event_counts(0, 0, 13);
+    wait_frames(14);
+    apb_check_exact(ADDR_ERRORS);
+
+    // held for six frames: taken every second frame start, refused in every other cycle, saturating at 255
+    send_record(random_ray(40));
+    wait_stream_idle();
+    next_frame(frame);
+    strobe_run(edge_of(frame, 0), 600);
+    wait_swap();
+    expect_refused(12 + 597, "the held strobe");
+    wait_frames(14);
+    apb_check_exact(ADDR_ERRORS);
+
+    // clear during strobes in every fifth cycle; the count after it tells when the core applied the clear
+    next_frame(frame);
+    first_refused = refused_edges.size();
+    strobe_run(edge_of(frame, 0), 240, 5);
+    wait_frame(frame, 2);
+    call_edge = edge_count;
+    apb_write(ADDR_ERRORS, 32'h0);
+    write_edge = edge_count;
+    wait_swap();
+    run_refused = refused_edges.size() - first_refused;
+    wait_frames(25);
+    apb_check(ADDR_ERRORS);
+    counted = int'(apb_read_data[23:16]);
+    if (counted == 0 || counted >= run_refused) begin
+      fail($sformatf("bench timing: %0d of %0d strobes counted after the clear, so it fell outside them", counted, run_refused));
+      latency = 500;
+    end else begin
+      latency = refused_edges[first_refused + run_refused - counted] - write_edge;
+    end
+    issue_delay = write_edge - call_edge;
+
+    // clear aimed at the middle of a strobe held through a whole pending time: it must meet a refused strobe,
+    // erase those before it and count each one from its own cycle on
+    next_frame(frame);
+    frame = frame + int'((latency + issue_delay) / FRAME_CYCLES) + 1;
+    first_refused = refused_edges.size();
+    strobe_run(edge_of(frame, 0), 200);
+    target_edge = edge_of(frame, 100);
+    wait_cycle(target_edge - latency - issue_delay);
+    apb_write(ADDR_ERRORS, 32'h0);
+    write_edge = edge_count;
+    wait_swap();
+    run_refused = refused_edges.size() - first_refused;
+    wait_frames(25);
+    apb_check(ADDR_ERRORS);
+    counted = int'(apb_read_data[23:16]);
+    if (run_refused != 199) begin
+      fail($sformatf("test intent: %0d strobes refused in one pending time, planned 199", run_refused));
+    end
+    if (counted == 0 || counted >= run_refused) begin
+      fail($sformatf("ERRORS epoch reads %0d after a clear inside %0d refused strobes, expected 1 to %0d",
+                     counted, run_refused, run_refused - 1));
+    end else begin
+      $display("NOTE clear applied at frame cycle %0d, %0d edges after the write",
+               cycle_of(refused_edges[first_refused + run_refused - counted] - 1) + 100 *
+               (frame_of(refused_edges[first_refused + run_refused - counted] - 1) - frame),
+               refused_edges[first_refused + run_refused - counted] - write_edge);
+    end
+    apb_write(ADDR_ERRORS, 32'h0);
+    wait_frames(25);
+    apb_check_exact(ADDR_ERRORS);
+
+    // APB reset in the middle of a pending time full of refused strobes; the first access reads ID
+    next_frame(frame);
+    strobe_run(edge_of(frame, 0), 200);
+    wait_frame(frame, 60);
+    apb_reset_then_access(1'b0, ADDR_ID, 32'h0, release_cycle);
+    if (release_cycle >= edge_of(frame + 1, 99)) begin
+      fail("test intent: APB reset ended after the strobe");
+    end
+    wait_swap();
+    wait_frames(25);
+    apb_check_exact(ADDR_ERRORS);
+    apb_check(ADDR_ID);
+
+    // core reset with a swap pending and the strobe held through it to frame 0 cycle 4:
+    // ignored in the reset and the cycle before frame 0, taken in frame 0 cycle 0, refused after
+    next_frame(frame);
+    strobe_in(frame, 0);
+    wait_frame(frame + 1, 20);
+    if (swap_frame < 0) begin
+      fail("test intent: no swap pending at the core reset");
+    end
+    earlier = strobes_in_reset;
+    core_reset(6, release_cycle);
+    strobe_run(edge_count, int'(release_cycle - edge_count) + 9);
+    wait_cycle(release_cycle);
+    #(clk_period * 0.2);
+    apb_check(ADDR_ID);
+    wait_core_out_of_reset();
+    wait_frame(2, 5);
+    if (strobes_in_reset - earlier != 10 || active_since != 2) begin
+      fail($sformatf("test intent: %0d strobes in the reset, swap in frame %0d, planned 10 and frame 2",
+                     strobes_in_reset - earlier, active_since));
+    end
+    expect_event_counts(0, 0, 4);
+
+    // The read bounds give a clear 20 ns of doubt and the frame-0 strobes fall inside it, so the count is compared here.
+    wait_frame(20);
+    apb_check(ADDR_ERRORS);
+    if (apb_read_data[23:16] != 8'd4) begin
+      fail($sformatf("ERRORS epoch reads %0d after the core reset, expected 4", apb_read_data[23:16]));
+    end
+
+    // core reset with a swap pending and the strobe held to the cycle before frame 0: nothing counted, no swap
+    next_frame(frame);
+    strobe_now();
+    wait_frames(1);
+    wait_frame(current_frame(), 50);
+    if (swap_frame < 0) begin
+      fail("test intent: no swap pending at the second core reset");
+    end
+    earlier = strobes_taken;
+    core_reset(5, release_cycle);
+    strobe_run(edge_count, int'(release_cycle - edge_count) + 4);
+    wait_cycle(release_cycle);
+    #(clk_period * 0.2);
+    apb_check(ADDR_ID);
+    wait_core_out_of_reset();
+    wait_frame(3, 5);
+    if (strobes_taken != earlier || swap_frame >= 0 || active_since >= 0) begin
+      fail("test intent: a strobe was taken after the second core reset");
+    end
+    expect_event_counts(0, 0, 0);
+    load_rays(rays);
+    wait_frames(14);
+    apb_check_exact(ADDR_ERRORS);
+    if (refused_offered == 0) begin
+      fail("test intent: no strobe refused while a beat was offered");
+    end
+    drain();
+  endtask
+
   // MAIN
   initial begin
     real limit_ns;
@@ -2462,6 +2695,7 @@ module mpr_tb;
       "restart_rays":      test_restart_rays();
       "early_load":        test_early_load();
       "continuity":        test_continuity();
+      "refused_epoch":     test_refused_epoch();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/mpr_tb_pkg.sv b/tb/mpr_tb_pkg.sv
index 6271d3f..a4576af 100644
--- a/tb/mpr_tb_pkg.sv
+++ b/tb/mpr_tb_pkg.sv
@@ -14,7 +14,7 @@ package mpr_tb_pkg;
   localparam logic [11:0] ADDR_STATUS  = 12'h00C;
   localparam logic [11:0] ADDR_SAT     = 12'h010;
   localparam logic [11:0] ADDR_ERRORS  = 12'h014;
-  localparam logic [31:0] ID_VALUE     = 32'h4D50_5281;
+  localparam logic [31:0] ID_VALUE     = 32'h4D50_5282;
 
   // RESET CONFIGURATION
   localparam logic [7:0] DEFAULT_LANE_EN = 8'hFF;
