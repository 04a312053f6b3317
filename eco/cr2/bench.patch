diff --git a/tb/ssbd_tb.sv b/tb/ssbd_tb.sv
index 767ea76..f4e75ec 100644
--- a/tb/ssbd_tb.sv
+++ b/tb/ssbd_tb.sv
@@ -5,7 +5,7 @@ module ssbd_tb;
 
   localparam int WINDOW_BEATS = 768;
   localparam int MAX_WINDOWS = 64;
-  localparam int MAX_COMMANDS = 4096;
+  localparam int MAX_COMMANDS = 131072;
   localparam int ERROR_LIMIT = 10;
   localparam longint WATCHDOG_CYCLES = 1_500_000;
   localparam int CREDIT_TIMEOUT = 30_000;
diff --git a/tb/ssbd_tb_results.sv b/tb/ssbd_tb_results.sv
index 2883159..ffa10b9 100644
--- a/tb/ssbd_tb_results.sv
+++ b/tb/ssbd_tb_results.sv
@@ -14,7 +14,7 @@ module ssbd_tb_results (
   output int          errors
 );
 
-  localparam int MAX_RESULTS = 4096;
+  localparam int MAX_RESULTS = 131072;
   localparam int RESET_GRACE = 6;
 
   logic [63:0] expected_beat [0:MAX_RESULTS-1][0:1];
