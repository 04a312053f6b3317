r27: release 1.5 run of the six designs from a clean checkout
=============================================================

r27 is one call of make signoff in a fresh clone of commit d384ce0, the
release 1.5 commit, with build/ linked to an empty folder, THREADS=8 and
the locked limits beside the clone, with the release bars in place of
recording::

  make signoff THREADS=8 SIGNOFF_RECORD=--release

It ended with exit 0 after 10,669 s (2 h 58 min; r26: 11,452 s), with
nothing else running on the machine. As in r26, the base's branch (base,
kit-update ECO, metal-only change CR-1), ssbd_feco's branch and the
derivatives' branch (ssbd_tall, then ssbd_fast) ran side by side, each
design with its own scripts and hand-off views, and the six sign-off runs
took turns under the lock.

The flow, the settings, the constraints and the scripts are those of
r26 (69b92c5). The commits between c4b2907, which r26 built, and d384ce0
hold r26's record, its rows in runs/signoff.csv, the README and the
hand-off note; none of them is read by the flow or by sign-off, other
than runs/signoff.csv, which the record check compares with.

Verdicts
--------

::

  signoff run signoff/ssbd_feco.toml --release --out build/signoff_feco
  SIGNOFF PASS ssbd_feco: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_tall.toml --release --out build/signoff_tall
  SIGNOFF PASS ssbd_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_fast.toml --release --out build/signoff_fast
  SIGNOFF PASS ssbd_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd.toml --release --out build/signoff_full
  SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_eco.toml --release --out build/signoff_eco
  SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/ssbd_meco.toml --release --out build/signoff_meco
  SIGNOFF PASS ssbd_meco: 31 passed; not applicable: antenna, rebuilt, levels

The sign-off reports 1.6d as its version in all six. The lock check passed
in each (3 of 3 items on ssbd, ssbd_tall and ssbd_fast, 2 of 2 on
ssbd_feco, ssbd_eco and ssbd_meco; "0 of 40 locked files are missing or
changed"), and the record check compared every recorded figure with
runs/signoff.csv, which r26 wrote (18 of 18 items, 19 of 19 on ssbd_eco).
The frozen checks of ssbd_eco and ssbd_meco passed. The release bars are
on in every report (release: true), and no check was left out (not_run is
empty).

Figures
-------

From each sign-off's report (setup at SS func, hold at FF over both
modes), equal to r26's:

=========== ========== ========= ============ ======= ======== ==============
Design      Setup (ps) Hold (ps) Logic (mW)   IR drop Placed   Utilization
=========== ========== ========= ============ ======= ======== ==============
ssbd        +30.6      +13.3     21.623       2.24%   74,901   59.0%
ssbd_eco    +23.2      +12.2     21.882       2.24%   74,918   59.0%
ssbd_meco   +23.2      +12.2     21.882       2.24%   74,918   59.0%
ssbd_feco   +37.3      +12.0     21.885       2.24%   75,301   59.1%
ssbd_tall   +18.4      +13.3     21.854       2.15%   75,118   59.1%
ssbd_fast   +40.4      +11.8     24.018       2.47%   77,912   60.0%
=========== ========== ========= ============ ======= ======== ==============

ssbd_fast's setup is at its 0.909 ns period. ssbd_tall's worst setup path
is cand_credit, +18.4 ps against the +30 ps target of the specification.

Layouts
-------

The synthesis netlists, final DEFs and final netlists of all six designs
have the MD5 sums that r26 recorded (``cd build && md5sum`` on the files
named in runs/r26_release_record.rst, all 17 equal), so r27 rebuilt r26's
layouts byte for byte, and the base, ssbd_eco and ssbd_meco are again
those of r21.

Own scripts
-----------

The same as in r26, and all passed::

  SCAN PASS                       (six netlists)
  TARGETS PASS                    (six layouts)
  XCHECK PASS                     (RTL, the metal-only, full-layer, tall and fast netlists)
  floorplan check: 0 failed on base, full-layer, tall and fast; rejects the bad layout (41 failed)
  HOLD BUFFERS PASS: 3,206 (base), 3,223 (metal-only), 2,931 (full-layer), 3,124 (tall), 3,509 (fast)
  BANNED PASS (ECO, metal-only, full-layer, tall, fast); CHANGES PASS; METAL CHANGE PASS
  CR-1 runs pass on the patched RTL and the metal-only netlist, and with the
  fix on the tall and fast netlists, cr1_held_exponent among them;
  CR-1 CASE PASS
  CR-2 runs pass on the patched RTL with the fix and on ssbd_feco's
  netlist, cr2_sequence and cr2_held_exponent among them
  HELD EXPONENT CASE PASS: cr1_held_exponent and cr2_held_exponent fail
  without the fix at results 4, 5, 6, 7 and 9, with dmrs4 and dmrs8
  spare reach: feco 39 groups, at most 20.5 um; tall 40 groups, at most 19.6 um; fast 39 groups, at most 21.2 um
  PIN ORDER PASS: 204 signal pins match the layout (six hand-off builds)

Every bad case was rejected: the cut scan chain, targets' bad layout, the
cut path report, the bad hold-buffer netlists, the banned-cell netlist,
the changed-cell layout, the kit update's bad layer and bad cell, the
netlist without the credit reset, the metal-change layout and the bad run
of the run comparison. The log's FAIL lines are these cases and the
expected misses of the CR-1 and held-exponent cases on the RTL without the
change; it holds no error and no skipped step.

Hand-off views
--------------

make handoff built the views of all six designs, and every Liberty check
found the views ordered slow over typical over fast at cand_credit.
cand_credit from clk is, late at slow, typical and fast: ssbd_feco 266.0,
209.0 and 178.8 ps; ssbd_tall 282.9, 219.7 and 184.7 ps; ssbd_fast 146.7,
108.4 and 86.8 ps, as r26 gave.

Not run
-------

The direct proof of ssbd_meco's netlist against the patched RTL
(make meco-eq), which gives no answer, as in every release run since r14.
The held-exponent run is not among sign-off's bench runs (the CR-1 and
CR-2 design files hold sign-off's maximum of twelve); make signoff ran it
through the project's own CR-1 and CR-2 runs above.
