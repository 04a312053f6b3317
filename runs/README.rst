Layout runs
===========

One row for each layout run that decided something. WNS and TNS are setup at
the SS corner in the func mode, hold is the worst hold slack, overflow is the
global router's overflowing edges, and DRC is the detailed router's violation
count. Area is the standard-cell area over the core, with macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - r01
     - 6a0948b
     - placement repair
     - +5.9
     - 0
     - -8.5 (ideal clocks)
     - 2 edges (trial global route)
     - not run
     - 78,285
     - 57.3%
     - r01_first_placement.rst
   * - r02
     - 08372d9
     - placement repair (CI run from a clean checkout)
     - +17.9
     - 0
     - -8.4 (ideal clocks)
     - not run
     - not run
     - 72,573 at synthesis
     - 57.1%
     - r02_four_correlators.rst
   * - r03
     - 0c6aa4d
     - routed, GDS, whole sign-off
     - +20.4 (sign-off, SS)
     - 0
     - +10.1 (shift, FF)
     - 0
     - 0 router, 7,096 deck (M7.W.5)
     - 80,939
     - 58.5%
     - r03_first_routed_signoff.rst
   * - r04
     - b3b7ef1
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +23.7 (sign-off, SS)
     - 0
     - +6.9 (shift, FF)
     - 0
     - 0 router, 0 deck
     - 80,880
     - 58.5%
     - r04_signoff_pass.rst
   * - r04 ECO
     - 102c59e
     - kit-update ECO on r04, GDS, whole sign-off of ssbd_eco: SIGNOFF PASS
     - +13.7 (sign-off, SS, new capacitance)
     - 0
     - +6.6 (shift, FF)
     - not run (incremental)
     - 0 router, 0 deck
     - 80,913
     - 58.5%
     - r04_eco_damage.rst, r04_eco.rst
   * - r05
     - 1360d05 to c8ee62d
     - register clock gating and cell-set trials, each routed to GDS; sign-off slack on four
     - +38.7 (g1a, sign-off, SS)
     - 0
     - +8.9 (g1a, shift, FF)
     - not run
     - 0 router on every trial
     - 74,203 to 76,609
     - 57.2% to 57.9% (placed)
     - r05_register_clock_gating.rst
   * - r06
     - 32edd6a
     - make signoff from a clean checkout: routed, GDS, whole sign-off: SIGNOFF PASS
     - +40.2 (sign-off, SS)
     - 0
     - +11.7 (func and shift, FF)
     - not run
     - 0 router, 0 deck
     - 74,692
     - 59.1%
     - r06_gated_signoff.rst
   * - r06 ECO
     - 32edd6a
     - kit-update ECO in the same run; 29 of 30, frozen passed on its own after the corner fix
     - +33.1 (sign-off, SS, new capacitance)
     - 0
     - +12.8 (func and shift, FF)
     - not run (incremental)
     - 0 router, 0 deck
     - 74,749
     - 59.1%
     - r06_eco.rst
   * - r07
     - bf90a58
     - make signoff with the release bars from a clean checkout: both designs, SIGNOFF PASS (30 and 31 passed), hand-off views
     - +40.2 closed, +33.1 ECO (sign-off, SS)
     - 0
     - +11.7 closed, +12.8 ECO (FF)
     - not run
     - 0 router, 0 deck
     - 74,692 and 74,749
     - 59.1%
     - r07_release.rst
   * - r08
     - d47a037, dfe4792
     - power recovery trials p1 to p6 and e1 to e4, routed to GDS; sign-off's power and slack checks (p6 whole sign-off: all but the record check passed)
     - +14.0 to +45.4 (sign-off, SS); p6 +38.0, e3 +39.1
     - 0
     - -1.2 to +17.2 (credit shift hold, FF); e3 +14.0
     - not run
     - 0 router on every trial; p6 0 deck
     - 78,483 (p6)
     - 59.8% (p6)
     - r08_power_recovery.rst
   * - r09
     - dfe4792
     - make signoff from a clean checkout, recording: routed, GDS, whole sign-off of both designs, SIGNOFF PASS (29 and 30 passed), hand-off views
     - +39.1 closed, +31.1 ECO (sign-off, SS)
     - 0
     - +14.0 closed, +15.0 ECO (FF)
     - not run
     - 0 router, 0 deck
     - 78,483 and 78,491
     - 59.7%
     - r09_power_signoff.rst, r09_eco.rst
   * - r10
     - dd2955d
     - make signoff with the release bars from a clean checkout: both designs, SIGNOFF PASS (30 and 31 passed), record reproduced, hand-off views
     - +39.1 closed, +31.1 ECO (sign-off, SS)
     - 0
     - +14.0 closed, +15.0 ECO (FF)
     - not run
     - 0 router, 0 deck
     - 78,483 and 78,491
     - 59.7%
     - r10_release.rst
   * - r11 (h1 to h3)
     - f8488a3
     - hold-buffer trials on r09's synthesis and placement, each to the final stage; sign-off slack only
     - +21.6, +39.7, +39.3 (sign-off, SS)
     - 0
     - +15.0, +13.3, +8.6 (FF)
     - not run
     - 0 router
     - 74,208 (h2)
     - 58.7% (h2)
     - r11_hold_buffers.rst
   * - r12 (sp1, sp2)
     - 38121e1
     - spare cells after global placement, routed to GDS; sp1 judged by parts of sign-off and by power
     - +31.2 (sp1, sign-off, SS)
     - 0
     - +11.7 (sp1, FF)
     - 0
     - 0 router
     - 79,744 (sp1)
     - 60.3% (sp1)
     - r12_spares.rst
   * - r13
     - b9218f0
     - the CR-1 bench runs on the patched and the released RTL, coverage and mutants of the changed logic
     - not a layout run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r13_cr1_bench.rst
   * - r14
     - 1ef0fde
     - release 1.2 recorded: make signoff from a clean checkout, base, ECO and metal-only change, SIGNOFF PASS on all three (28, 29 and 29 passed), hand-off views
     - +30.6 base, +23.2 ECO and metal-only (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only (shift, FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918 and 74,918
     - 59.0%
     - r14_release_record.rst
   * - r15
     - 3464064
     - make signoff with the release bars from a clean checkout, locked limits beside it: base, ECO and metal-only change, SIGNOFF PASS on all three (30, 31 and 31 passed), record reproduced, hand-off views
     - +30.6 base, +23.2 ECO and metal-only (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only (shift, FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918 and 74,918
     - 59.0%
     - r15_release.rst
   * - r16
     - 25734e8
     - the tall derivative ssbd_tall to GDS: layouts A1 (the base's clock settings), A2 (clock on M5 to M7) and A3 (BUFx4 at the head of the credit branch, kept); whole sign-off of A3, 29 passed, record not yet written
     - +32.5 A1, +32.2 A2, +31.9 A3 (sign-off, SS)
     - 0
     - +1.7 A1, +0.8 A2, +2.1 A3 (shift, FF, cand_credit)
     - 0 (no overflowing edge)
     - 0 router, 0 deck (A3)
     - 74,968 (A3)
     - 59.2% (A3)
     - r16_tall.rst
   * - r17
     - 2e39d49
     - release 1.3 recorded: make signoff from a clean checkout, base, ECO, metal-only change and ssbd_tall, SIGNOFF PASS on all four (28, 29, 29 and 28 passed), own scripts, hand-off views
     - +30.6 base, +23.2 ECO and metal-only, +31.9 tall (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only, +2.1 tall (shift, FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918, 74,918 and 74,968
     - 59.0% and 59.2% (tall)
     - r17_release_record.rst
   * - r18
     - ac24f34
     - release 1.3 run: make signoff with the release bars from a clean checkout, lock beside it; SIGNOFF PASS on ssbd (30), ssbd_eco (31), ssbd_meco (31) and ssbd_tall (30), every recorded figure as in r17, layouts byte for byte as in r17, own scripts, hand-off views
     - +30.6 base, +23.2 ECO and metal-only, +31.9 tall (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only, +2.1 tall (shift, FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918, 74,918 and 74,968
     - 59.0% and 59.2% (tall)
     - r18_release.rst
   * - r19
     - 207ef62 (settings), f3d47cd
     - ssbd_fast at 1.1 GHz, trials a1 to a9, layout a9 to GDS and its whole sign-off (29 passed; the record check waits for its row), own scripts, comparison with ssbd_meco
     - +32.2 (sign-off, SS, link inputs)
     - 0
     - +12.6 (func and shift, FF)
     - 0
     - 0 router, 0 deck
     - 77,254
     - 59.8%
     - r19_fast.rst
   * - r20
     - f3d47cd
     - release 1.4 recorded: make signoff from a clean checkout with the locked limits beside it, five designs, SIGNOFF PASS on all five (29, 30, 30, 29 and 29 passed), the four released layouts byte for byte as in r17, ssbd_fast as r19's a9, own scripts, hand-off views
     - +30.6 base, +23.2 ECO and metal-only, +31.9 tall, +32.2 fast (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only, +2.1 tall (shift), +12.6 fast (FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918, 74,918, 74,968 and 77,254
     - 59.0%, 59.2% (tall) and 59.8% (fast)
     - r20_release_record.rst
   * - r21
     - 90a889e
     - release 1.4 run: make signoff with the release bars from a clean checkout, lock beside it; SIGNOFF PASS on ssbd (30), ssbd_eco (31), ssbd_meco (31), ssbd_tall (30) and ssbd_fast (30), every recorded figure as in r20, own scripts, hand-off views
     - +30.6 base, +23.2 ECO and metal-only, +31.9 tall, +32.2 fast (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only, +2.1 tall (shift), +12.6 fast (FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918, 74,918, 74,968 and 77,254
     - 59.0%, 59.2% (tall) and 59.8% (fast)
     - r21_release.rst
   * - r22
     - da733ec
     - the full-layer change ssbd_feco: trials t1 to t4 and the kept layout (make feco), its whole sign-off (30 passed; the record check waits for its row), own scripts, layout changes and slack moves against ssbd_meco
     - +23.2 (sign-off, SS)
     - 0
     - +15.7 func, +12.9 shift (FF)
     - 0
     - 0 router, 0 deck
     - 75,004
     - 59.0%
     - r22_feco.rst
   * - r23
     - 3cb1211
     - release 1.5 record: make signoff with --record from a clean checkout on a newly set-up machine; SIGNOFF PASS on all six designs (record not applicable), ssbd_feco's rows written, the five released designs byte for byte as in r21, own scripts, hand-off views; the direct proof of ssbd_feco's netlist gives no answer
     - +30.6 base, +23.2 ECO, metal-only and full-layer, +31.9 tall, +32.2 fast (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only, +12.9 full-layer (shift), +2.1 tall (shift), +12.6 fast (FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918, 74,918, 75,004, 74,968 and 77,254
     - 59.0%, 59.2% (tall) and 59.8% (fast)
     - r23_release_record.rst
   * - r24
     - 8e6ca34
     - the held-exponent fix: ssbd_feco laid out afresh, ssbd_tall and ssbd_fast laid out again (two layouts each), whole sign-off of ssbd_feco (PASS), ssbd_fast (PASS) and ssbd_tall (FAIL, logic power 22.04 mW)
     - +37.3 feco, +20.6 tall, +40.4 fast (sign-off, SS)
     - 0
     - +12.0 feco, +11.6 tall, +11.8 fast (FF)
     - 0
     - 0 router, 0 deck
     - 75,301 feco, 75,287 tall, 77,912 fast
     - 59.1% feco, 59.2% tall, 60.0% fast
     - r24_held_exponent.rst
   * - r25
     - 6322137 (p0); 69b92c5 holds p5's settings
     - ssbd_tall's logic power: the rebuilt r24 layout (p0) and trials p1 to p5 of its setup repair, routed to GDS; sign-off's power, goals and slack checks on p0, p3 and p5
     - +20.6 p0, +15.0 p3, +18.4 p5 (sign-off, SS, cand_credit)
     - 0
     - +11.6 p0, +11.3 p3, +13.3 p5 (FF)
     - no congestion report written
     - 0 router
     - 75,137 p5 (without fill, decap and taps)
     - 59.3% p5
     - r25_tall_power.rst
   * - r26
     - c4b2907 (flow of 69b92c5)
     - release 1.5 record: make signoff with --record from a clean checkout; SIGNOFF PASS on all six designs (record not applicable), the rows of ssbd_feco, ssbd_tall and ssbd_fast written, the three released designs byte for byte as in r21, own scripts, hand-off views of all six
     - +30.6 base, +23.2 ECO and metal-only, +37.3 feco, +18.4 tall, +40.4 fast (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only, +12.0 feco, +13.3 tall, +11.8 fast (FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918, 74,918, 75,301, 75,118 and 77,912
     - 59.0%, 59.1% (feco and tall) and 60.0% (fast)
     - r26_release_record.rst
   * - r27
     - d384ce0
     - release 1.5: make signoff with --release from a clean checkout; SIGNOFF PASS on all six designs with lock and record checks passed, all six layouts byte for byte as in r26, own scripts, hand-off views of all six
     - +30.6 base, +23.2 ECO and metal-only, +37.3 feco, +18.4 tall, +40.4 fast (sign-off, SS)
     - 0
     - +13.3 base, +12.2 ECO and metal-only, +12.0 feco, +13.3 tall, +11.8 fast (FF)
     - 0
     - 0 router, 0 deck
     - 74,901, 74,918, 74,918, 75,301, 75,118 and 77,912
     - 59.0%, 59.1% (feco and tall) and 60.0% (fast)
     - r27_release.rst
   * - r28
     - 99aa61a
     - the layout tool's repair option moved into its make include: the six layouts rebuilt from a clean checkout, every synthesis netlist, final DEF and final netlist byte for byte as in r27, GDS equal apart from date stamps; no sign-off run
     - as r27
     - 0
     - as r27
     - not run
     - as r27
     - as r27
     - as r27
     - r28_rebuild.rst
