diff --git a/rtl/ssbd_ctrl_sequencer.sv b/rtl/ssbd_ctrl_sequencer.sv
--- a/rtl/ssbd_ctrl_sequencer.sv
+++ b/rtl/ssbd_ctrl_sequencer.sv
@@ -227,6 +227,8 @@
   logic [15:0] lost_count;
   logic        discard_queued;   // CR-1: a lost or bad result is queued in this cycle
   logic        discard_seen;     // CR-1: a lost or bad result was queued after the last status result
+  logic        result_queued;    // CR-2: a result is queued in this cycle
+  logic [15:0] result_seq;       // CR-2: results queued since rst_n, modulo 2^16
   cand_t       done_cand;
   logic        done_lost;
   logic        done_result;
@@ -236,6 +238,7 @@
   assign done_lost = lost[done_half];
   assign done_result = done_lost | done_cand.want_result | done_cand.detect_only;
   assign done_ssb = be_ssb & {done_cand.lmax8, 2'b11};
+  assign result_queued = (be_done & done_result) | retire;
   assign discard_queued = (be_done && done_lost) || (retire && head_kind == KIND_CANDIDATE);
 
   always_ff @(posedge clk) begin
@@ -243,6 +246,7 @@
       occasions <= 7'd0;
       lost_count <= 16'd0;
       discard_seen <= 1'b0;
+      result_seq <= 16'd0;
     end else begin
       if (be_done && !done_lost && !done_cand.detect_only) begin
         occasions <= be_occasions;
@@ -256,6 +260,9 @@
       end else if (retire && head_kind == KIND_STATUS) begin
         discard_seen <= 1'b0;
       end
+      if (result_queued) begin
+        result_seq <= result_seq + 1'b1;
+      end
     end
   end
 
@@ -264,7 +271,7 @@
     if (!rst_n) begin
       result_write <= 1'b0;
     end else begin
-      result_write <= (be_done & done_result) | retire;
+      result_write <= result_queued;
     end
   end
 
@@ -272,20 +279,20 @@
     if (be_done) begin
       if (done_lost) begin
         result_beat0 <= {RES_CANDIDATE, done_cand.tag, 9'd0, 3'd0, done_cand.sector, done_cand.window,
-                         1'b1, 1'b0, done_cand.detect_only, 1'b0, 1'b0, occasions, 24'd0};
+                         1'b1, 1'b0, done_cand.detect_only, 1'b0, 1'b0, occasions, result_seq, 8'd0};
         result_beat1 <= 64'd0;
       end else begin
         result_beat0 <= {RES_CANDIDATE, done_cand.tag, be_nid1, done_ssb, done_cand.sector, done_cand.window,
                          1'b0, 1'b0, done_cand.detect_only, be_new_combination, be_dmrs_restart, be_occasions,
-                         24'd0};
+                         result_seq, 8'd0};
         result_beat1 <= {be_sss_metric, be_dmrs_metric, be_cfo};
       end
     end else if (head_kind == KIND_STATUS) begin
       result_beat0 <= {RES_STATUS, head_cand.tag, accepted_count, lost_count, overflow_count, 6'd0};
-      result_beat1 <= {head_cand.lmax8, head_cand.track_shift, ptr_window, ptr_valid, discard_seen, 54'd0};
+      result_beat1 <= {head_cand.lmax8, head_cand.track_shift, ptr_window, ptr_valid, discard_seen, result_seq, 38'd0};
     end else begin
       result_beat0 <= {RES_CANDIDATE, head_cand.tag, 9'd0, 3'd0, head_cand.sector, head_cand.window,
-                       ~head_bad, head_bad, head_cand.detect_only, 1'b0, 1'b0, occasions, 24'd0};
+                       ~head_bad, head_bad, head_cand.detect_only, 1'b0, 1'b0, occasions, result_seq, 8'd0};
       result_beat1 <= 64'd0;
     end
   end
