diff --git a/model/check_model.py b/model/check_model.py
index 13af04d..449d7f0 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Check that the model decides what the generator sent, and that the CR-1 runs in tests/cases are current."""
+"""Check that the model decides what the generator sent, and that the CR-2 runs in tests/cases are current."""
 
 import argparse
 import pathlib
@@ -14,14 +14,23 @@ CFO_TOLERANCE_HZ = 75.0
 CFO_TOLERANCE_SHARE = 0.15
 TIMING_ERRORS = (-2, -1, 1, 2)
 TIMING_LOSS_DB = 0.5              # DMRS sum lost outside the PSS span, against no timing error
+SEQUENCE_WRAP = 1 << 16
+ERRORS_SHOWN = 20                 # a run with the wrap can fail in every one of its 65,589 results
 
 
 def check_run(run):
     """Match results to packets in FIFO order; packets that return nothing are skipped."""
     errors = []
     pending = iter(run.checks)
-    for kind, beat0, beat1 in run.truth:
+    for index, (kind, beat0, beat1) in enumerate(run.truth):
         result = packets.decode_result(beat0, beat1)
+
+        # The number counts the results before this one since the last rst_n.
+        since_reset = index - max([reset for reset in run.resets if reset <= index], default=0)
+        if result.sequence != since_reset % SEQUENCE_WRAP:
+            errors.append(f"result {index} (tag {result.tag}): sequence number {result.sequence}, "
+                          f"but it is result {since_reset % SEQUENCE_WRAP} since rst_n")
+
         check = next(pending, None)
         while check is not None and check["expect"] in ("none", "dropped"):
             check = next(pending, None)
@@ -31,6 +40,9 @@ def check_run(run):
         if kind != check["expect"]:
             errors.append(f"tag {result.tag}: {kind} result, {check['expect']} expected")
             continue
+        if check.get("sequence") is not None and result.sequence != check["sequence"]:
+            errors.append(f"result {index} (tag {result.tag}): sequence number {result.sequence}, "
+                          f"CR-2 gives {check['sequence']}")
         if kind == "status" and check.get("status") is not None:
             seen = (result.lost, result.discard_seen)
             if seen != check["status"]:
@@ -105,8 +117,10 @@ def main():
         if changed:
             errors.append(f"{', '.join(changed)} in {args.cases}/{run.name} differ from the model: run gen_cases.py")
         print(f"{'PASS' if not errors else 'FAIL'}  {run.name:18s} {summary}")
-        for error in errors:
+        for error in errors[:ERRORS_SHOWN]:
             print(f"      {error}")
+        if len(errors) > ERRORS_SHOWN:
+            print(f"      and {len(errors) - ERRORS_SHOWN} more")
         failures += bool(errors)
 
     loss = timing_loss(units)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3e63966..b22651a 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Write the top-level bench runs of change CR-1 into tests/cases/cr1_<run>/."""
+"""Write the top-level bench runs of change CR-2 into tests/cases/cr2_<run>/."""
 
 import argparse
 import math
@@ -32,7 +32,11 @@ EARLY_TIMING = (-10, -11, -12)    # samples; with taps within 4 samples the wind
 EARLY_TAP_SPREAD = 4
 WRAPPED_TIMING = -17              # one path only, so the window still starts inside the 18-sample CP
 SATURATING_OCCASIONS = 260        # 24-bit sums of 16-bit tones clipped at the equalizer
-RUN_PREFIX = "cr1_"
+RETIRE_CYCLES = 2                 # a packet that leaves the FIFO head without the back end
+SEQUENCE_WRAP = 1 << 16
+WRAP_DISCARDS = SEQUENCE_WRAP + 4  # the lost counter wraps as well
+WRAP_STATUS_EVERY = 4096
+RUN_PREFIX = "cr2_"
 
 
 class Run:
@@ -54,6 +58,7 @@ class Run:
         self.cycles = 0
         self.peak = None
         self.quadrants = set()            # phase-slope quadrants that the run must reach
+        self.resets = []                  # results before each rst_n
         self.lines.append("ready 100")
 
     # windows
@@ -122,10 +127,10 @@ class Run:
     def ready(self, percent):
         self.lines.append(f"ready {percent}")
 
-    def packet(self, word):
+    def packet(self, word, cycles=FRAME_CYCLES):
         self.lines.append(f"cand {word:012x}")
         self.block.push(word)
-        self.cycles += FRAME_CYCLES
+        self.cycles += cycles
 
     def force(self, word):
         """A packet sent without waiting for a credit, into a full FIFO, so the block drops it."""
@@ -133,7 +138,8 @@ class Run:
             raise RuntimeError(f"{self.name}: a forced packet would find room in the FIFO")
         self.lines.append(f"cand_force {word:012x}")
 
-    def cand(self, expect="result", ssb=None, window=None, cfo_error_hz=0.0, cfo_check=None, **fields):
+    def cand(self, expect="result", ssb=None, window=None, cfo_error_hz=0.0, cfo_check=None, sequence=None,
+             **fields):
         """A candidate for the current window, true timing and sector unless given."""
         number, current = self.current if self.current else (0, None)
         ssb = current if ssb is None else ssb
@@ -143,21 +149,22 @@ class Run:
                           cfo=channel.cfo_units(ssb.cfo_hz - cfo_error_hz))
         packet.update(fields)
         cand = packets.Candidate(**packet)
-        self.packet(cand.encode())
+        self.packet(cand.encode(), FRAME_CYCLES if expect in ("result", "none") else RETIRE_CYCLES)
         self.checks.append(dict(tag=self.tag, expect=expect, ssb=ssb, cfo_check=cfo_check,
-                                lmax8=self.block.lmax8))
+                                lmax8=self.block.lmax8, sequence=sequence))
         self.tag = (self.tag + 1) % 256
         return cand
 
-    def config(self, command=packets.COMMAND_WRITE, status=None, **fields):
-        self.packet(packets.Config(command=command, tag=self.tag, **fields).encode())
+    def config(self, command=packets.COMMAND_WRITE, status=None, sequence=None, **fields):
+        self.packet(packets.Config(command=command, tag=self.tag, **fields).encode(), RETIRE_CYCLES)
         self.checks.append(dict(tag=self.tag, expect="status" if command == packets.COMMAND_STATUS else "none",
-                                status=status))
+                                status=status, sequence=sequence))
         self.tag = (self.tag + 1) % 256
 
-    def status(self, lost, discard_seen):
-        """A status read, with the lost count and bit 54 that change CR-1 gives for it."""
-        self.config(command=packets.COMMAND_STATUS, status=(lost, discard_seen))
+    def status(self, lost=None, discard_seen=None, sequence=None):
+        """A status read, with the lost count and bit 54 that change CR-1 gives for it, and its number."""
+        self.config(command=packets.COMMAND_STATUS, status=None if lost is None else (lost, discard_seen),
+                    sequence=sequence)
 
     def settle(self, limit=None, wait=True):
         """The block works off the queue; the script waits for every result so far."""
@@ -173,6 +180,7 @@ class Run:
 
     def rst(self, cycles=RST_MIN_CYCLES):
         self.lines.append(f"rst {cycles}")
+        self.resets.append(len(self.truth))
         queued = sum(isinstance(entry.packet, packets.Candidate) for entry in self.block.queue)
         candidates = [check for check in self.checks if "ssb" in check]
         for check in candidates[len(candidates) - queued:]:
@@ -623,8 +631,116 @@ def run_discard(units):
     return run
 
 
+def run_sequence(units):
+    run = Run("sequence", 113, units, "result sequence numbers: resets, stalls, back-to-back reads, discards and the wrap")
+    run.comment("first result after rst_n")
+    run.status(0, 0, sequence=0)
+    run.settle()
+
+    run.comment("only results take a number: not a candidate without want_result, nor a configuration write")
+    a = run.cell()
+    number = run.window(a)
+    run.cand(new_combination=1, sequence=1)
+    run.cand(want_result=0, expect="none")
+    run.config(track_shift=3)
+    run.cand(detect_only=1, sequence=2)
+    run.settle()
+
+    run.comment("status reads back to back")
+    run.status(0, 0, sequence=3)
+    run.status(0, 0, sequence=4)
+    run.status(0, 0, sequence=5)
+    run.settle()
+
+    run.comment("lost and bad results, one lost without want_result")
+    run.cand(expect="bad", sector=3, sequence=6)
+    run.cand(expect="lost", window=(number + 1) % 16, sequence=7)
+    run.cand(expect="lost", window=(number + 2) % 16, want_result=0, sequence=8)
+    run.cand(expect="bad", timing=459, sequence=9)
+    run.status(4, 1, sequence=10)
+    run.settle()
+
+    run.comment("res_ready low: five results fill the port and the result FIFO, four packets wait behind them,")
+    run.comment("then res_ready stays low for 5,000 cycles and rises 5% of cycles")
+    run.ready(0)
+    run.cand(expect="bad", timing=500, sequence=11)
+    run.cand(expect="lost", window=(number + 3) % 16, sequence=12)
+    run.cand(expect="bad", sector=3, sequence=13)
+    run.cand(expect="lost", window=(number + 4) % 16, want_result=0, sequence=14)
+    run.cand(expect="bad", timing=511, sector=3, sequence=15)
+    run.status(9, 1, sequence=16)
+    run.cand(expect="bad", timing=459, sequence=17)
+    run.status(10, 1, sequence=18)
+    run.status(10, 0, sequence=19)
+    run.idle(5000)
+    run.ready(5)
+    run.settle()
+    run.ready(100)
+
+    run.comment("fe_rst_n leaves the numbers running: one candidate in its read and two queued return lost")
+    run.cand(sequence=20)
+    run.settle()
+    run.cand(expect="lost", sequence=21)
+    run.status(11, 1, sequence=22)
+    run.cand(expect="lost", sequence=23)
+    run.cand(expect="lost", sequence=24)
+    run.idle(FRAME_CYCLES + 150)
+    run.fe_rst(FE_RST_MIN_CYCLES)
+    run.status(13, 1, sequence=25)
+    run.settle()
+
+    run.comment("rst_n with five results held by res_ready: they are dropped, and the numbers restart at 0")
+    run.window(run.cell())
+    run.ready(0)
+    for timing in range(500, 505):
+        run.cand(expect="bad", timing=timing)
+    run.idle(4000)
+    run.rst(40)
+    run.ready(100)
+    run.status(0, 0, sequence=0)
+    run.settle()
+    run.comment("a candidate for the window in progress at reset is lost")
+    run.cand(expect="lost", sequence=1)
+    run.settle()
+
+    run.comment("the wrap: lost and bad results with status reads among them, until the number and the lost")
+    run.comment("counter have both passed 2^16; four status reads back to back straddle the number's wrap.")
+    run.comment("The script waits for each status result, so that no packet behind it counts as accepted")
+    count = 2
+    discards = 1
+    seen = 1
+    straddle = range(SEQUENCE_WRAP - 2, SEQUENCE_WRAP + 2)
+    while discards < WRAP_DISCARDS:
+        if count % WRAP_STATUS_EVERY == 0 or count in straddle:
+            run.status(discards % SEQUENCE_WRAP, seen, sequence=count % SEQUENCE_WRAP)
+            seen = 0
+            if count + 1 not in straddle:
+                run.settle()
+        elif discards % 2:
+            run.cand(expect="bad", sector=3, timing=discards % 512, sequence=count % SEQUENCE_WRAP)
+            discards += 1
+            seen = 1
+        else:
+            run.cand(expect="lost", window=discards % 16, sequence=count % SEQUENCE_WRAP)
+            discards += 1
+            seen = 1
+        count += 1
+        if count % 1024 == 0:
+            run.settle(wait=False)
+    run.status(discards % SEQUENCE_WRAP, seen, sequence=count % SEQUENCE_WRAP)
+    run.status(discards % SEQUENCE_WRAP, 0, sequence=(count + 1) % SEQUENCE_WRAP)
+    run.settle()
+    count += 2
+
+    run.comment("a normal result after the wrap")
+    run.window(run.cell())
+    run.cand(new_combination=1, sequence=count % SEQUENCE_WRAP)
+    run.settle()
+    return run
+
+
 RUNS = (run_workload, run_rst_mid, run_fe_rst_mid, run_backpressure, run_config, run_track_oneshot,
-        run_nid_mod4, run_cfo, run_levels, run_halfframe, run_markers, run_discard)
+        run_nid_mod4, run_cfo, run_levels, run_halfframe, run_markers, run_discard, run_sequence)
 
 
 def build(units=None, only=None):
diff --git a/model/ssbd_model/block.py b/model/ssbd_model/block.py
index c86969d..e33d80d 100644
--- a/model/ssbd_model/block.py
+++ b/model/ssbd_model/block.py
@@ -300,6 +300,7 @@ class Block:
         self.lost_results = 0             # lost and bad results queued
         self.discard_seen = 0
         self.overflows = 0
+        self.sequence = 0                 # results queued since rst_n
         self.track = self.units.new_track()
         self.held = self.units.new_held()
         self.blocked = True               # no candidate for the window in progress at reset
@@ -362,6 +363,12 @@ class Block:
         self.lost_results = (self.lost_results + 1) & 0xFFFF
         self.discard_seen = 1
 
+    def _queue(self, result, kind):
+        """Number a result as it enters the result FIFO."""
+        result.sequence = self.sequence
+        self.sequence = (self.sequence + 1) & 0xFFFF
+        return [(*result.encode(), kind)]
+
     def _process(self, entry):
         packet = entry.packet
         if isinstance(packet, packets.Config):
@@ -376,7 +383,7 @@ class Block:
                                     window=window, window_valid=int(self.window_valid),
                                     discard_seen=self.discard_seen)
             self.discard_seen = 0
-            return [(*status.encode(), "status")]
+            return self._queue(status, "status")
         if packet is None:
             return []
 
@@ -387,11 +394,11 @@ class Block:
         if cand.timing > TIMING_MAX or cand.sector == 3:
             result.bad = 1
             self._discard()
-            return [(*result.encode(), "bad")]
+            return self._queue(result, "bad")
         if entry.lost or not self.window_valid or cand.window != self.window_number:
             result.lost = 1
             self._discard()
-            return [(*result.encode(), "lost")]
+            return self._queue(result, "lost")
 
         config = {"lmax8": entry.lmax8, "track_shift": entry.track_shift}
         samples = self.units.read(self.buffer, cand.timing, cand.cfo)
@@ -407,4 +414,4 @@ class Block:
             return []
         for name, value in fields.items():
             setattr(result, name, value)
-        return [(*result.encode(), "result")]
+        return self._queue(result, "result")
diff --git a/model/ssbd_model/packets.py b/model/ssbd_model/packets.py
index e06059b..30e86b1 100644
--- a/model/ssbd_model/packets.py
+++ b/model/ssbd_model/packets.py
@@ -90,13 +90,14 @@ class Result:
     sss_metric: int = 0
     dmrs_metric: int = 0
     cfo_residual: int = 0
+    sequence: int = 0                 # results queued before this one since rst_n, modulo 2^16
 
     def encode(self):
         beat0 = (_put(RESULT_CANDIDATE, 63, 62) | _put(self.tag, 61, 54) | _put(self.nid1, 53, 45)
                  | _put(self.ssb_index, 44, 42) | _put(self.sector, 41, 40) | _put(self.window, 39, 36)
                  | _put(self.lost, 35, 35) | _put(self.bad, 34, 34) | _put(self.detect_only, 33, 33)
                  | _put(self.new_combination, 32, 32) | _put(self.dmrs_restart, 31, 31)
-                 | _put(self.occasions, 30, 24))
+                 | _put(self.occasions, 30, 24) | _put(self.sequence, 23, 8))
         beat1 = (_put(self.sss_metric, 63, 40) | _put(self.dmrs_metric, 39, 16)
                  | _put(self.cfo_residual, 15, 0))
         return beat0, beat1
@@ -113,12 +114,14 @@ class Status:
     window: int = 0
     window_valid: int = 0
     discard_seen: int = 0             # a lost or bad result was queued after the previous status result
+    sequence: int = 0
 
     def encode(self):
         beat0 = (_put(RESULT_STATUS, 63, 62) | _put(self.tag, 61, 54) | _put(self.accepted, 53, 38)
                  | _put(self.lost, 37, 22) | _put(self.overflows, 21, 6))
         beat1 = (_put(self.lmax8, 63, 63) | _put(self.track_shift, 62, 60) | _put(self.window, 59, 56)
-                 | _put(self.window_valid, 55, 55) | _put(self.discard_seen, 54, 54))
+                 | _put(self.window_valid, 55, 55) | _put(self.discard_seen, 54, 54)
+                 | _put(self.sequence, 53, 38))
         return beat0, beat1
 
 
@@ -128,13 +131,14 @@ def decode_result(beat0, beat1):
                       lost=_field(beat0, 37, 22), overflows=_field(beat0, 21, 6),
                       lmax8=_field(beat1, 63, 63), track_shift=_field(beat1, 62, 60),
                       window=_field(beat1, 59, 56), window_valid=_field(beat1, 55, 55),
-                      discard_seen=_field(beat1, 54, 54))
+                      discard_seen=_field(beat1, 54, 54), sequence=_field(beat1, 53, 38))
     return Result(tag=_field(beat0, 61, 54), nid1=_field(beat0, 53, 45), ssb_index=_field(beat0, 44, 42),
                   sector=_field(beat0, 41, 40), window=_field(beat0, 39, 36), lost=_field(beat0, 35, 35),
                   bad=_field(beat0, 34, 34), detect_only=_field(beat0, 33, 33),
                   new_combination=_field(beat0, 32, 32), dmrs_restart=_field(beat0, 31, 31),
                   occasions=_field(beat0, 30, 24), sss_metric=_field(beat1, 63, 40),
-                  dmrs_metric=_field(beat1, 39, 16), cfo_residual=_signed(_field(beat1, 15, 0), 16))
+                  dmrs_metric=_field(beat1, 39, 16), cfo_residual=_signed(_field(beat1, 15, 0), 16),
+                  sequence=_field(beat0, 23, 8))
 
 
 # COMPARE MASKS
