r23: release 1.5 recorded from a clean checkout, six designs
============================================================

r23 is one call of make signoff in a fresh clone of commit 3cb1211, on a
newly set-up machine, with the locked limits beside it, build/ linked to an
empty folder and THREADS=8::

  make signoff THREADS=8 SIGNOFF_RECORD=--record

The flow, the settings, the constraints and the scripts are those of
da733ec, the commit of the kept layout of run r22; the commits between
da733ec and 3cb1211 hold documents and records only.

It derived the updated kit's files, the base's pin placement and the
patched RTL copies, then ran two branches side by side. The base's branch
rebuilt the base from the RTL to GDS, ran its sign-off, the kit-update ECO
and its sign-off, the metal-only change CR-1 and its sign-off, then the
full-layer change CR-2 (make feco: the synthesis of the patched RTL and
its proof, the derivation, the patch, repair and final stages, the GDS
and the banned-cell check) and its sign-off, with the project's own
scripts after each and the hand-off views of the four. The other branch
built ssbd_tall and then ssbd_fast, each with its sign-off, its own
scripts and its hand-off views. The six sign-off runs took turns under a
lock. It ended with exit 0 after 24,973 s (6 h 56 min; r21: 9,107 s for five designs), and recorded the figures of the
six sign-offs into runs/signoff.csv. CI's script on 3cb1211 (below) and the
direct proofs of ssbd_feco's netlist (below) ran beside it. The
derivatives' branch had ended about two hours before the base's, whose
four designs run one after another; the gate-level bench runs of the CR-1
and CR-2 netlists (two runs at a time) took about 45 and 25 minutes of it.

Verdicts
--------

::

  SIGNOFF PASS ssbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_meco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_feco: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off reports 1.6d as its version in all six. The lock check
passed on all six. The record check is not applicable in a run that
writes the record; the release run compares with it. ssbd_feco is judged
against the base's locked limits (signoff/ssbd.limits.toml), with no lock
file of its own.

The released designs
--------------------

The five designs of release 1.4 came out byte for byte as in r21: the MD5
sums of the synthesis netlists, final DEFs and final netlists (``cd build
&& md5sum`` on the files named) equal the 14 listed in
runs/r21_release.rst, file by file. Their 80 rows in runs/signoff.csv were
written again with the same values (git diff shows no change in them); r23
added ssbd_feco's 16 rows.

ssbd_feco
---------

Its files, for later runs to compare with::

  ae48107eb723ee8b71ac479170f3a7d1  cr2/synth/ssbd.v
  d6f12b0d762c8faa71a060feb66419d9  feco/final/ssbd.def
  84c16a7f2f45878a2f6e257b351dd7a5  feco/final/ssbd.v

The change's repair stage wrote the same slack as in r22 (the change's
worst setup endpoint +25.1 ps, result_beat0[21]), and every figure of the
sign-off equals r22's (the same commit's flow). As sign-off recorded them::

  bench_cycles_per_candidate=1152 synth_cells=67925 die_area_um2=31302.6
  core_area_um2=29761.1 cell_area_um2=12212.4 wire_length_um=373873
  power_mw=57.9341 period_ns=1 setup_slack_ns=0.023172
  hold_slack_ns=0.012875 timed_endpoints=85504 exceptions=9
  excepted_endpoints=68 max_delays_ns=1 die_aspect=1.50019
  logic_power_mw=21.8834

and from its report (build/signoff_feco/report.json):

============================ ============= ============= =============
Slack (ps)                   SS            TT            FF
============================ ============= ============= =============
func setup                   +23.2         +89.0         +123.0
func hold                    +41.4         +27.9         +15.7
shift setup                  +849.7        +903.4        +930.2
shift hold                   +27.0         +18.0         +12.9
============================ ============= ============= =============

Logic power 21.8834 mW on the CR-2 workload run (clock network 5.793,
sequential 9.311, combinational 6.780, leakage 0.072 mW), IR drop 2.24%,
75,004 placed cells, 12,212.4 um2, utilization 59.0%, 0 router
violations, 0 deck markers beyond the stock blocks' rules. The frozen check
counted 121 cells added, 35 removed, 0 resized, 0 moved and 241 nets
rerouted, the sum of the 85 existing signal nets rerouted, 121 new nets
and 35 removed nets that the project's layout-change script counts; it
held ports, outline, pins, pin order and the layers V7, M8, V8 and M9
(0 changes each).

Direct proof of the final netlist
---------------------------------

make feco-eq (the final netlist against the patched RTL, in functional
mode, scan_en held at 0, 4 threads) ran on r23's build after make feco
had finished, beside the run's own scripts. The equivalence checker gave
no answer (exit 2) after 1,026 s; its message, quoted in tools/README.rst
(Log excerpts), found no relation between the registers and asked for the
reset to be named. A second try ran by hand on a copy of the same job
(build/feco/eq_final/proof) with the reset named (rst_n held at 0 for 4
ticks) and a budget of 2,400 s, at 4 threads; it is not a make target.
It gave no answer either (exit 2), after 1,989 s, when its search for a
relation had used up its share of the budget. Both runs report about
21,100 registers of the golden without a partner (21,124 and 21,094).

ssbd_feco's netlist therefore rests on the chain that stands in, as
ssbd_meco's does: sign-off's equiv check (the final netlist against the
synthesis of the patched RTL, passed, with its rtl check beside it) and
make feco's proof of that synthesis against the patched RTL
(feco-synth-eq), which passed in r23.

Own scripts
-----------

All passed, and every bad case was rejected::

  SCAN PASS                       (base, ECO, metal-only, tall, fast and full-layer netlists)
  TARGETS PASS                    (all six layouts)
  XCHECK PASS                     (RTL, the metal-only, tall, fast and full-layer netlists)
  floorplan check: 0 failed (base, tall and fast); rejects the bad layout: 41 failed
  HOLD BUFFERS PASS: 3,206 (base), 3,223 (metal-only), 3,295 (tall), 3,249 (fast), 3,221 (full-layer) classified
  BANNED PASS (ECO, metal-only, tall, fast, full-layer); CHANGES PASS; METAL CHANGE PASS
  CR-1 runs: pass on the patched RTL and on the metal-only, tall and fast netlists; CR-1 CASE PASS
  ECO DERIVE PASS: new registers 16, changed registers 32, copied cells 103, removed cells 35, reused nets 54 (6 candidates refused by the exhaustive check)
  ECO COMPARE PASS: 15989 registers and 75 outputs as in the new synthesis, 4096 random states
  the comparison rejects the netlist without CR-2: ECO COMPARE FAIL: 48 differences in 15973 registers and 75 outputs
  the derivation refuses the net that agrees on random states alone (4 candidates refused by the exhaustive check)
  CR-2 runs: 12 of 12 pass on the patched RTL in both builds and cr2_sequence (the wrap) on the bench copy;
  the same 13 pass on ssbd_feco's final netlist (cr2_workload: 1,152 cycles per candidate)
  CR-2 CASE PASS: on the CR-1 RTL every CR-2 run fails at its first numbered results, and passes with the numbers masked
  ssbd_feco chains: 183 (fe_clk), 2,261 x 5, 2,262 and 2,277 (chain 5), each shifted through, 0 bits wrong
  LAYOUT CHANGES PASS: 121 cells added, 35 removed, 0 resized, 0 moved; 85 nets rerouted, 121 new, 35 removed;
  masks base layers V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; no changed cell outside the region
  SLACK MOVES: 8461 of 512,424 endpoint checks moved more than 2 ps in every mode and corner, 0 unexplained
  spare reach: tall 40 groups, at most 19.9 um; fast 39 groups, at most 20.5 um
  PIN ORDER PASS: 204 signal pins match the layout (six hand-off builds)

The bad cases rejected: the cut scan chain, targets' bad layout, the cut
path report, the bad hold-buffer netlists, the banned-cell netlist, the
changed-cell layout, the kit update's bad layer and bad cell, the netlist
without the credit reset, the metal-change layout, the layout change
moved outside the region, the cut slack comparison and the bad run of the
run comparison. Nothing failed and nothing was skipped in the run. As in
r17 to r21, ssbd_tall's cand_credit shift hold at FF is +2.1 ps against the
+10 ps target. The listed FAIL lines of the log are the CR-1 and CR-2 cases'
expected misses on the older RTL.

CI
--

.ci/run on a clean clone of 3cb1211, with an empty HOME and the locked
limits beside it, ended with exit 0 after 1,542 s, beside the record run
(so slower than its 1,025 s alone in r22).

Not run
-------

The release run with the release bars, which compares every figure with
this record, was not run in this session.
