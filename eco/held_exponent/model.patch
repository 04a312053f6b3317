diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -549,6 +549,58 @@
     return run
 
 
+QUIET_DBFS = -40.0
+LOUD_DBFS = QUIET_DBFS + 29.5     # 30 times the amplitude, about ten exponent steps above
+READ_OVERWRITE_CYCLES = 600
+
+
+def lose_in_read(run, following, **fields):
+    """A candidate for the current window, lost because the next marker is accepted during its read."""
+    run.idle(IDLE_STEP_CYCLES)
+    run.cand(expect="lost", **fields)
+
+    # Configuration writes of the values in force fill the FIFO behind the candidate. The last
+    # one waits for the credit that the candidate returns as it starts, so the idle below counts
+    # from its frame_start whatever the frame counter's phase.
+    for _ in range(block.FIFO_DEPTH):
+        run.config(lmax8=run.block.lmax8, track_shift=run.block.track_shift)
+    run.idle(READ_OVERWRITE_CYCLES)
+    run.send_window(run.new_window(following), overwrite=True)
+    run.idle(SETTLE_CYCLES)
+
+
+def run_held_exponent(units):
+    run = Run("held_exponent", 114, units, "candidates lost under their read watch leave the held exponent as it was")
+    a = run.cell(level_dbfs=QUIET_DBFS)
+    run.comment("three quiet occasions of a track")
+    for occasion in range(3):
+        run.window(run.occasion(a))
+        run.cand(new_combination=int(occasion == 0))
+        run.settle()
+
+    run.comment("a new combination 30 times louder, lost 600 cycles into its read by the next quiet window")
+    run.window(run.occasion(a, level_dbfs=LOUD_DBFS))
+    lose_in_read(run, run.occasion(a), new_combination=1)
+    run.settle()
+    run.comment("four more quiet occasions go on at the track's exponent")
+    for occasion in range(4):
+        if occasion:
+            run.window(run.occasion(a))
+        run.cand()
+        run.settle()
+
+    run.comment("rst_n, then a loud window whose first candidate after the reset is lost the same way")
+    run.rst()
+    b = run.cell(level_dbfs=QUIET_DBFS)
+    run.window(run.occasion(b, level_dbfs=LOUD_DBFS))
+    lose_in_read(run, run.occasion(b))
+    run.settle()
+    run.comment("the next candidate starts a new combination at its own exponent")
+    run.cand()
+    run.settle()
+    return run
+
+
 def run_discard(units):
     run = Run("discard", 112, units, "discarded results: lost and bad results in the lost counter and status bit 54")
     run.comment("first status read after rst_n")
@@ -630,7 +682,7 @@
 def build(units=None, only=None):
     units = block.Units() if units is None else units
     runs = []
-    for make in RUNS:
+    for make in RUNS + (run_held_exponent,):
         name = make.__name__[len("run_"):]
         if only and name not in only:
             continue
