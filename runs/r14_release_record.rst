r14: release 1.2 recorded from a clean checkout, three designs
==============================================================

r14 is one call of make signoff in a fresh clone of commit 1ef0fde, with
build/ linked to an empty folder and THREADS=8::

  make signoff THREADS=8 SIGNOFF_RECORD=--record

It rebuilt the base from the RTL to GDS, ran its sign-off, the kit-update
ECO on that layout and its sign-off, the metal-only change CR-1 on the
ECO's layout and its sign-off, the project's own scripts on all three and
the hand-off views, and recorded the figures of the three sign-offs into
runs/signoff.csv. It ended with exit 0 after 10,773 s (about three hours);
other runs shared the machine for most of it (the damage run below, a CI
run and trials of the metal-only change's proof), and the CR-1 runs on the
gate-level netlist and the three sets of hand-off views took the last 50
minutes on two and three threads.

The clone had no locked limits beside it, so the lock check was not
applicable in this run (N/A lock); the release run r15 compares them.

Verdicts
--------

::

  signoff run signoff/ssbd.toml --record --out build/signoff_full
  SIGNOFF PASS ssbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

  signoff run signoff/ssbd_eco.toml --record --out build/signoff_eco
  PASS  frozen       10 of 10 items passed
  SIGNOFF PASS ssbd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

  signoff run signoff/ssbd_meco.toml --record --out build/signoff_meco
  PASS  frozen       9 of 9 items passed
  SIGNOFF PASS ssbd_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Base (ssbd)
-----------

Release 1.1's RTL (frozen at f65191b) with the spare cells after global
placement (run r12, mix of sp2), the scan chains ordered by clock group and
hold repair held to the setup margin (run r11, h2), and the detailed route's
fault repair, which routes again the nets on every pin of a macro within
1 um of a fault left at its edge. In this layout the first route left six
faults at the M4 pins of acc_ram2 and acc_ram3 (wdata_in[29] among them);
one round on 30 nets cleared them (0 router faults).

================================ ================== ==================
Figure                           r09 (release 1.1)  r14 (release 1.2)
================================ ================== ==================
synthesized cells                66,607             66,607
placed standard cells            78,483             74,901
spare cells                      0                  1,092 (39 groups,
                                                    122.8 um2)
hold buffers                     7,899              3,206
cell area                        12,428.6 um2       12,198.8 um2
outline                          216.702 x 144.450  unchanged
                                 um
starting utilization             52.0%              52.0% (52.4% with
                                                    the spares)
utilization, routed (cells,      59.7%              59.0%
taps and macros over the core)
wire length                      366,336 um         371,355 um
router faults, deck markers      0, 0               0, 0
banned instances (kit update)    23                 18
logic power (workload run)       21.49 mW           21.62 mW
block power with macros          57.54 mW           57.67 mW
IR drop                          2.25%              2.24%
SLVT share, final netlist        4.6%               4.8%
================================ ================== ==================

The starting utilization stays inside 52 +/- 1%, so the outline is not
derived again. Sign-off slack by mode and corner, in ps:

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +30.6      +94.9      +128.0     +40.9      +27.4      +13.9
shift  +850.8     +903.9     +930.7     +27.7      +17.6      +13.3
====== ========== ========== ========== ========== ========== ==========

The targets of release 1.2's base hold: setup at least +30 ps at SS func
(+30.6), hold at least +10 ps at FF in both modes (+13.9 and +13.3), logic
power at most 21.9 mW (21.62). The setup margin is 0.6 ps. The worst setup
path is the credit register's output to cand_credit, whose budget counts
from the clock pin; the next are the FFT rotators' twiddle paths at +41.0
and +42.4 ps::

  0.0306 u_ctrl.u_candidates.cand_credit$_DFF_P_ -> cand_credit (output port clocked by clk)
  0.0410 u_fft.u_twiddle2.twiddle_re[6]$_DFF_P_ -> u_fft.u_rotate2.k1_mid[25]$_DFFE_PP_
  0.0424 u_fft.u_twiddle3.twiddle_difference[7]$_DFF_P_ -> u_fft.u_rotate3.k2_mid[25]$_DFFE_PP_

Logic power rose by 0.13 mW against r09: the 39 spare flip-flops are
clocked on every cycle, and the tree has their leaves; the fewer hold
buffers took some of it back.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

make hold-buffers on the final netlist of each run. The trials h1 and h2
(run r11) ran on r09's synthesis and placement without spares; r14 has the
spares and the route's fault repair as well:

================== ======= ======= ======= =======
Class              r09     h1      h2      r14
================== ======= ======= ======= =======
functional D       1,107   1,220   1,207   1,249
clock gate enable  4       4       0       5
scan SI            5,302   750     744     791
SE/TE              0       0       0       0
macro pins         936     1,281   1,224   897
output ports       0       0       0       0
logic              95      152     169     124
mixed              455     249     246     140
all                7,899   3,656   3,590   3,206
================== ======= ======= ======= =======

Gains: ordering each chain by clock group before location (h1) took 4,243
buffers in all (scan SI from 5,302 to 750, while macro pins and functional
D rose by 458); holding hold repair to the stage's setup
margin (h2) took 66 more and brought setup back from +21.6 to +39.7 ps. Of
r14's 791 scan SI buffers, 622 lie on hops between clock nets, 149 on hops
within one net and 20 on hops from a port or logic. The target of at most
5,000 hold buffers holds, with hold at least +10 ps at FF in both modes.

Own scripts on the base::

  SCAN PASS
  TARGETS PASS      placed standard cells 74,901, 1.50 of the plan (over plan)
  XCHECK PASS: no unknown control output after reset
  floorplan check: 0 failed; rejects the bad layout: 41 failed
  HOLD BUFFERS PASS: 3,206 classified; rejects the bad netlist

Kit-update ECO (ssbd_eco)
-------------------------

Damage first. Before any change, the closed layout of r14 (the same
layout, rebuilt in the working folder from the same commit; its final
netlist is byte for byte r14's) was timed with the scaled extraction rules
at every corner in both modes::

  signoff run signoff/ssbd_eco.toml -D closed=build/flow -D eco=build/flow \
      --only slack,electrical,clocks,parasitics,corners --out build/signoff_damage -j 2

All five checks passed, and the kit update cost 7.5 ps of setup at SS and
1.5 ps of shift hold at FF:

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +23.1      +88.9      +123.0     +41.4      +27.9      +14.4
shift  +849.7     +903.4     +930.2     +25.1      +16.5      +11.8
====== ========== ========== ========== ========== ========== ==========

scripts/check_banned.py counts 18 banned instances in the closed netlist:
8 clock gates (ICGx5p33DC and ICGx6p67DC, from the layout's resizing in
u_chest, u_combiner, u_fft and u_sss), 7 NAND2x1p5 and 3 NOR2x1p5. No spare
cell is among them.

The ECO, inside r14: the swap stage replaced the 18 banned instances by
allowed cells of the same function (ICGx8DC or ICGx4DC, NAND2x1, NOR2x1),
the repair stage resized 7 cells and added 17 hold buffers, and the changed
nets were routed again::

  BANNED PASS: no banned instance
  closed standard cells 74,901; added 17, removed 0, resized 25, moved 0
  changed 42, changed share 0.06% (limit: under 8%)
  CHANGES PASS

Sign-off of the ECO layout at the new capacitance (wire capacitance 53.22
pF on the base, 59.79 pF here, +12.3%):

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +23.2      +89.0      +123.1     +41.4      +27.9      +15.7
shift  +849.7     +903.4     +930.2     +26.3      +16.4      +12.2
====== ========== ========== ========== ========== ========== ==========

================================ ==================
Figure                           r14 ssbd_eco
================================ ==================
placed standard cells            74,918
cell area                        12,199.9 um2
utilization, routed              59.0%
logic power (workload run)       21.88 mW
block power with macros          57.93 mW
IR drop                          2.24%
router faults, deck markers      0, 0
================================ ==================

Logic power rose by 0.26 mW with the capacitance and stays under the goal
of 21.9 mW by 0.02 mW. TARGETS PASS and SCAN PASS on the ECO netlist in the
same run.


Metal-only change CR-1 (ssbd_meco)
----------------------------------

CR-1 was made in metal only on the ECO's final database, at the updated
kit's conditions (eco/cr1/metal_patch.tcl, make meco inside r14). The
patched RTL's synthesis (66,474 cells) was proved equal to the patched RTL
first::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

Rewired pins (build/meco/patch/rewired.txt): 14 pins on 18 nets, on one
existing gate, one existing flip-flop and 7 spares; no cell added, removed
or moved:

============================== ===== =================== ===================
Instance                       Pin   From net            To net
============================== ===== =================== ===================
u_ctrl._4245_ (lost counter's  B3    u_ctrl._1641_       u_ctrl._2549_
gate enable, AO331)
spare_g27_nor2_3               A     spare_g27_tielo     spare_g27_dff_0_qn
spare_g27_nor2_3               B     spare_g27_tielo     u_ctrl._2553_
spare_g27_nor2_2               A     spare_g27_tielo     u_ctrl._2659_
spare_g27_nor2_2               B     spare_g27_tielo     cr1_clear_Y
spare_g27_nor2_1               A     spare_g27_tielo     net2339 (reset)
spare_g27_nor2_1               B     spare_g27_tielo     cr1_keep_Y
spare_g27_dff_0 (discard_seen) D     spare_g27_tielo     cr1_reset_Y
spare_g38_inv_0                A     spare_g38_tielo     spare_g27_dff_0_qn
spare_g38_aoi21_1              A1    spare_g38_tielo     net2136
spare_g38_aoi21_1              A2    spare_g38_tielo     cr1_flag_true_Y
spare_g38_aoi21_1              B     spare_g38_tielo     u_ctrl._2496_
spare_g32_inv_0                A     spare_g32_tielo     cr1_merge_Y
u_ctrl.u_sequencer.            D     net12762            cr1_bit_Y
result_beat1[54]$_DFF_P_
============================== ===== =================== ===================

Layers touched (scripts/check_metal_change.py against the ECO's final
DEF; wire in um, vias in count)::

  layer    nets  removed um   added um  vias -  vias +
  V1         18        0.00       0.00      39      44
  M2         18        3.31       4.32       0       0
  V2         15        0.00       0.00      26      40
  M3         15        1.43       7.18       0       0
  V3         11        0.00       0.00       5      27
  M4         11        3.16      11.70       0       0
  V4          3        0.00       0.00       4       3
  M5          3        0.08       0.40       0       0
  V5          2        0.00       0.00       0       5
  M6          2        0.00       9.61       0       0
  V6          1        0.00       0.00       0       1
  M7          1        3.79       3.79       0       0
  layers touched: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  METAL CHANGE PASS

Twelve masks: M2 to M7 and V1 to V6. M1, the base layers and the held V7,
M8, V8 and M9 are unchanged. The upper layers come from two nets that only
gain pins: the spare flip-flop's output, which runs about 30 um from g27 to
g38 on M5 and M6, and the synchronous reset (net2339), whose trunk on M7
the router split for a via down to the new NOR2 input. In a trial on the
same layout with every touched net held to M2 to M4, the router took the
upper wiring of five nets away instead: the same twelve masks, with more
wire changed (13.1 um removed and 37.8 um added on M4 alone), so the stage
keeps the rerouted nets only on M2 to M4.

Worst paths through the rewired pins (the layout's own timer at the new
capacitance, build/meco/final/paths.rpt)::

  mode func corner slow max slack 169.3 from u_ctrl.u_candidates.read_index[0]$_DFFE_PP_/QN to spare_g27_dff_0/D
  mode func corner slow min slack 141.8 from u_combiner.be_sss_metric[14]$_DFFE_PP_/QN to u_ctrl.u_sequencer.result_beat1[54]$_DFF_P_/D
  mode func corner fast max slack 583.1 from u_ctrl.u_candidates.read_index[0]$_DFFE_PP_/QN to u_ctrl.u_sequencer.result_beat1[54]$_DFF_P_/D
  mode func corner fast min slack 53.9 from u_combiner.be_sss_metric[14]$_DFFE_PP_/QN to u_ctrl.u_sequencer.result_beat1[54]$_DFF_P_/D

(ps; shift gives the same hold and 9 ns more setup.) The change's logic has
over 140 ps of setup and 50 ps of hold to spare.

Sign-off of ssbd_meco at the updated kit's conditions: equiv compared the
final netlist with the patched RTL's synthesis and rtl that synthesis with
the patched RTL, both PASS; gatesim ran the twelve CR-1 runs, cr1_discard
among them, on the patched synthesis and on the final netlist from several
start states (24 of 24 items); frozen held ports, base layers, outline,
pins, pin order and V7, M8, V8 and M9 (9 of 9 items); placement counted no
cell added, removed, resized or moved.

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +23.2      +89.0      +123.1     +41.4      +27.9      +15.7
shift  +849.7     +903.4     +930.2     +26.3      +18.0      +12.2
====== ========== ========== ========== ========== ========== ==========

================================ ================== ==================
Figure                           ssbd_eco           ssbd_meco
================================ ================== ==================
placed standard cells            74,918             74,918
cell area                        12,199.9 um2       12,199.9 um2
wire length                      371,369 um         371,469 um
wire capacitance (SS)            59.79 pF           59.80 pF
logic power (workload run)       21.88 mW           21.88 mW
banned instances                 0                  0
router faults, deck markers      0, 0               0, 0
================================ ================== ==================

The spare flip-flop that now holds discard_seen was clocked in the base
already, so the change adds 0.04 uW of logic power on the workload run.



Not run or not decided
----------------------

- The direct proof of ssbd_meco's netlist against the patched RTL (make
  meco-eq) gives no answer (exit 2 after 16 minutes, and after 17 and 20
  minutes with the spare flip-flop renamed or with the base synthesis's
  hints), so make meco leaves it out. The netlist rests on sign-off's equiv
  against the patched synthesis and on meco-synth-eq.
- The lock check was not applicable in this run (see above).
- Macro timing and power rest on typical-only views, the deck checked 66
  of the die's 330 windows, and the kit has no antenna rules, as in r09.
