diff --git a/rtl/ssbd_ctrl_sequencer.sv b/rtl/ssbd_ctrl_sequencer.sv
index e21cd46..ae8b641 100644
--- a/rtl/ssbd_ctrl_sequencer.sv
+++ b/rtl/ssbd_ctrl_sequencer.sv
@@ -225,6 +225,8 @@ module ssbd_ctrl_sequencer
   // RESULTS
   logic [6:0]  occasions;        // occasions of the track after the last candidate that wrote it
   logic [15:0] lost_count;
+  logic        discard_queued;   // CR-1: a lost or bad result is queued in this cycle
+  logic        discard_seen;     // CR-1: a lost or bad result was queued after the last status result
   cand_t       done_cand;
   logic        done_lost;
   logic        done_result;
@@ -234,18 +236,26 @@ module ssbd_ctrl_sequencer
   assign done_lost = lost[done_half];
   assign done_result = done_lost | done_cand.want_result | done_cand.detect_only;
   assign done_ssb = be_ssb & {done_cand.lmax8, 2'b11};
+  assign discard_queued = (be_done && done_lost) || (retire && head_kind == KIND_CANDIDATE);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       occasions <= 7'd0;
       lost_count <= 16'd0;
+      discard_seen <= 1'b0;
     end else begin
       if (be_done && !done_lost && !done_cand.detect_only) begin
         occasions <= be_occasions;
       end
-      if ((be_done && done_lost) || (retire && head_kind == KIND_CANDIDATE && !head_bad)) begin
+      if (discard_queued) begin
         lost_count <= lost_count + 1'b1;
       end
+      // Only one result is queued in a cycle, so a discard and a status result never meet.
+      if (discard_queued) begin
+        discard_seen <= 1'b1;
+      end else if (retire && head_kind == KIND_STATUS) begin
+        discard_seen <= 1'b0;
+      end
     end
   end
 
@@ -272,7 +282,7 @@ module ssbd_ctrl_sequencer
       end
     end else if (head_kind == KIND_STATUS) begin
       result_beat0 <= {RES_STATUS, head_cand.tag, accepted_count, lost_count, overflow_count, 6'd0};
-      result_beat1 <= {head_cand.lmax8, head_cand.track_shift, ptr_window, ptr_valid, 55'd0};
+      result_beat1 <= {head_cand.lmax8, head_cand.track_shift, ptr_window, ptr_valid, discard_seen, 54'd0};
     end else begin
       result_beat0 <= {RES_CANDIDATE, head_cand.tag, 9'd0, 3'd0, head_cand.sector, head_cand.window,
                        ~head_bad, head_bad, head_cand.detect_only, 1'b0, 1'b0, occasions, 24'd0};
