r21: release 1.4 run of the five designs from a clean checkout
==============================================================

r21 is one call of make signoff in a fresh clone of commit 90a889e, the
release 1.4 commit, with build/ linked to an empty folder, THREADS=8 and the
locked limits beside the clone, with the release bars in place of
recording::

  make signoff THREADS=8 SIGNOFF_RECORD=--release

It ran on a newly set-up machine, and ended with exit 0 after 9,107 s
(2 h 32 min; r20: 8,996 s). Beside it ran the CR-1 runs and the CR-1 case
on the released RTL from another clone (2 threads, 67 s, in its first
minutes) and CI's script on commit aa22477 (8 threads, 769 s, exit 0, in
its last hour, while the release run's own scripts ran on 2 to 4 threads).
As in r20, the base's branch (base, kit-update ECO, metal-only change CR-1,
their own scripts and hand-off views) and the other branch (ssbd_tall, then
ssbd_fast, each with its own scripts and hand-off views) ran side by side,
and the five sign-off runs took turns under the lock.

The flow, the settings and the constraints are those of r20 (commit
f3d47cd). The commits between f3d47cd and 90a889e hold documents,
pictures, the run records r19 and r20, r20's rows in runs/signoff.csv, the
bench runner's failure message (which names the log's last lines and the
free disk space) and CI's free-space line; none of them is read by the
flow or sign-off.

Verdicts
--------

::

  signoff run signoff/ssbd.toml --release --out build/signoff_full
  SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_eco.toml --release --out build/signoff_eco
  SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/ssbd_meco.toml --release --out build/signoff_meco
  SIGNOFF PASS ssbd_meco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/ssbd_tall.toml --release --out build/signoff_tall
  SIGNOFF PASS ssbd_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_fast.toml --release --out build/signoff_fast
  SIGNOFF PASS ssbd_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off reports 1.6d as its version in all five. In each, the lock
check compared the bench and the limits (ssbd_fast's locked limits among
them) with the locked copies, and the record check compared every recorded
figure with runs/signoff.csv, which r20 wrote; each passed (lock 3 of 3 on
ssbd, ssbd_tall and ssbd_fast, 2 of 2 on ssbd_eco and ssbd_meco; record 18
of 18, 19 of 19 on ssbd_eco), so r20's figures, and with them r17's for the
four released designs and r19's for ssbd_fast, stand for r21. The ECO's and
the metal-only change's frozen checks passed as in r18 (the ECO: 17 cells
added, 25 resized, none moved or removed, 107 nets rerouted; the metal-only
change: no cell added, removed, resized or moved, 18 nets rerouted).

ssbd_fast's recorded figures, as sign-off printed them::

  bench_cycles_per_candidate=1152 synth_cells=68773 die_area_um2=31303
  core_area_um2=29761 cell_area_um2=12459 wire_length_um=3.8164e+05
  power_mw=63.598 period_ns=0.909 setup_slack_ns=0.032179
  hold_slack_ns=0.01257 timed_endpoints=85424 exceptions=9
  excepted_endpoints=68 max_delays_ns=0.909 die_aspect=1.5002
  logic_power_mw=23.947

and from its report (build/signoff_fast/report.json): setup at func
SS/TT/FF +32.2/+110.8/+138.1 ps, hold +39.3/+23.2/+12.6 ps in func and in
shift, shift setup at SS +713.2 ps, logic power 23.947 mW (clock network
6.076, sequential 10.100, combinational 7.772, leakage 0.092 mW), IR drop
2.47%, 77,254 placed cells, 12,459.3 um2, utilization 59.8% routed, clk
insertion at SS 270.4 ps, 0 router violations, 0 deck markers beyond
the stock blocks' rules.

Excerpts
--------

ssbd_fast's sign-off, check by check (build/signoff_fast, times and notes
left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      17 of 17 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Layouts
-------

The build folders of r17 to r20 did not survive the machine's replacement,
so r21's files were not compared byte for byte with r20's; the record check
compared every recorded figure (cell counts, areas, wire length, slack by
mode and corner, power) and each came out the same. The MD5 sums of r21's
synthesis netlists, final DEFs and final netlists, for later runs to
compare with (``cd build && md5sum`` on the files named)::

  dd4a3ac953d7f0e6567c0f99c748e3ac  flow/synth/ssbd.v
  ba4f58e56ff2b4ae16b1154202baa9fd  cr1/synth/ssbd.v
  fdaa855b0a9e8852aa6b5f28295cd0a7  tall/synth/ssbd.v
  8b7f87ff6a8a088a4c0331707ef7a370  fast/synth/ssbd.v
  4b27eb993f04f207f0179546a6b89114  flow/final/ssbd.def
  c9e637269fb6e37839030250a7728082  eco/final/ssbd.def
  44612fbd73b836740c5cb5763ede79f1  meco/final/ssbd.def
  6e9ada3bf65fccf457d6ee81a6832ed4  tall/final/ssbd.def
  92ef07768d31e7cb4f4c56a0b2e00804  fast/final/ssbd.def
  2ee8d6e77f369c9e819af7d2f823c713  flow/final/ssbd.v
  2666216c6bb979492c1eea11e428b82a  eco/final/ssbd.v
  4c080c33d604130ad1b9be7a94e146d2  meco/final/ssbd.v
  0cee7d219fe7974e0a7cdc5be823fa7d  tall/final/ssbd.v
  73e28836e614e67c7a9f08fdfc0127e7  fast/final/ssbd.v

Own scripts
-----------

The same as in r20, and all passed::

  SCAN PASS                       (base, ECO, metal-only, tall and fast netlists)
  TARGETS PASS                    (all five layouts)
  XCHECK PASS                     (RTL, the metal-only, tall and fast netlists)
  floorplan check: 0 failed (base, tall and fast); rejects the bad layout: 41 failed
  HOLD BUFFERS PASS: 3,206 classified (base), 3,295 (tall), 3,249 (fast)
  BANNED PASS (ECO, metal-only, tall, fast); CHANGES PASS; METAL CHANGE PASS
  CR-1 runs: 12 of 12 pass on the patched RTL (both builds) and on the
  netlists of ssbd_meco, ssbd_tall and ssbd_fast (cr1_workload: 1,152
  cycles per candidate on each); CR-1 CASE PASS on the released RTL
  (cr1_config and cr1_discard fail, the other ten pass)
  spare reach: tall 40 groups, nearest group centre at most 19.9 um;
  fast 39 groups, at most 20.5 um, median 9.9 um
  PIN ORDER PASS: 204 signal pins (all five views)
  run comparison rejects the bad run (a cut timing line)
  bad cases rejected: cut scan chain, targets' bad layout, cut path report,
  bad hold-buffer netlist, banned-cell netlist, changed-cell layout, the
  kit update's bad layer and bad cell, netlist without the credit reset,
  metal-change layout

ssbd_fast's hold buffers by class (3,249): functional D 1,116, clock gate
enable 13, scan SI 797, SE/TE 0, macro pins 970, output ports 0, logic 173,
mixed 180.

Nothing failed and nothing was skipped in the run. As in r17 to r20,
ssbd_tall's cand_credit shift hold at FF is +2.1 ps against the +10 ps
target of the specification (sign-off passes any hold slack of 0 or more
and records the figure). Not run here, as in r14, r17 and r20: the direct
proof of the metal-only netlist against the patched RTL (make meco-eq),
which gives no answer. The deck's 66 of 330 windows, the typical-only macro
views and the missing antenna rules are as in r20.

CI's script (.ci/run, empty HOME, fresh clone) on commit 1b6731d, which
carries this record, ended with exit 0 after 837 s.
