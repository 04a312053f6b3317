r07: release run of both designs from a clean checkout
======================================================

r07 is one call of make signoff in a fresh clone of commit bf90a58, with
build/ linked to an empty folder and THREADS=8, and with the release bars
in place of recording::

  make signoff THREADS=8 SIGNOFF_RECORD=--release

It ended with exit 0 after 4,424 s (74 minutes).

The flow, the ECO stages and the constraints are those of r06 (commit
32edd6a). Since then the ECO configuration's corners take the kit's Liberty
(runs/r06_eco.rst), both configurations hold the derived outline as a goal,
and make handoff builds the views of both designs.

Verdicts
--------

::

  signoff run signoff/ssbd.toml --release --out build/signoff_full
  PASS  record       17 of 17 items passed
  SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_eco.toml --release --out build/signoff_eco
  PASS  frozen       10 of 10 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared every recorded figure with runs/signoff.csv,
written by r06, and each came out the same to the last digit that r06
recorded: the flow gives the same layout from the same inputs.

The project's own scripts in the same run::

  SCAN PASS                       (closed design and ECO design)
  TARGETS PASS                    (closed design and ECO design)
  XCHECK PASS: no unknown control output after reset
  floorplan check: 0 failed; rejects the bad layout: 41 failed
  BANNED PASS: no banned instance
  CHANGES PASS                    (87 of 74,692 cells, 0.12%)
  PIN ORDER PASS: 204 signal pins match the layout (west 69, north 52, east 66, south 17), abstract agrees
  Liberty views ordered slow > typical > fast at cand_credit

and every bad case was rejected: the cut scan chain, the targets layout,
the floorplan layout, the cut timing report, the banned netlist, the layout
changed beyond 8%, both kit-update cases, the pin order file and the
Liberty views out of order.

Figures
-------

====================== ===================== =====================
Figure                 Closed design         ECO design
====================== ===================== =====================
setup SS / TT / FF     +40.2 / +105.8 /      +33.1 / +100.6 /
func (ps)              +139.3                +134.8
hold SS / TT / FF      +34.7 / +22.0 /       +35.4 / +24.6 /
func and shift (ps)    +11.7                 +12.8
setup shift SS (ps)    +830.0                +819.0
static IR drop         2.25%                 2.25%
power, workload run    61.8 mW               62.1 mW
placed cells           74,692                74,749
SLVT share             5.1%                  5.1%
banned instances       10                    0
DRC, LVS               0 markers, passes     0 markers, passes
====================== ===================== =====================

Nothing is on the pending list. What the run leaves to the reader, as in
r06: the macros' typical-only views, the deck's 66 windows of 330, and the
kit's missing antenna rules.
