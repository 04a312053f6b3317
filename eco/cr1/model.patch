diff --git a/model/check_model.py b/model/check_model.py
index 5c7564f..13af04d 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -1,7 +1,8 @@
 #!/usr/bin/env python3
-"""Check that the model decides what the generator sent, and that tests/cases is current."""
+"""Check that the model decides what the generator sent, and that the CR-1 runs in tests/cases are current."""
 
 import argparse
+import pathlib
 import sys
 
 import numpy as np
@@ -30,6 +31,11 @@ def check_run(run):
         if kind != check["expect"]:
             errors.append(f"tag {result.tag}: {kind} result, {check['expect']} expected")
             continue
+        if kind == "status" and check.get("status") is not None:
+            seen = (result.lost, result.discard_seen)
+            if seen != check["status"]:
+                errors.append(f"tag {result.tag}: status with {seen[0]} lost and bit 54 at {seen[1]}, "
+                              f"CR-1 gives {check['status'][0]} and {check['status'][1]}")
         if kind != "result":
             continue
 
@@ -85,6 +91,7 @@ def stale(run, folder):
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--stand-in", default="", help="units to replace by their stand-ins, comma separated")
+    parser.add_argument("--cases", type=pathlib.Path, default=gen_cases.CASES, help="folder of the run folders")
     args = parser.parse_args()
 
     units = block.Units(stand_in=tuple(n for n in args.stand_in.split(",") if n))
@@ -94,10 +101,10 @@ def main():
         errors = check_run(run)
         kinds = [kind for kind, _, _ in run.truth]
         summary = ", ".join(f"{kinds.count(k)} {k}" for k in ("result", "lost", "bad", "status") if k in kinds)
-        changed = [] if args.stand_in else stale(run, gen_cases.CASES)
+        changed = [] if args.stand_in else stale(run, args.cases)
         if changed:
-            errors.append(f"{', '.join(changed)} in tests/cases/{run.name} differ from the model: run gen_cases.py")
-        print(f"{'PASS' if not errors else 'FAIL'}  {run.name:13s} {summary}")
+            errors.append(f"{', '.join(changed)} in {args.cases}/{run.name} differ from the model: run gen_cases.py")
+        print(f"{'PASS' if not errors else 'FAIL'}  {run.name:18s} {summary}")
         for error in errors:
             print(f"      {error}")
         failures += bool(errors)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d0dc8c9..3e63966 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Write the top-level bench runs into tests/cases/<run>/."""
+"""Write the top-level bench runs of change CR-1 into tests/cases/cr1_<run>/."""
 
 import argparse
 import math
@@ -32,6 +32,7 @@ EARLY_TIMING = (-10, -11, -12)    # samples; with taps within 4 samples the wind
 EARLY_TAP_SPREAD = 4
 WRAPPED_TIMING = -17              # one path only, so the window still starts inside the 18-sample CP
 SATURATING_OCCASIONS = 260        # 24-bit sums of 16-bit tones clipped at the equalizer
+RUN_PREFIX = "cr1_"
 
 
 class Run:
@@ -148,11 +149,16 @@ class Run:
         self.tag = (self.tag + 1) % 256
         return cand
 
-    def config(self, command=packets.COMMAND_WRITE, **fields):
+    def config(self, command=packets.COMMAND_WRITE, status=None, **fields):
         self.packet(packets.Config(command=command, tag=self.tag, **fields).encode())
-        self.checks.append(dict(tag=self.tag, expect="status" if command == packets.COMMAND_STATUS else "none"))
+        self.checks.append(dict(tag=self.tag, expect="status" if command == packets.COMMAND_STATUS else "none",
+                                status=status))
         self.tag = (self.tag + 1) % 256
 
+    def status(self, lost, discard_seen):
+        """A status read, with the lost count and bit 54 that change CR-1 gives for it."""
+        self.config(command=packets.COMMAND_STATUS, status=(lost, discard_seen))
+
     def settle(self, limit=None, wait=True):
         """The block works off the queue; the script waits for every result so far."""
         for beat0, beat1, kind in self.block.run(limit):
@@ -543,8 +549,82 @@ def run_markers(units):
     return run
 
 
+def run_discard(units):
+    run = Run("discard", 112, units, "discarded results: lost and bad results in the lost counter and status bit 54")
+    run.comment("first status read after rst_n")
+    run.status(0, 0)
+    run.settle()
+
+    run.comment("a result that is neither lost nor bad leaves bit 54 low")
+    a = run.cell()
+    number = run.window(a)
+    run.cand(new_combination=1)
+    run.status(0, 0)
+    run.settle()
+
+    run.comment("bad candidates count, and of two status reads back to back only the first has bit 54")
+    run.cand(expect="bad", timing=459)
+    run.status(1, 1)
+    run.status(1, 0)
+    run.settle()
+
+    run.comment("bit 54 holds through a normal result until a status result reports it")
+    run.cand(expect="bad", sector=3)
+    run.cand()
+    run.status(2, 1)
+    run.settle()
+
+    run.comment("a candidate for a window that is not current is lost at the FIFO head, even without want_result")
+    run.cand(expect="lost", window=(number + 1) % 16, want_result=0)
+    run.status(3, 1)
+    run.settle()
+
+    run.comment("fe_rst_n with one candidate in its read, a status read behind it and two candidates queued:")
+    run.comment("the first status result counts the back end's lost result alone, the second the two from the FIFO")
+    run.cand()
+    run.settle()
+    run.cand(expect="lost")
+    run.status(4, 1)
+    run.cand(expect="lost")
+    run.cand(expect="lost")
+    run.idle(FRAME_CYCLES + 150)
+    run.fe_rst(FE_RST_MIN_CYCLES)
+    run.status(6, 1)
+    run.settle()
+
+    run.comment("res_ready low: five discarded results fill the port and the result FIFO, and the status reads")
+    run.comment("wait in the candidate FIFO behind them; res_ready then stays low for 5,000 cycles and rises 5% of cycles")
+    number = run.window(run.cell())
+    run.ready(0)
+    run.cand(expect="bad", timing=500)
+    run.cand(expect="lost", window=(number + 1) % 16)
+    run.cand(expect="bad", sector=3)
+    run.cand(expect="lost", window=(number + 2) % 16, want_result=0)
+    run.cand(expect="bad", timing=511, sector=3)
+    run.status(11, 1)
+    run.cand(expect="bad", timing=459)
+    run.status(12, 1)
+    run.status(12, 0)
+    run.idle(5000)
+    run.ready(5)
+    run.settle()
+    run.ready(100)
+
+    run.comment("rst_n with bit 54 set: the first status read after it reports nothing discarded")
+    run.cand(expect="bad", sector=3)
+    run.settle()
+    run.rst()
+    run.status(0, 0)
+    run.settle()
+    run.comment("a candidate for the window in progress at reset is lost, and counts from zero")
+    run.cand(expect="lost")
+    run.status(1, 1)
+    run.settle()
+    return run
+
+
 RUNS = (run_workload, run_rst_mid, run_fe_rst_mid, run_backpressure, run_config, run_track_oneshot,
-        run_nid_mod4, run_cfo, run_levels, run_halfframe, run_markers)
+        run_nid_mod4, run_cfo, run_levels, run_halfframe, run_markers, run_discard)
 
 
 def build(units=None, only=None):
@@ -554,7 +634,9 @@ def build(units=None, only=None):
         name = make.__name__[len("run_"):]
         if only and name not in only:
             continue
-        runs.append(make(units))
+        run = make(units)
+        run.name = RUN_PREFIX + run.name
+        runs.append(run)
     return runs
 
 
@@ -569,7 +651,7 @@ def main():
     print("unit models:", "all bit-accurate" if units.bit_accurate else "stand-ins for " + ", ".join(units.stand_ins))
     for run in build(units, args.only):
         run.write(args.out / run.name)
-        print(f"{run.name:13s} {len(run.windows):3d} windows {len(run.lines) + 1:4d} commands "
+        print(f"{run.name:18s} {len(run.windows):3d} windows {len(run.lines) + 1:4d} commands "
               f"{len(run.expected):4d} results  about {run.cycles // 1000:3d}k cycles of windows and idle")
     return 0
 
diff --git a/model/ssbd_model/block.py b/model/ssbd_model/block.py
index b1a5d27..c86969d 100644
--- a/model/ssbd_model/block.py
+++ b/model/ssbd_model/block.py
@@ -297,7 +297,8 @@ class Block:
         self.lmax8 = 0
         self.track_shift = 2
         self.accepted = 0
-        self.lost_results = 0
+        self.lost_results = 0             # lost and bad results queued
+        self.discard_seen = 0
         self.overflows = 0
         self.track = self.units.new_track()
         self.held = self.units.new_held()
@@ -357,15 +358,24 @@ class Block:
         return out
 
     # processing
+    def _discard(self):
+        self.lost_results = (self.lost_results + 1) & 0xFFFF
+        self.discard_seen = 1
+
     def _process(self, entry):
         packet = entry.packet
         if isinstance(packet, packets.Config):
             if packet.command != packets.COMMAND_STATUS:
                 return []
+            # Until a window is accepted after fe_rst_n, the pointer holds its reset value, whose
+            # window bits read 15.
+            window = WINDOWS - 1 if self.window_number is None else self.window_number
             status = packets.Status(tag=packet.tag, accepted=self.accepted,
                                     lost=self.lost_results, overflows=self.overflows,
                                     lmax8=self.lmax8, track_shift=self.track_shift,
-                                    window=self.window_number or 0, window_valid=int(self.window_valid))
+                                    window=window, window_valid=int(self.window_valid),
+                                    discard_seen=self.discard_seen)
+            self.discard_seen = 0
             return [(*status.encode(), "status")]
         if packet is None:
             return []
@@ -376,10 +386,11 @@ class Block:
                                 occasions=self.track.occasions)
         if cand.timing > TIMING_MAX or cand.sector == 3:
             result.bad = 1
+            self._discard()
             return [(*result.encode(), "bad")]
         if entry.lost or not self.window_valid or cand.window != self.window_number:
             result.lost = 1
-            self.lost_results = (self.lost_results + 1) & 0xFFFF
+            self._discard()
             return [(*result.encode(), "lost")]
 
         config = {"lmax8": entry.lmax8, "track_shift": entry.track_shift}
diff --git a/model/ssbd_model/packets.py b/model/ssbd_model/packets.py
index 5a5b903..e06059b 100644
--- a/model/ssbd_model/packets.py
+++ b/model/ssbd_model/packets.py
@@ -112,12 +112,13 @@ class Status:
     track_shift: int = 2
     window: int = 0
     window_valid: int = 0
+    discard_seen: int = 0             # a lost or bad result was queued after the previous status result
 
     def encode(self):
         beat0 = (_put(RESULT_STATUS, 63, 62) | _put(self.tag, 61, 54) | _put(self.accepted, 53, 38)
                  | _put(self.lost, 37, 22) | _put(self.overflows, 21, 6))
         beat1 = (_put(self.lmax8, 63, 63) | _put(self.track_shift, 62, 60) | _put(self.window, 59, 56)
-                 | _put(self.window_valid, 55, 55))
+                 | _put(self.window_valid, 55, 55) | _put(self.discard_seen, 54, 54))
         return beat0, beat1
 
 
@@ -126,7 +127,8 @@ def decode_result(beat0, beat1):
         return Status(tag=_field(beat0, 61, 54), accepted=_field(beat0, 53, 38),
                       lost=_field(beat0, 37, 22), overflows=_field(beat0, 21, 6),
                       lmax8=_field(beat1, 63, 63), track_shift=_field(beat1, 62, 60),
-                      window=_field(beat1, 59, 56), window_valid=_field(beat1, 55, 55))
+                      window=_field(beat1, 59, 56), window_valid=_field(beat1, 55, 55),
+                      discard_seen=_field(beat1, 54, 54))
     return Result(tag=_field(beat0, 61, 54), nid1=_field(beat0, 53, 45), ssb_index=_field(beat0, 44, 42),
                   sector=_field(beat0, 41, 40), window=_field(beat0, 39, 36), lost=_field(beat0, 35, 35),
                   bad=_field(beat0, 34, 34), detect_only=_field(beat0, 33, 33),
