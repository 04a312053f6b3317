r20: release 1.4 recorded from a clean checkout, five designs
=============================================================

r20 is one call of make signoff in a fresh clone of commit f3d47cd, with
the locked limits beside it, build/ linked to an empty folder and
THREADS=8::

  make signoff THREADS=8 SIGNOFF_RECORD=--record

It derived the updated kit's files, the base's pin placement and the two
copies of the patched RTL, then ran two branches side by side. The base's
branch rebuilt the base from the RTL to GDS, ran its sign-off, the
kit-update ECO and its sign-off, the metal-only change CR-1 and its
sign-off, the project's own scripts on all three and their hand-off views.
The other branch built ssbd_tall and then ssbd_fast from the patched RTL to
GDS, each with its sign-off, its own scripts (make tall-own, make fast-own)
and its hand-off views. The five sign-off runs took turns under a lock. It
ended with exit 0 after 8,996 s (2 h 30 min), and recorded the figures of
the five sign-offs into runs/signoff.csv. The working folder's own
sign-offs and hand-off build of ssbd_fast ran beside it for its first
minutes, and CI's run (below) beside its last ones.

Verdicts
--------

::

  SIGNOFF PASS ssbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_meco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS ssbd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock check passed on all five (the locked limits of ssbd_fast
included). The record check is not applicable in a run that writes the
record; the release run compares with it.

The released designs
--------------------

The shared scripts changed for the grade (the constraints' variables, the
clock repair stage's padding step, the stage settings' digest and the
hand-off copies), each with defaults that leave the released designs as
they were. The four released designs came out byte for byte as in r17 and
r18 (MD5 compared file by file against r18's build folder): the synthesis
netlists of the base, of the patched RTL and of ssbd_tall, and the final
DEF and final netlist of ssbd, ssbd_eco, ssbd_meco and ssbd_tall. Their rows
in runs/signoff.csv are unchanged; r20 added ssbd_fast's 16 rows.

ssbd_fast
---------

Its synthesis netlist, final DEF and final netlist came out byte for byte
as layout a9 of run r19, and so did every figure of its sign-off but the
RTL simulation's time:

  figures: bench_cycles_per_candidate=1152 synth_cells=68773 die_area_um2=31303 core_area_um2=29761
  cell_area_um2=12459 wire_length_um=3.8164e+05 power_mw=63.598 period_ns=0.909 setup_slack_ns=0.032179
  hold_slack_ns=0.01257 timed_endpoints=85424 exceptions=9 excepted_endpoints=68 max_delays_ns=0.909
  die_aspect=1.5002 logic_power_mw=23.947

Own scripts
-----------

All passed::

  SCAN PASS                       (base, ECO, metal-only, tall and fast netlists)
  TARGETS PASS                    (all five layouts)
  XCHECK PASS                     (RTL, the metal-only, tall and fast netlists)
  floorplan check: 0 failed (base, tall, fast); rejects the bad layout: 41 failed
  HOLD BUFFERS PASS: 3,206 classified (base), 3,295 (tall), 3,249 (fast)
  BANNED PASS: no banned instance (ECO, metal-only, tall, fast)
  CHANGES PASS, METAL CHANGE PASS
  CR-1 CASE PASS: the released RTL fails every CR-1 run whose results CR-1 changes, and passes the others
  CR-1 runs on the patched RTL and on the metal-only, tall and fast netlists: 1,152 cycles per candidate
  spare reach: tall 40 groups, at most 19.9 um; fast 39 groups, at most 20.5 um
  PIN ORDER PASS: 204 signal pins match the layout (five hand-off builds)
  Liberty views ordered slow > typical > fast at cand_credit (five hand-off builds)

and every bad case was rejected, the run comparison's included
(COMPARE FAIL on the bad timing line).

CI
--

.ci/run on a clean clone of df478d8 (the documents after f3d47cd), with
an empty HOME and the locked limits beside it, passed in 800 s: the lock,
design, bench, coverage and mutant checks, the base through placement with
its equivalence, early sign-off and floorplan check, the four-state reset
run, the pin order cases, the CR-1 runs and their case, and the derivative
and the grade through placement with their floorplan checks and early
sign-offs.
The same run on a clean clone of 56b4a2c, the commit that carries this
record's rows, passed in 757 s.

Not run
-------

The release run with the release bars, which compares every figure with
this record, was not run in this session.
