diff --git a/rtl/ssbd.sv b/rtl/ssbd.sv
index e2afc6a..4f34fc5 100644
--- a/rtl/ssbd.sv
+++ b/rtl/ssbd.sv
@@ -157,7 +157,7 @@ module ssbd
 
   assign read_enable = capture_busy | frame_start | ~core_rst_n;
   assign fft_enable = fft_busy | fft_in_valid | ~core_rst_n;
-  assign chest_enable = chest_busy | fft_out_valid | combiner_busy | (|half_release) | ~core_rst_n;
+  assign chest_enable = chest_busy | fft_out_valid | combiner_busy | be_start | (|half_release) | ~core_rst_n;
   assign combiner_enable = combiner_busy | be_start | ~core_rst_n;
   assign sss_enable = sss_busy | sss_valid | ~core_rst_n;
   assign dmrs_enable = dmrs_busy | dmrs_start | dmrs_valid | ~core_rst_n;
@@ -267,6 +267,8 @@ module ssbd
     .sss_ready    (sss_ready),
     .pbch_ready   (pbch_ready),
     .half_release (half_release),
+    .be_start     (be_start),
+    .be_lost      (be_lost),
     .busy         (chest_busy)
   );
 
diff --git a/rtl/ssbd_chest.sv b/rtl/ssbd_chest.sv
index 466b0a8..2801c7f 100644
--- a/rtl/ssbd_chest.sv
+++ b/rtl/ssbd_chest.sv
@@ -24,6 +24,9 @@ module ssbd_chest
   output logic [1:0]         pbch_ready,
   input  logic [1:0]         half_release,
 
+  input  logic               be_start,
+  input  logic               be_lost,
+
   output logic               busy
 );
 
@@ -174,6 +177,8 @@ module ssbd_chest
     .pss_im          (pss_im),
     .new_combination (pss_new),
     .detect_only     (pss_detect),
+    .be_start        (be_start),
+    .be_lost         (be_lost),
     .mul_request     (est_request),
     .mul_a_re        (est_a_re),
     .mul_a_im        (est_a_im),
diff --git a/rtl/ssbd_chest_estimate.sv b/rtl/ssbd_chest_estimate.sv
index 8b4b51d..4d27924 100644
--- a/rtl/ssbd_chest_estimate.sv
+++ b/rtl/ssbd_chest_estimate.sv
@@ -11,6 +11,8 @@ module ssbd_chest_estimate (
   input  logic signed [18:0] pss_im,
   input  logic               new_combination,
   input  logic               detect_only,
+  input  logic               be_start,
+  input  logic               be_lost,
 
   output logic               mul_request,
   output logic signed [17:0] mul_a_re,
@@ -320,6 +322,8 @@ module ssbd_chest_estimate (
   logic [4:0]         tone_clamped;
   logic signed [7:0]  held_exponent;
   logic               held_valid;
+  logic               held_pending;
+  logic               held_commit;
 
   assign delta_spread = (delta_re ^ {28{delta_re[27]}}) | (delta_im ^ {28{delta_im[27]}});
 
@@ -354,19 +358,45 @@ module ssbd_chest_estimate (
   assign tone_exponent = used_exponent - 8'(shift);
   assign tone_clamped = tone_exponent < 0 ? 5'd0 : (tone_exponent > 8'sd31 ? 5'd31 : 5'(tone_exponent));
 
+  // A candidate's exponent is held only once it leaves for the back end
+  // neither lost nor detect-only, because the window can still be
+  // overwritten under its read. Its dispatch comes before the next
+  // candidate's own exponent step, so own_exponent_q is still its own.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_pending <= 1'b0;
+    end else if (running && step == 7'(EXPONENT_STEP)) begin
+      held_pending <= !flag_detect && (flag_new || !held_valid);
+    end else if (be_start) begin
+      held_pending <= 1'b0;
+    end
+  end
+
+  assign held_commit = be_start && held_pending && !be_lost;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held_valid <= 1'b0;
-    end else if (running && step == 7'(EXPONENT_STEP) && !flag_detect && (flag_new || !held_valid)) begin
+    end else if (held_commit) begin
       held_valid <= 1'b1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (held_commit) begin
+      held_exponent <= own_exponent_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(running && step == 7'(OWN_STEP) && held_pending))
+        else $error("own exponent step before the last candidate's dispatch");
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (running && step == 7'(EXPONENT_STEP)) begin
-      if (!flag_detect && (flag_new || !held_valid)) begin
-        held_exponent <= own_exponent_q;
-      end
       tone_shift <= tone_clamped;
     end
     if (running && step == 7'(SSS_STEP)) begin
