r24: the held-exponent fix, laid out in ssbd_feco, ssbd_tall and ssbd_fast
===========================================================================

A candidate lost under its read watch set the channel estimate's held
exponent, because the estimate held it at its exponent step, long before
the control unit's lost decision. The fix (eco/held_exponent/) keeps the
exponent pending and holds it at the dispatch with be_lost low. The run
held_exponent (cr1_ and cr2_ twins) fails on the CR-1 and CR-2 RTL without
the fix at the four occasions after a lost new combination and at the
result after a lost first candidate after rst_n, with four and eight
correlators, and passes with it::

  HELD EXPONENT CASE PASS: without the fix cr2_held_exponent fails at results 4, 5, 6, 7
  (occasions 4 to 7 after the lost new combination) and 9 (first result after the lost
  candidate after rst_n), with dmrs4 and dmrs8

Case A's sss_metric with the fix is 1,109, 3,103 and 7,322 before the loss
and 12,419, 20,647, 26,802 and 36,240 after it; without the fix the four
later occasions stay at 7,326 to 7,339. Case B gives 311 with the fix and 0
without. Every cr1_* and cr2_* run passes on the fixed RTL.

Layouts
-------

ssbd_feco is laid out afresh with CR-1, CR-2 and the fix in the base's slot
on the updated kit (flow/feco_layout_settings.mk); ssbd_tall and ssbd_fast
run their settings on the fixed CR-1 copy. Each layout took about ten
minutes at THREADS=8, and sign-off's timing (--only timing) about nine.
Sign-off's figures (SS func setup, FF hold; ps):

========= ======================== ============ ========== ==================
Layout    Change                   Setup SS     Hold FF    cand_credit shift
                                                           hold FF
========= ======================== ============ ========== ==================
feco      base settings            +37.3        +12.0      +12.3
tall t1   tall settings (BUFx4)    +8.5         +12.6      +18.7
tall t2   BUFx2 head, 225 ps       +20.6        +11.6      +13.0
fast t1   fast settings            +25.2        +12.2      n/a (pin)
fast t2   route setup margin 30    +40.4        +11.8      n/a (pin)
========= ======================== ============ ========== ==================

In tall t1 the credit register's clock came at 203 ps and its QN drove the
port's inverter, a hold buffer and an internal inverter (7.6 fF, 77.8 ps
clock to output), so cand_credit met its 650 ps budget by +8.5 ps. A BUFx2
at the head of its branch is lighter on the tap and brought the clock about
12 ps earlier (t2). The next net up the tree (clknet_leaf_4) would give about
30 ps more setup and leave shift hold near zero, so t2 is kept, under the
+30 ps setup target and over the +10 ps hold target.

In fast t1 the worst path was scan_in[5] to the first flip-flop of chain 5
in func, +25.2 ps against the grade's +27 ps, behind five hold buffers with
+31.6 ps of hold at FF. The global route stage's repair stopped at its
20 ps margin (the flow read +24.4 ps there). With a margin of 30 ps (t2)
the worst path is a link input at +40.4 ps and hold +11.8 ps.

Sign-off
--------

Whole sign-off runs, without the record or release bars::

  SIGNOFF PASS ssbd_feco: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL ssbd_tall (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS ssbd_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ssbd_feco: logic power 21.885 mW (clock 5.684, sequential 9.261,
combinational 6.940, leakage 0.078 mW), IR drop 2.24%, 75,301 placed cells
(66,732 at synthesis), 59.1% utilization, 0 router violations, 0 deck
markers beyond the stock blocks'. ssbd_tall: logic power 22.04 mW against
the 21.9 mW goal (release 1.4's layout: 21.897 mW), combinational 7.131 and
leakage 0.092 mW, IR drop 2.15%, 75,287 placed cells. The miss stands in
signoff/pending; no power recovery was tried in r24. ssbd_fast: logic power
24.018 mW against its 24.1 mW goal (clock 6.164, sequential 10.090,
combinational 7.763, leakage 0.087 mW), IR drop 2.47%, 77,912 placed cells
(69,064 at synthesis), 60.0% utilization, 0 router violations.

Not run in r24: the hand-off views of ssbd_tall and ssbd_fast, the record
run and the release run.

make feco-own on ssbd_feco passed in full::

  SCAN PASS        8 chains: 183 (fe_clk), 2,263 to 2,264 (clk), 0 bits wrong
  CR-2 runs        12 twins on the fixed RTL and on the final netlist, and
                   cr2_sequence and cr2_held_exponent on the bench copy, pass
  HELD EXPONENT CASE PASS on the CR-1 and CR-2 RTL without the fix
  TARGETS PASS     SLVT 5.7% of 75,301 cells, combiner loop assertion in 24 runs
  XCHECK PASS      no unknown control output after reset
  floorplan check  0 failed
  HOLD BUFFERS PASS: 2,931 classified
  BANNED PASS      no banned instance
  spare reach      39 groups, nearest group centre at most 20.5 um

The full-layer change's repair stage
------------------------------------

The stage now takes its reference hold misses from ssbd_meco's final
database, timed by the patch stage before its edits. Its first run at
87fc7d7 (a rebuild of the base, the ECO and ssbd_meco at THREADS=4) failed:
the patch stage timed with ideal clocks and found no miss, and the repair
stage then refused cand_credit's shift hold (-7.1 ps by the layout's timing).
With the clocks propagated (11baddd) the start list holds that one miss
(-7.07 ps) and the stage passed with -7.1 ps at its end. No design is built
by this stage any more.

make feco-handoff built ssbd_feco's views from this layout, and its pin
order check passed (204 signal pins, the abstract agrees). CI's script
(.ci/run with an empty HOME) passed on 2af435e, whose code is that of
8e6ca34, in about 40 minutes beside the runs above.

make tall-own and make fast-own passed in full: scan shift through 8 chains
(183; 2,261 to 2,262) with 0 bits wrong, the CR-1 runs and cr1_held_exponent
on the fixed RTL and on each final netlist, TARGETS PASS (SLVT 8.0% and
7.6%), XCHECK PASS, the floorplan check (0 failed), HOLD BUFFERS PASS (3,077
and 3,509 classified), BANNED PASS, and spare reach (40 groups within
19.6 um, 39 groups within 21.2 um), with ssbd_fast's comparison bad case.
