r17: release 1.3 recorded from a clean checkout, four designs
=============================================================

r17 is one call of make signoff in a fresh clone of commit 2e39d49, with
build/ linked to an empty folder and THREADS=8::

  make signoff THREADS=8 SIGNOFF_RECORD=--record

It derived the updated kit's files and the base's pin placement, then ran
two branches side by side. The base's branch rebuilt the base from the RTL
to GDS, ran its sign-off, the kit-update ECO and its sign-off, the
metal-only change CR-1 and its sign-off, the project's own scripts on all
three and their hand-off views. The derivative's branch built ssbd_tall from
the patched RTL to GDS, ran its sign-off, make tall-own and its hand-off
views. The four sign-off runs took turns under a lock. It ended with exit
0 after 8,059 s (2 h 14 min), and recorded the figures of the four sign-offs into
runs/signoff.csv.

A first attempt of the same call (from commit 9f12274) ran both branches'
sign-offs at once, and the machine ran out of memory (47 GB): the kernel
killed the base's sign-off 6 minutes in. The lock was added for r17 (commit
2e39d49), and no other run shared the machine during r17.

The clone had no locked limits beside it, so the lock check was not
applicable in this run; the release run compares them.

Verdicts
--------

::

  signoff run signoff/ssbd.toml --record --out build/signoff_full
  SIGNOFF PASS ssbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

  signoff run signoff/ssbd_eco.toml --record --out build/signoff_eco
  SIGNOFF PASS ssbd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

  signoff run signoff/ssbd_meco.toml --record --out build/signoff_meco
  SIGNOFF PASS ssbd_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

  signoff run signoff/ssbd_tall.toml --record --out build/signoff_tall
  SIGNOFF PASS ssbd_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Layouts
-------

The base, ssbd_eco and ssbd_meco came out byte for byte as in r14 (the
synthesis, the final DEF and the final netlist of the base, and the final
DEF and netlist of the ECO and of the metal-only change), and their
figures are r14's. ssbd_tall came out byte for byte as layout A3 of run r16
(runs/r16_tall.rst), with the same figures:

================================ =============================================
Figure (ssbd_tall)               r17
================================ =============================================
die                              144.396 x 216.540 um (31,267.5 um2, width
                                 over height 0.667)
synthesized, placed cells        66,449, 74,968 (12,218.1 um2)
setup, func SS / TT / FF         +31.9 / +97.6 / +131.8 ps
hold, func SS / TT / FF          +39.1 / +26.2 / +13.2 ps
setup, shift SS / TT / FF        +819.9 / +885.4 / +919.8 ps
hold, shift SS / TT / FF         +14.7 / +6.7 / +2.1 ps (cand_credit)
logic power                      21.897 mW (block 57.946 mW)
IR drop                          2.15%
wire length                      382,115 um, 0 router faults, 0 deck markers
================================ =============================================

The only figure under its target is cand_credit's shift hold at FF (+2.1
ps against +10 ps), as in r16.

Own scripts
-----------

Base, ECO and metal-only change: scan shift, the bench, targets, the
four-state reset run, the floorplan check and its bad case, the records
case, the hold buffers and their bad cases, the ECO's banned-cell and
changed-cell checks and their bad cases, the kit-update bad cases, the
metal-change check and its bad case, the four-state run on ssbd_meco's
netlist and its bad case, the CR-1 runs on the patched RTL and on
ssbd_meco's netlist, the CR-1 runs on the released RTL (cr1_config and
cr1_discard fail as they must) and the hand-off views of the three: all
passed.

ssbd_tall (make tall-own, make tall-handoff)::

  SCAN PASS                      (8 chains)
  the 12 CR-1 runs on its patched RTL and on its final netlist: all pass
  TARGETS PASS
  XCHECK PASS: no unknown control output after reset
  floorplan check: 0 failed
  HOLD BUFFERS PASS: 3,295 classified
  BANNED PASS: no banned instance
  spare reach: 40 groups, 73848 cells, nearest group centre at most 19.9 um, median 9.6 um, 95% within 15.4 um
  PIN ORDER PASS: 204 signal pins match the layout (west 69, north 52, east 66, south 17), abstract agrees
  Liberty views ordered slow > typical > fast at cand_credit
