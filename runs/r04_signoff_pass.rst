r04: grid without the wide power vias, whole sign-off passes
============================================================

The layout of r03 failed the deck on 7,096 M7.W.5 markers: the platform's wide
power vias between M6 and M8 left M7 pads 32 nm tall, where the deck asks for
44 nm. The grid stage now leaves those vias out of the M6 to M8 connection
(``-dont_use_vias {M7_M6widePWR.*}``), so the split cuts use the plain vias,
whose M7 pads are 54 nm tall. The flow was run again from the grid stage at
commit b3b7ef1 on the frozen RTL, and the detailed router finished with no
violation. The first sign-off run (with ``--record``) failed only on its two
pending rows, under which nothing failed any more. With the rows removed (commit 5b45fd8), the
whole sign-off gave SIGNOFF PASS (runs/r04_signoff_summary.txt holds its check
lines)::

  PASS  drc          3 of 3 items passed, 903 s
  PASS  ir           2 of 2 items passed, 1153 s
  PASS  slack        36 of 36 items passed, 311 s
  SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

================================== ============ ============
Figure                             r03          r04
================================== ============ ============
deck markers beyond a stock block  7,096        0
static IR drop                     2.17%        2.25%
setup slack, func SS               +20.4 ps     +23.7 ps
hold slack, worst (shift FF)       +10.1 ps     +6.9 ps
placed cells                       80,939       80,880
utilization                        58.5%        58.5%
clock insertion, clk SS            246 ps       248 ps
port-register skew                 18.6 ps      14.5 ps
power, workload run                64.8 mW      64.7 mW
================================== ============ ============

Slack by mode and corner (ps):

====== ====== ====== ====== ====== ====== ======
Mode   setup                hold
------ -------------------- --------------------
       SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   +23.7  +103.8 +148.5 +32.9  +19.4  +9.4
shift  +847.0 +901.9 +928.8 +17.3  +11.4  +6.9
====== ====== ====== ====== ====== ====== ======

The project's own scripts on the same layout: the scan shift run passed all
eight chains (183 flip-flops on fe_clk, 2,199 to 2,200 on each of seven clk
chains), and the targets report gave 80,880 placed cells (1.62 times the
planned 50,000), a 1.501:1 die and 3.5% SLVT cells.

The floorplan check first failed on this layout ("no supply wire on M7"):
the via stacks from M6 to M8 leave 70 nm fill pads on M7, which the check took
for supply wires. It now counts fill patches under 1 um as via pads and fails
only on a strap on M7; it passes on r04 and still rejects its bad layout
(41 failures).

What stays an estimate or unchecked: macro timing and power rest on
typical-only views, the deck checked 66 of the die's 330 windows, and the kit
has no antenna rules.

Worst paths
-----------

The excerpts below come from the passing sign-off run of r04 (layout built
at commit b3b7ef1, signed off at commit 5b45fd8), as
scripts/path_excerpt.py prints them at commit 06b4153. Skew is the capture
clock's arrival less the launch clock's, so a negative figure costs setup.
It holds the 5% derates of both clock paths before the reconvergence
credit (crpr). The reports give each stage's delay with the wire in front
of it, so only the wire into the endpoint is shown apart.

==== =========================================== ======= ======= ======= ====== ======================
Rank Path (func, SS, setup)                      Slack   Skew    Data    Stages Largest stage
==== =========================================== ======= ======= ======= ====== ======================
1    u_ctrl.u_candidates.cand_credit to the      +23.7   -212.2  84.1    2      clock to QN, 57.8
     cand_credit port
2    u_sss.u_square_im.magnitude[11] to          +25.2   -42.0   892.9   24     clock to QN, 107.8
     product21[18]
3    u_fft.u_stage5.out_first to                 +25.7   -38.2   905.9   29     clock to QN, 94.2
     u_stage6.out_re[20]
4    u_dmrs correlator 2, x2[0] to sum_re[24]    +26.9   -39.0   924.4   31     clock to QN, 69.6
5    u_fft.u_twiddle3.twiddle_re[2] to           +27.2   -42.6   891.7   24     clock to QN, 108.7
     u_rotate3.k1_low[26]
==== =========================================== ======= ======= ======= ====== ======================

Figures are in ps. Path 1 is the candidate link's credit, timed against the
clock pin with 650 ps outside the block. Its register sits on the early
branch (212 ps of insertion), and the clock is most of what limits it. Paths
2 to 5 are arithmetic of 24 to 31 stages: the square's digit products, the
FFT's sixth butterfly, a DMRS correlator's sum and a twiddle partial product.
Their launch register is clocked about 40 ps after the capture register on
the derated arrivals, and a crpr of 21 to 38 ps returns part of it. The
excerpt of path 2 reads::

  setup func SS #2  slack +25.2 ps  group clk
    from u_sss.u_square_im.magnitude[11]$_DFF_P_
    to   u_sss.u_square_im.product21[18]$_DFF_P_
    launch clock 265.3 ps, capture clock 223.3 ps, skew -42.0 ps, crpr +20.7, uncertainty -30.0, library check -30.6
    data path 892.9 ps: 24 stages 892.8 ps, input-pin wires 0.0 ps
    largest stages (ps): SDFHx1 107.8 (fanout 12), FAx1 75.0 (fanout 1), AO33x2 71.5 (fanout 13)

Hold at FF, the worst three paths of each mode:

====== =============================================== ======= ======= ===================================
Mode   Path                                            Slack   Skew    Note
====== =============================================== ======= ======= ===================================
func   u_capture.u_rotator.control[5][1] to            +9.4    +19.8   scan hop from the read gate's
       u_chest.shift_tone[11] (SI)                                     branch into the chest gate's
func   u_capture.u_write.write_word[3] to cap_ram5     +11.3   +7.6    50 ps hold at the macro pin
func   u_capture.u_write.write_data[51] to cap_ram4    +11.3   +19.3   50 ps hold at the macro pin
shift  u_ctrl.u_candidates.cand_credit to the port     +6.9    +22.6   budget from the mean arrival
shift  u_capture.u_rotator.control[5][1] to            +9.4    +19.8   as in func
       u_chest.shift_tone[11] (SI)
shift  u_capture.u_write.write_word[3] to cap_ram5     +11.3   +7.6    as in func
====== =============================================== ======= ======= ===================================

In shift, the cand_credit port counts from the mean arrival of the tree, which
the report takes from a register on the SSS gate's branch (132.7 ps at FF),
and the credit register's early branch brings its clock 22.6 ps before that.

Clock tree
----------

flow/clock_report.tcl (make -f tools/flow.mk -f tools/records.mk
clock-report) read the routed database of r04 with the SS parasitics of the
same sign-off run. The arrivals are late ones at SS with the SDC's 5%
derates. The early mean is given beside them, and the sign-off's own mean
for clk (247.6 ps) lies between the two. All figures are in ps.

================= ======= ======= ======= ======= ======= ==========
Sinks             Count   Min     Mean    Max     Spread  Early mean
================= ======= ======= ======= ======= ======= ==========
clk flip-flops    15,394  119.3   266.6   290.8   171.5   228.4
clk macro pins    28      269.0   279.7   287.2   18.1    243.1
fe_clk flip-flops 183     125.3   141.8   147.7   22.3    121.9
fe_clk macro pins 6       139.6   150.6   157.0   17.4    131.4
================= ======= ======= ======= ======= ======= ==========

The earliest clk sinks are the candidate link's pin registers on their own
branch (119.3 ps), which make most of the spread. The latest are in u_ctrl
(290.8 ps). Every register of r04 is behind one of the six unit gates or
none, so the gated class of the report is empty and there is no gated-free
skew to give. The unit gates' sinks, macro clock pins included:

================ ======= ======= ======= ======= =======
Unit gate        Sinks   Min     Mean    Max     Spread
================ ======= ======= ======= ======= =======
u_cg_read        740     256.9   264.3   268.4   11.5
u_cg_fft         3,627   262.6   268.3   283.8   21.1
u_cg_chest       2,307   265.3   268.8   278.2   12.9
u_cg_combiner    2,737   265.1   269.3   287.2   22.0
u_cg_sss         3,796   257.4   263.8   281.9   24.6
u_cg_dmrs        882     266.3   268.3   270.2   3.9
================ ======= ======= ======= ======= =======

The other 1,333 clk sinks (u_ctrl, the synchronizers and the candidate link)
are behind no gate. On a layout with inferred gates, the report puts each
register behind a gate other than u_cg_* into the gated class and gives the
count of those gates and their sinks each. We tried that only on an
unplaced netlist with 459 inferred gates, where it found all of them. Its
arrivals there mean nothing, since that netlist has no tree and no wires.

Undecided compare points
------------------------

points.txt of the rtl check holds 1,637 lines: 1,609 undecided registers,
18 registers only in the final netlist (u_ctrl.u_sequencer.descriptor[0]
and [1], bits 24 to 32) and 10 only in the RTL (u_chest.u_estimate.spread[1]
to [10]). The 1,609 are the compare points that the check states rest on
random runs ("13954 of 15563 registers' next states proved equal to the
RTL"; "0 differences from the RTL in 64 random runs of 20000 cycles"). By
instance (scripts/points_report.py):

=============================== ========= =====================================
Instance                        Undecided Registers
=============================== ========= =====================================
u_combiner.u_rotate             399       a_k1 to a_k3, y_k1 to y_k3 by slice;
                                          the top bit of each sum
u_fft.u_rotate1 to u_rotate3    556       k1 to k3 by slice; four sum bits
u_chest.u_cmul                  207       rr, ri, ir, ii by half; p_re, p_im;
                                          b_im_low[3]
u_capture.u_rotator             163       k1 to k3 by slice (stage 6), k*_7
u_sss.u_square_re, u_square_im  137       product00 to product22
u_dmrs.u_power                  113       squares by halves, power
u_capture.u_read                24        phase_low1, phase_high1
u_dmrs                          6         group_product_q
single bits                     4         u_fft.u_line16.word[0][16],
                                          u_fft.u_stage4.out_re[17],
                                          u_sss.best_power[0],
                                          u_ctrl.u_sequencer.frame_cand[23]
=============================== ========= =====================================

The rtl check leaves a register undecided when its proof does not finish,
and then rests it on the random runs. 1,515 of the 1,609 are the outputs of
multipliers between registers: the slice products of the split complex
multipliers (for example ``k1_low <= (a + b) * re_low``), the digit
products of the squares, cfo times the sample index, and the 11-bit group
product. Synthesis maps each product to its own adder tree, and a SAT proof
of two different multiplier structures of this width does not finish.
Keeping register names would not help these, because both ends already
match by name. Only smaller products per register would, which is an RTL
change and is not proposed here. Another 89 are sums of such products (the
power sum of u_dmrs, p_re and p_im of u_chest, and 18 top bits of the slice
sums in the rotators), which probably fail for the same reason. We did not
examine those. Five single bits are left: the four in the last row and
u_chest.u_cmul.b_im_low[3], a plain copy of an input slice. We did not find
why these stay undecided.

The 28 unpaired registers are not among the 1,609. Keeping registers in
synthesis would pair them, but no undecided point was traced to them.

Not checked here: the routed netlist was not run through the project's own
equivalence check for this record, and the clock report was not compared
with the sign-off's clock check beyond the mean arrival.
