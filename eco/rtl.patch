diff -ruN a/rtl/area_est/area_est.sv b/rtl/area_est/area_est.sv
--- a/rtl/area_est/area_est.sv
+++ b/rtl/area_est/area_est.sv
@@ -131,6 +131,7 @@
   logic [31:0] snapshot_noise;
   logic [3:0]  snapshot_subframe;
   logic [1:0]  snapshot_count;
+  logic [3:0]  snapshot_number;
 
   area_registers u_registers (
     .clk               (clk),
@@ -148,6 +149,7 @@
     .snapshot_noise    (snapshot_noise),
     .snapshot_subframe (snapshot_subframe),
     .snapshot_count    (snapshot_count),
+    .snapshot_number   (snapshot_number),
     .symbol_sent       (comb_sop),
     .area_enable       (area_enable),
     .area_id           (area_id),
@@ -188,7 +190,8 @@
     .snapshot_power    (snapshot_power),
     .snapshot_noise    (snapshot_noise),
     .snapshot_subframe (snapshot_subframe),
-    .snapshot_count    (snapshot_count)
+    .snapshot_count    (snapshot_count),
+    .snapshot_number   (snapshot_number)
   );
 
   // channel grid
diff -ruN a/rtl/area_est/area_pilot.sv b/rtl/area_est/area_pilot.sv
--- a/rtl/area_est/area_pilot.sv
+++ b/rtl/area_est/area_pilot.sv
@@ -31,7 +31,8 @@
   output logic [31:0]           snapshot_power,
   output logic [31:0]           snapshot_noise,
   output logic [3:0]            snapshot_subframe,
-  output logic [1:0]            snapshot_count
+  output logic [1:0]            snapshot_count,
+  output logic [3:0]            snapshot_number
 );
 
   localparam int E = EST_BITS;
@@ -42,7 +43,7 @@
   logic burst_start;
   logic start_odd;
   logic open;
-  logic end_pending;
+  logic ended;
   logic odd_pattern;
   logic parity;
   logic take;
@@ -207,7 +208,7 @@
   logic               step_valid;
 
   // the last pilot repeats itself as ls[600]
-  assign flush = (open | end_pending) & (ls_count == PILOTS) & ~flushed;
+  assign flush = (open | ended) & (ls_count == PILOTS) & ~flushed;
   assign shift = (descrambled & (ls_count != 10'd0)) | flush;
 
   // each stage clears for a new burst in the cycle before the burst's first
@@ -524,12 +525,9 @@
   logic [11:0] noise_commit_low;
   logic [11:0] noise_commit_middle;
   logic [7:0]  noise_commit_top;
-  logic [2:0]  commit_step;
   logic [1:0]  good_count;
   logic        idle;
-  logic        commit_now;
   logic        snapshot_due;
-  logic        frame_snapshot;
 
   assign idle = ~((held_count != 2'd0) | descrambled | flush | step_valid | smooth_valid
                 | resolve_valid | square_valid | term_valid | (|carry_valid));
@@ -602,61 +600,61 @@
     end
   end
 
-  // end of burst: drain, commit, then the snapshot after pilot 10
-  // an end goes before a start or a frame in the same cycle, and the ended
-  // burst keeps its own attributes, so the next burst can start at once
+  // end of burst and frame
+  // A good burst commits ten cycles after its end, when its sums are complete
+  // (a burst that starts in the cycle of the end clears them one cycle later),
+  // and its snapshot comes four cycles after the commit, when the carries have
+  // reached the top of the totals. Good bursts are 1,200 cycles long, so one
+  // is committed at a time. Other ends and frames add nothing, and their
+  // snapshots are taken at once, or, behind a good burst, after its snapshot.
+  localparam logic [3:0] COMMIT_WAIT = 4'd9;
+
   logic       end_taken;
-  logic       end_first;
-  logic       frame_waiting;
+  logic       good_taken;
+  logic       ten_taken;
+  logic       good_pending;
+  logic [3:0] good_wait;
+  logic       good_snapshot;
+  logic [3:0] commit_step;
+  logic       behind;
+  logic       event_now;
+  logic       later_ten;
+  logic [3:0] later_count;
+  logic [3:0] later_subframe;
+  logic       later_now;
+  logic       ten_now;
   logic       frame_now;
-  logic       closing_good;
-  logic       closing_cut;
-  logic       closing_ten;
-  logic [3:0] closing_subframe;
-  logic [2:0] ten_step;
   logic [3:0] totals_subframe;
-  logic       drained;
-  logic       step_busy;
-  logic       snapshot_busy;
-
-  // once a new burst has started, its pilots keep the pipeline busy, so a good
-  // ended burst commits when its sums are complete and about to be cleared
-  // (start_step 9), and a bad one has nothing to wait for
-  assign drained = idle | (closing_cut & (~closing_good | start_step[9]));
-  assign step_busy = (|commit_step) | snapshot_due;
-  assign snapshot_busy = (|ten_step) | snapshot_due;
-  assign commit_now = end_pending & drained & ~snapshot_busy & (end_first | ~frame_waiting);
-  assign end_taken = end_pulse & open & (~end_pending | commit_now);
 
-  // a frame waits for the ends before it and their snapshot
-  always_comb begin
-    if (frame_waiting) begin
-      frame_now = ~(end_pending & end_first) & ~step_busy;
-    end else begin
-      frame_now = frame_pulse & ~end_taken & ~end_pending & ~step_busy;
-    end
-  end
-
-  assign frame_snapshot = frame_now & (good_count != 2'd0);
-  assign commit = commit_now & closing_good;
-  assign snapshot = snapshot_due | frame_snapshot;
+  assign end_taken = end_pulse & open;
+  assign good_taken = end_taken & end_good;
+  assign ten_taken = end_taken & ~end_good & open_ten;
+  assign commit = good_pending & (good_wait == COMMIT_WAIT);
+
+  // a pilot-10 end or a frame behind a good burst calls for its snapshot,
+  // and each pilot-10 end after that one gives an empty snapshot
+  assign behind = good_pending | (|commit_step);
+  assign event_now = ten_taken | frame_pulse;
+  assign later_ten = behind & ten_taken & good_snapshot;
+  assign snapshot_due = commit_step[3] & (good_snapshot | event_now);
+
+  // the empty snapshots are taken together, with any end or frame of the cycle
+  assign later_now = ~behind & (later_count != 4'd0);
+  assign ten_now = ~behind & ten_taken;
+  assign frame_now = ~behind & ~good_taken & frame_pulse & ~ten_taken & (good_count != 2'd0);
+  assign snapshot = snapshot_due | later_now | ten_now | frame_now;
+  assign snapshot_number = (later_now ? later_count : 4'd0) + {3'd0, snapshot_due | ten_now | frame_now};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       open <= 1'b0;
-      end_pending <= 1'b0;
-      end_first <= 1'b0;
-      frame_waiting <= 1'b0;
-      closing_good <= 1'b0;
-      closing_cut <= 1'b0;
+      ended <= 1'b0;
+      good_pending <= 1'b0;
+      good_wait <= '0;
+      good_snapshot <= 1'b0;
       commit_step <= '0;
-      ten_step <= '0;
-      snapshot_due <= 1'b0;
+      later_count <= '0;
     end else begin
-      commit_step <= {commit_step[1:0], commit_now};
-      ten_step <= {ten_step[1:0], commit_now & closing_ten};
-      snapshot_due <= ten_step[2];
-
       if (burst_start) begin
         open <= 1'b1;
       end else if (end_pulse | (pilot_tone & sample_sop)) begin
@@ -664,42 +662,46 @@
       end
 
       if (end_taken) begin
-        end_pending <= 1'b1;
-        closing_good <= end_good;
-        closing_cut <= burst_start;
-      end else if (commit_now) begin
-        end_pending <= 1'b0;
-      end else if (burst_start) begin
-        closing_cut <= 1'b1;
+        ended <= 1'b1;
+      end else if (idle) begin
+        ended <= 1'b0;
       end
 
-      if (frame_now) begin
-        frame_waiting <= 1'b0;
-      end else if (frame_pulse) begin
-        frame_waiting <= 1'b1;
+      if (good_taken) begin
+        good_pending <= 1'b1;
+        good_wait <= '0;
+      end else if (commit) begin
+        good_pending <= 1'b0;
+      end else if (good_pending) begin
+        good_wait <= good_wait + 4'd1;
       end
+      commit_step <= {commit_step[2:0], commit};
 
-      if (frame_pulse & ~frame_now) begin
-        end_first <= end_taken | (end_pending & ~commit_now);
-      end else if (commit_now) begin
-        end_first <= 1'b0;
+      if (good_taken) begin
+        good_snapshot <= open_ten | frame_pulse;
+      end else if (behind & event_now) begin
+        good_snapshot <= 1'b1;
+      end
+
+      if (later_ten) begin
+        later_count <= later_count + 4'd1;
+      end else if (later_now) begin
+        later_count <= '0;
       end
     end
   end
 
-  // attributes of the ended burst, and the subframe of the totals
+  // subframes of the good pilots in the totals and of the latest empty snapshot
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      closing_ten <= 1'b0;
-      closing_subframe <= '0;
       totals_subframe <= '0;
+      later_subframe <= '0;
     end else begin
-      if (end_taken) begin
-        closing_ten <= open_ten;
-        closing_subframe <= open_subframe;
+      if (good_taken) begin
+        totals_subframe <= open_subframe;
       end
-      if (commit_now) begin
-        totals_subframe <= closing_subframe;
+      if (later_ten) begin
+        later_subframe <= open_subframe;
       end
     end
   end
@@ -717,11 +719,19 @@
     end
   end
 
-  assign snapshot_subframe = totals_subframe;
+  always_comb begin
+    if (ten_now) begin
+      snapshot_subframe = open_subframe;
+    end else if (later_now) begin
+      snapshot_subframe = later_subframe;
+    end else begin
+      snapshot_subframe = totals_subframe;
+    end
+  end
   assign snapshot_count = good_count;
 
   // the window stays open while a pilot is in the pipeline or a commit moves
   // into the totals
-  assign window = burst_start | open | end_pending | ~idle | step_busy | frame_snapshot;
+  assign window = burst_start | open | ended | ~idle | behind | snapshot;
 
 endmodule
diff -ruN a/rtl/area_est/area_registers.sv b/rtl/area_est/area_registers.sv
--- a/rtl/area_est/area_registers.sv
+++ b/rtl/area_est/area_registers.sv
@@ -17,6 +17,7 @@
   input  logic [31:0] snapshot_noise,
   input  logic [3:0]  snapshot_subframe,
   input  logic [1:0]  snapshot_count,
+  input  logic [3:0]  snapshot_number,
   input  logic        symbol_sent,
 
   output logic        area_enable,
@@ -135,7 +136,7 @@
       noise <= snapshot_noise;
       snap_subframe <= snapshot_subframe;
       snap_count <= snapshot_count;
-      snapshots <= snapshots + 16'd1;
+      snapshots <= snapshots + 16'(snapshot_number);
     end
   end
 
