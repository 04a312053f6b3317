r15: release 1.2 run of the three designs from a clean checkout
===============================================================

r15 is one call of make signoff in a fresh clone of commit 3464064, the
release 1.2 commit, with build/ linked to an empty folder, THREADS=8 and the
locked limits beside the clone, with the release bars in place of
recording::

  make signoff THREADS=8 SIGNOFF_RECORD=--release

It ended with exit 0 after 9,804 s (2 h 43 min), with nothing else on the
machine. The CR-1 runs on the gate-level netlist (two threads) and the
three sets of hand-off views (three threads) took the last 55 minutes.

The flow, the ECO stages, the metal-only change and the constraints are
those of r14 (commit 1ef0fde); the commits between hold documents and
r14's figures in runs/signoff.csv.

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

The lock check compared the bench and the limits with the locked copies,
and the record check compared every recorded figure with runs/signoff.csv,
written by r14; each came out the same, so r14's figures stand for r15.

The project's own scripts in the same run::

  SCAN PASS                       (base, ECO and metal-only netlists)
  TARGETS PASS                    (base, ECO and metal-only layouts)
  XCHECK PASS                     (RTL, and the metal-only netlist)
  floorplan check: 0 failed; rejects the bad layout: 41 failed
  HOLD BUFFERS PASS: 3,206 classified
  BANNED PASS (ECO and metal-only); CHANGES PASS: 42 cells changed (0.06%)
  METAL CHANGE PASS: layers touched V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  CR-1 runs: 12 of 12 pass on the patched RTL in both builds and on the
  metal-only netlist; CR-1 CASE PASS on the released RTL (cr1_config and
  cr1_discard fail, the other ten pass)
  PIN ORDER PASS: 204 signal pins (base, ECO and metal-only views),
  Liberty views ordered slow > typical > fast
  bad cases rejected: cut scan chain, targets' bad layout, cut path report,
  bad hold-buffer netlist, banned-cell netlist, changed-cell layout,
  netlist without the credit reset, metal-change layout

Nothing failed and nothing was skipped in the run. Not run here, as in
r14: the direct proof of the metal-only netlist against the patched RTL
(make meco-eq), which gives no answer. The deck's 66 of 330 windows, the
typical-only macro views and the missing antenna rules are as in r14.
