r26: release 1.5 recorded from a clean checkout, six designs
============================================================

r26 is one call of make signoff in a fresh clone of commit c4b2907, with the
locked limits beside it, build/ linked to an empty folder and THREADS=8::

  make signoff THREADS=8 SIGNOFF_RECORD=--record

The flow, the settings, the constraints and the scripts are those of
69b92c5, which holds ssbd_tall's setup repair of run r25; c4b2907 adds r25's
record only.

It derived the updated kit's files, the base's pin placement and the
patched RTL copies, then ran three branches side by side: the base's
(the base from the RTL to GDS with its sign-off, the kit-update ECO and its
sign-off, the metal-only change CR-1 and its sign-off, with the project's
own scripts after each and their hand-off views), ssbd_feco's (its layout
from the CR-1, CR-2 and held-exponent copy, its sign-off, own scripts and
hand-off views) and the derivatives' (ssbd_tall and then ssbd_fast, each
with its sign-off, own scripts and hand-off views). The six sign-off runs
took turns under a lock. It ended with exit 0 after 11,452 s (3 h 11 min),
with nothing else running on the machine, and recorded the figures of the
six sign-offs into runs/signoff.csv.

Verdicts
--------

::

  SIGNOFF PASS ssbd_feco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_meco: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off reports 1.6d as its version in all six. The lock check
passed on all six. The record check is not applicable in a run that writes
the record; the release run compares with it. ssbd_feco is judged against
the base's locked limits (signoff/ssbd.limits.toml).

Files
-----

MD5 sums (``cd build && md5sum`` on the files named)::

  dd4a3ac953d7f0e6567c0f99c748e3ac  flow/synth/ssbd.v
  ba4f58e56ff2b4ae16b1154202baa9fd  cr1/synth/ssbd.v
  723e484455789082d4685a0b0d8a75ba  tall/synth/ssbd.v
  7c96927f3c62c8d1155f9a671ad95738  fast/synth/ssbd.v
  5edef146edec402a5a07fed6200171a1  feco/synth/ssbd.v
  4b27eb993f04f207f0179546a6b89114  flow/final/ssbd.def
  c9e637269fb6e37839030250a7728082  eco/final/ssbd.def
  44612fbd73b836740c5cb5763ede79f1  meco/final/ssbd.def
  cba90bc0c1f05ef7ea37700367224752  tall/final/ssbd.def
  761a0ddca9905f2b1a373793ba52a6dd  fast/final/ssbd.def
  c4d1c4298d439730e6d77835b51c40ee  feco/final/ssbd.def
  2ee8d6e77f369c9e819af7d2f823c713  flow/final/ssbd.v
  2666216c6bb979492c1eea11e428b82a  eco/final/ssbd.v
  4c080c33d604130ad1b9be7a94e146d2  meco/final/ssbd.v
  35a6a743685be78ca33537aa1ca4432f  tall/final/ssbd.v
  748b3f4335f1221e3fca98d2f248d74c  fast/final/ssbd.v
  7178aab0026b4cd7b4c723c7655375b3  feco/final/ssbd.v

The base, ssbd_eco and ssbd_meco (and the CR-1 synthesis) came out byte for
byte as in runs/r21_release.rst, so the new setup-repair settings, empty for
them, change nothing in their layouts, and their rows in runs/signoff.csv
were written again with the same values. ssbd_tall's final DEF and netlist
equal trial p5 of run r25. ssbd_fast and ssbd_feco are r24's layouts
(logic power 24.0176 and 21.8852 mW, as there). The record's changes are
the rows of ssbd_feco (r23's ECO design is replaced by the layout laid out
afresh with the fix), ssbd_tall and ssbd_fast: eight figures each.

Figures
-------

From each sign-off's report (setup at SS func, hold at FF over both modes):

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

ssbd_tall's worst setup path is cand_credit (+18.4 ps against the +30 ps
target of the specification); its shift hold at FF is +13.4 ps. Its logic
power is clock 5.574, sequential 9.330, combinational 6.950 and leakage
0.074 mW, 46 uW under the 21.9 mW goal.

Own scripts
-----------

All passed, and every bad case was rejected::

  SCAN PASS                       (base, ECO, metal-only, full-layer, tall and fast netlists)
  TARGETS PASS                    (all six layouts); SLVT 4.8% base, ECO and metal-only, 5.7% feco, 5.7% tall, 7.6% fast
  XCHECK PASS                     (RTL, the metal-only, full-layer, tall and fast netlists)
  floorplan check: 0 failed on base, full-layer, tall and fast; rejects the bad layout (41 failed)
  HOLD BUFFERS PASS: 3,206 (base), 3,223 (metal-only), 2,931 (full-layer), 3,124 (tall), 3,509 (fast) classified
  BANNED PASS (ECO, metal-only, full-layer, tall, fast); CHANGES PASS; METAL CHANGE PASS
  CR-1 runs: pass on the patched RTL and on the metal-only netlist; with the fix, on the tall and fast
  netlists, held_exponent among them; CR-1 CASE PASS
  CR-2 runs: pass on the patched RTL with the fix and on ssbd_feco's netlist, cr2_sequence and
  cr2_held_exponent among them
  HELD EXPONENT CASE PASS: cr1_held_exponent and cr2_held_exponent fail without the fix at results
  4, 5, 6, 7 and 9, with dmrs4 and dmrs8
  spare reach: feco 39 groups, at most 20.5 um; tall 40 groups, at most 19.6 um; fast 39 groups, at most 21.2 um
  PIN ORDER PASS: 204 signal pins match the layout (six hand-off builds)

The bad cases rejected: the cut scan chain, targets' bad layout, the bad
hold-buffer netlists, the banned-cell netlist, the changed-cell layout, the
kit update's bad layer and bad cell, the netlist without the credit reset,
the metal-change layout and the bad run of the run comparison. The FAIL
lines of the log are these cases and the CR-1 and held-exponent cases'
expected misses on the RTL without the change. Nothing failed and nothing
was skipped.

Hand-off views
--------------

make handoff built the views of all six designs; each pin order check
passed. ssbd_tall's cand_credit from clk in its Liberty views is 282.9,
219.7 and 184.7 ps late (slow, typical, fast), ssbd_fast's 146.7, 108.4 and
86.8 ps (doc/handoff.rst).

Not run
-------

The release run with the release bars, which compares every figure with
this record, was not run in this session.

CI
--

.ci/run on a clean clone of 964763a (the commit that carries this record),
with an empty HOME and the locked limits beside it, ended with exit 0
after 1,394 s, with nothing else on the machine.
