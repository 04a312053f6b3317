r10: release 1.1 run of both designs from a clean checkout
==========================================================

r10 is one call of make signoff in a fresh clone of commit dd2955d, the
release 1.1 commit, with build/ linked to an empty folder and THREADS=8, and
with the release bars in place of recording::

  make signoff THREADS=8 SIGNOFF_RECORD=--release

It ended with exit 0 after 5,028 s (84 minutes).

The flow, the ECO stages and the constraints are those of r09 (commit
dfe4792); the commits between hold documents and r09's figures in
runs/signoff.csv.

Verdicts
--------

::

  signoff run signoff/ssbd.toml --release --out build/signoff_full
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_eco.toml --release --out build/signoff_eco
  PASS  frozen       10 of 10 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared every recorded figure with runs/signoff.csv,
written by r09, and each came out the same: the flow gives the same layout
from the same inputs, so the figures of r09's records stand for r10.

The project's own scripts in the same run::

  SCAN PASS                       (closed design and ECO design)
  TARGETS PASS                    (closed design and ECO design)
  XCHECK PASS: no unknown control output after reset
  floorplan check: 0 failed; rejects the bad layout: 41 failed
  scan shift rejects the cut chain; targets report rejects the bad layout;
  path excerpt rejects the cut report
  BANNED PASS: no banned instance; CHANGES PASS: 41 cells changed (0.05%)
  banned-cell and changes checks reject their bad cases
  PIN ORDER PASS: 204 signal pins (closed and ECO views), Liberty views ordered

Nothing failed and nothing was skipped in the run. The deck's 66 of 330
windows, the typical-only macro views and the missing antenna rules are as
in r09.
