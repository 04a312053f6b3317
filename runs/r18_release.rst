r18: release 1.3 run of the four designs from a clean checkout
==============================================================

r18 is one call of make signoff in a fresh clone of commit ac24f34, the
release 1.3 commit, with build/ linked to an empty folder, THREADS=8 and the
locked limits beside the clone, with the release bars in place of
recording::

  make signoff THREADS=8 SIGNOFF_RECORD=--release

It ended with exit 0 after 7,975 s (2 h 13 min), with nothing else on the
machine but one congestion-map session of about 20 s (4 threads, 2 GB) on
r17's build folder. As in r17, the base's branch (base, kit-update ECO,
metal-only change CR-1, their own scripts and hand-off views) and the
derivative's branch (ssbd_tall, make tall-own and its hand-off views) ran
side by side, and the four sign-off runs took turns under the lock.

The flow, the derivative's settings and the constraints are those of r17
(commit 2e39d49); the commit between them holds r17's figures in
runs/signoff.csv and documents.

Verdicts
--------

::

  signoff run signoff/ssbd.toml --release --out build/signoff_full
  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_eco.toml --release --out build/signoff_eco
  PASS  lock         2 of 2 items passed
  PASS  frozen       10 of 10 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/ssbd_meco.toml --release --out build/signoff_meco
  PASS  lock         2 of 2 items passed
  PASS  frozen       9 of 9 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd_meco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/ssbd_tall.toml --release --out build/signoff_tall
  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check compared the bench and the limits, ssbd_tall's among them,
with the locked copies, and the record check compared every recorded figure
with runs/signoff.csv, written by r17; each came out the same, so r17's
figures stand for r18. ssbd_tall's recorded figures::

  bench_cycles_per_candidate=1152 synth_cells=66449 die_area_um2=31268
  core_area_um2=29727 cell_area_um2=12218 wire_length_um=3.8211e+05
  power_mw=57.946 period_ns=1 setup_slack_ns=0.031934 hold_slack_ns=0.002111
  die_aspect=0.66683 logic_power_mw=21.897

Layouts
-------

The synthesis netlists, final DEFs and final netlists of the base, the ECO,
the metal-only change and ssbd_tall are byte for byte those of r17 (MD5
compared file by file against r17's build folder).

Own scripts
-----------

The same as in r17, and all passed::

  SCAN PASS                       (base, ECO, metal-only and tall netlists)
  TARGETS PASS                    (all four layouts)
  XCHECK PASS                     (RTL, the metal-only netlist, the tall netlist)
  floorplan check: 0 failed (base and tall); rejects the bad layout: 41 failed
  HOLD BUFFERS PASS: 3,206 classified (base), 3,295 (tall)
  BANNED PASS (ECO, metal-only, tall); CHANGES PASS; METAL CHANGE PASS
  CR-1 runs: 12 of 12 pass on the patched RTL (both builds) and on the
  netlists of ssbd_meco and ssbd_tall; CR-1 CASE PASS on the released RTL
  (cr1_config and cr1_discard fail, the other ten pass)
  spare reach (tall): 40 groups, nearest group centre at most 19.9 um,
  median 9.6 um
  PIN ORDER PASS: 204 signal pins (all four views), Liberty views ordered
  slow > typical > fast at cand_credit
  bad cases rejected: cut scan chain, targets' bad layout, cut path report,
  bad hold-buffer netlist, banned-cell netlist, changed-cell layout, the
  kit update's bad layer and bad cell, netlist without the credit reset,
  metal-change layout

Nothing failed and nothing was skipped in the run. As in r17, ssbd_tall's
cand_credit shift hold at FF is +2.1 ps against the +10 ps target of the
specification (sign-off passes any hold slack of 0 or more and records the
figure). Not run here, as in r14 and
r17: the direct proof of the metal-only netlist against the patched RTL
(make meco-eq), which gives no answer. The deck's 66 of 330 windows, the
typical-only macro views and the missing antenna rules are as in r17.
