r22: the full-layer change ssbd_feco (trials t1 to t3 and the kept layout)
==========================================================================

ssbd_feco is change CR-2 made on every layer of ssbd_meco's routed layout
(the specification, Full-layer change CR-2). Every trial ran the stages of
tools/feco.mk on ssbd_meco's final database, rebuilt on this machine from
the committed flow (build/meco, the same flow as release 1.4), in a folder
of its own, and was judged by sign-off, for example::

  signoff run signoff/ssbd_feco.toml -D feco=build/feco_try/feco3 -D cr2=build/feco_try/cr2 --only equiv,rtl --out build/signoff_feco_eq3

The kept layout is make feco at commit da733ec in the working folder
(build/feco), judged by the whole sign-off::

  signoff run signoff/ssbd_feco.toml --out build/signoff_feco

It passed 30 checks and failed only the record, since runs/signoff.csv had
no row for ssbd_feco yet; the record run from a clean checkout writes it
(run r23).

Trials
------

=========== ================================================= =======================================
Trial       Change                                            Sign-off
=========== ================================================= =======================================
t1          first derivation and layout stages                parasitics: 35 nets with no or partial
                                                              parasitics; power and IR: net
                                                              result_seq\[1\]... not found; equiv: 16
                                                              registers differ
t2          new cells named with the bit index escaped, as    every check but equiv, rtl and record
            the layout's own registers; the removed cells'    passed (setup +23.2 ps, hold +12.9 ps,
            places joined the region                          21.8834 mW, IR 2.24%); equiv: 16
                                                              registers differ, rtl: 15
t3          a reused net must depend on the same states and   equiv and rtl pass (--only)
            inputs and agree on every assignment of them
kept        after the review (F4, F8, F10): new cells and     30 passed; record failed (no row)
            changed registers weigh three times in a
            target; an ambiguous register pairing stops the
            derivation; the change's slack before and after
=========== ================================================= =======================================

t1. The stage created the new flip-flops under the plain register name
(result_seq[0]), while the layout keeps the bit index escaped in its
names. The DEF then wrote them unescaped, and sign-off's extraction and
power could not match their nets::

  fail SS: 35 of 80550 loaded nets have no or partial parasitics (unrouted or open?): eco_cr2_gate0_gclk, eco_cr2_n1_Y, ...
  error run: the parasitics do not fit the layout (net u_ctrl.u_sequencer.result_seq\[1\]$_DFFE_PP_ not found)

t2. Sign-off's equiv and rtl refused every counter bit::

  fail registers: 16 of 16004 registers' next states differ from the synthesised netlist: u_ctrl.u_sequencer.result_seq[0], ...

The derivation had taken the layout's u_ctrl._2784_ for the synthesis's
u_ctrl._1997_, the bare reset (an inverter of the reset synchronizer's
output). u_ctrl._2784_ is the reset ANDed with a condition of the queue
that is true on almost every state, so the two agreed on all 4,096 random
states and on 4,096 more drawn with biased ones, and the derivation's own
comparison of the final netlist passed. A candidate net now needs the same
support (the states, inputs and macro outputs it depends on) and equal
values on every assignment of it (at most 20 names), and the cell is copied
otherwise. In the kept layout 6 candidates were refused this way;
make feco-derive-case keeps a small case of the same kind.

The kept layout
---------------

The derivation found 16 new registers (result_seq[15:0]), 32 changed ones
(result_beat0[23:8], result_beat1[53:38]) and CR-1's flag in
spare_g27_dff_0. It copied 103 cells, reused 54 nets of the layout and
removed 35 cells (28 AND2, 4 NOR2, 3 hold buffers). The patch stage placed
the 120 new cells 0.96 um from their targets on average and 3.98 um at
most (result_seq[12]), moved no existing cell, took 2,929 fill cells out of
the region's 155 boxes, hung the gate on clknet_leaf_32_clk and put the 16
flip-flops into chain 5 ahead of u_ctrl.u_candidates.entry_lost[3]. The
router touched 181 nets and ended with no violation.

Repair of the change alone, by the layout's own extraction at the new
capacitance (change_slack_start.txt and change_slack_final.txt):

========================== ============================== ==============================
Change endpoints           before repair                  after repair
========================== ============================== ==============================
setup, func, SS            +10.2 ps (result_seq[15]/D)    +25.1 ps (result_beat0[21]/D)
hold, func and shift, FF   +9.1 ps (result_seq[9]/SI)     +27.6 ps (result_seq[7]/SI)
========================== ============================== ==============================

The repair swapped nine of the change's cells to LVT, upsized one, resized
one for hold and added one hold buffer (hold on result_seq[9]/SI: +28.7 ps
after). The whole design by the same extraction: func setup +24.0 ps, hold
+16.2 ps at FF; shift hold -7.1 ps at FF on cand_credit, as on ssbd_meco
(the tools note: the layout tool's copy of the SDC helper picks another
reference register), which the stage reports and lets pass.

Sign-off (build/signoff_feco, excerpts of report.json's figures)::

  setup_slack_func_SS_ns 0.023172    hold_slack_func_FF_ns 0.015721    hold_slack_shift_FF_ns 0.012875
  logic_power_mw 21.883443885544715  ir_drop_pct 2.244142857142857     router_violations 0
  cells_added 121  cells_removed 35  cells_resized 0  cells_moved 0  nets_rerouted 241
  SIGNOFF FAIL ssbd_feco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

============================ ============= ============= =============
Slack (ps)                   SS            TT            FF
============================ ============= ============= =============
func setup                   +23.2         +89.0         +123.0
func hold                    +41.4         +27.9         +15.7
shift setup                  +849.7        +903.4        +930.2
shift hold                   +27.0         +18.0         +12.9
============================ ============= ============= =============

Against ssbd_meco (release 1.4's figures): setup +23.2 ps (the same path
in the FFT), hold at FF +15.7 ps in func (the same) and +12.9 ps in shift
on cand_credit (+12.2 ps; the port's reference register moved), logic
power +1.2 uW (21.8834 against 21.8822 mW, 16.6 uW under the goal), IR
2.24% (the same). The frozen check held ports, pins, their order, the
outline and V7, M8, V8 and M9.

Not run: the direct proof of the final netlist against the patched RTL
(make feco-eq); on t2 it was stopped after about ten minutes without an
answer, when t2 was dropped.

Own scripts
-----------

make feco-own on the kept layout, with ssbd_meco's timing from a sign-off
run of its timing checks alone on this machine
(BEFORE_RUN=build/metrics/signoff_meco_timing; setup +23.2 ps, hold
+12.2 ps, as recorded), exit 0::

  ECO COMPARE PASS: 15989 registers and 75 outputs as in the new synthesis, 4096 random states
  the comparison rejects the netlist without CR-2: ECO COMPARE FAIL: 48 differences in 15973 registers and 75 outputs
  the derivation refuses the net that agrees on random states alone: ... (4 candidates refused by the exhaustive check)
  CR-2 CASE PASS: on the CR-1 RTL every CR-2 run fails at its first numbered results, and passes with the numbers masked
  chain 5: 2277 flip-flops on clk, one arrived after 2277 cycles, 0 bits wrong: pass
  SCAN PASS
  SLVT share  at most 35 %  4.8 % of 75,004 netlist cells  pass
  TARGETS PASS
  XCHECK PASS: no unknown control output after reset
  HOLD BUFFERS PASS: 3,221 classified
  LAYOUT CHANGES PASS: 121 cells added, 35 removed, 0 resized, 0 moved; 85 nets rerouted, 121 new, 35 removed; masks base layers V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; no changed cell outside the region
  SLACK MOVES: 8461 of 512,424 endpoint checks moved more than 2 ps in func/FF func/SS func/TT shift/FF shift/SS shift/TT, 0 unexplained

The CR-2 runs passed on the final netlist in both builds, the wrap run
(cr2_sequence) on the bench copy among them. The hold buffers are
ssbd_meco's 3,223 less the three that fed the removed logic, plus the one
that the repair added. Fill and decap: 107 added, 174 removed, 47 of
another size in the region's boxes. M1 changes by via landings only, and
the held layers V7, M8, V8 and M9 do not change.

Slack that moved. The endpoint checks that moved by more than 2 ps are
listed in build/slack_moves.tsv with a cause each. Most come from two
nets of the reset: the core reset synchronizer's output (_001_, 3,340
checks) and a branch of it (_039_, 1,498 checks as a neighbour). Removed
cells read both, so both lost a pin and were routed again whole, and the
reset's paths to every register it reaches moved. Next come the clock leaf
that took the gate (clknet_leaf_32_clk, 345 checks), a combiner net next to
the change (u_combiner._00572_, 470) and paths through the new cells (384).
Sign-off's worst slacks did not move: +23.2 ps of setup (an FFT path), hold
+15.7 ps in func and +12.9 ps in shift at FF.

Trial t4 (not kept) rewired the pins before the router's session and
routed again whole only the nets that lost a pin or were new, so that a net
that only gained pins kept its wires (as the metal-only change does). It
routed 156 of the 181 touched nets whole, against all 181, and the layout
change check counted 80 rerouted nets against 85. The two reset nets lost
pins to the removed cells and were routed again whole either way, so it
would not have spared most of the moved slack, and it was not kept.
Keeping the removed cells' reset pins, or cutting their branches alone, was
not tried.
