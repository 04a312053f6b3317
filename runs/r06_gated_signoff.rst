r06: register-gated closure, make signoff from a clean checkout
==============================================================

r06 is the design adopted from the trials of r05: every register enable
behind a clock gate of its own, the outline derived again at 52% (die
214.002 x 142.560 um), a BUFx16f SLVT clock tree, and setup margins of 30
and 20 ps at the tree and global route. The RTL is the frozen one.

The run is one call of make signoff in a fresh clone of commit 32edd6a, with
build/ linked to an empty folder and THREADS=8. It rebuilt every level from
the RTL to GDS, ran the whole sign-off with --record, then the project's
own scripts, the kit-update ECO and its sign-off (runs/r06_eco.rst). The ECO
sign-off failed one check, so make stopped there after 56 minutes, and the
ECO's bad cases, its scan shift and targets run and the hand-off views were
not built in this run. The closed design's verdict::

  SIGNOFF PASS ssbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

SCAN PASS, TARGETS PASS, XCHECK PASS, the floorplan check (0 failed) and
every bad case passed in the same run. Its figures are recorded in
runs/signoff.csv.

Against r04
-----------

================================== ============ ============
Figure                             r04          r06
================================== ============ ============
cells at synthesis                 72,554       65,786
cell area at synthesis (outlines)  10,575 um2   9,878 um2
synthesis estimate                 +5 ps        +3 ps
ICGs                               6            465 (6 + 459)
flip-flops behind a register gate  0            6,236 of 15,577 (40.0%)
hold multiplexers left             6,370 flops  350 flops
                                   (873 um2)    (48 um2)
cells after placement repair       76,358       68,992
cell area after placement repair   11,970 um2   11,226 um2
WNS after placement repair (flow)  +12.4 ps     +6.5 ps
placed cells, routed               80,880       74,692
cell area, routed                  12,410 um2   11,794 um2
die                                218.808 x    214.002 x
                                   145.800 um   142.560 um
utilization, routed                58.5%        59.1%
power, workload run                64.7 mW      61.8 mW
power without the macros           28.7 mW      25.8 mW
register power                     16.0 mW      12.6 mW
clock tree power                   5.2 mW       5.7 mW
static IR drop                     2.25%        2.25%
SLVT share                         3.5%         5.1%
clock insertion, clk SS (mean)     248 ps       211 ps
port-register skew                 14.5 ps      26.6 ps
wire length                        352 mm       331 mm
================================== ============ ============

Power is sign-off's figure on the workload run of the bench, so it was
measured on the routed layouts only. The hold multiplexers left are those of
sets too small for a gate and the counters whose carry selects the hold.

Slack by mode and corner (ps), r06 with r04 in brackets:

====== ================ ================ ================ ================ ================ ================
Mode   setup SS         setup TT         setup FF         hold SS          hold TT          hold FF
====== ================ ================ ================ ================ ================ ================
func   +40.2 (+23.7)    +105.8 (+103.8)  +139.3 (+148.5)  +34.7 (+32.9)    +22.0 (+19.4)    +11.7 (+9.4)
shift  +830.0 (+847.0)  +885.5 (+901.9)  +914.3 (+928.8)  +34.7 (+17.3)    +22.0 (+11.4)    +11.7 (+6.9)
====== ================ ================ ================ ================ ================ ================

Two figures fall below r04's:

* func setup at FF is the credit register's output at every corner. Its
  branch now sits in the middle of its window (+40.2 ps of setup at SS,
  +16.8 ps of shift hold at FF), where r04's sat at the hold end (+23.7 and
  +6.9 ps). The window at FF is the same in both (156 ps), so the FF setup
  is the price of the SS setup and the shift hold.
* the shift setup figures are the 1 ns bounds on the crossings (the
  fe_rst_n input into its clk synchronizer), with 830 ps to spare against
  847 ps. The reset input's wire to the synchronizer is 17 ps longer.

Worst paths
-----------

From make records on this run (scripts/path_excerpt.py)::

  setup func SS #1  slack +40.2 ps  cand_credit register to its port
    launch clock 196.0 ps, external delay -650.0, data path 83.8 ps
  setup func SS #2  slack +41.5 ps  u_chest.u_estimate.u_cordic.y[6] to x[19]
    skew -36.9 ps, crpr +28.9, data path 890.4 ps in 30 stages
  setup func SS #3  slack +43.1 ps  u_fft.u_twiddle2.twiddle_re[7] to u_rotate2.k1_mid[25]
    skew -35.0 ps, crpr +34.6, data path 897.6 ps in 24 stages
  setup func SS #4  slack +44.3 ps  u_ctrl.u_candidates.pin_valid to track_shift[1]
    skew +127.5 ps (early pin branch), data path 1038.3 ps in 24 stages
  setup func SS #5  slack +44.9 ps  u_dmrs.read_im[4] to u_power.im_high_low[16]
    skew -37.7 ps, crpr +31.1, data path 882.2 ps in 24 stages
  hold func FF #1   slack +11.7 ps  u_capture.u_rotator.valid[3] to u_chest.u_estimate.u_cordic.y[12]
    skew +20.3 ps, data path 40.4 ps, one flip-flop
  hold shift FF #1  slack +11.7 ps  the same path

The credit output limits the clock, then CORDIC, rotation and power
arithmetic of about 900 ps. On those the launch register's clock comes about
35 ps after the capture register's, of which crpr gives back 29 to 35 ps, so
the derates and not the tree's skew take most of it. The worst hold paths
cross from the capture unit's free registers into the channel estimate's
gated ones, whose clock is 20 ps later.

Clock tree
----------

From flow/clock_report.tcl on the routed database with the run's SS
parasitics (late arrivals, derates included):

=================================== ======== ============================
Sinks of clk                        Count    Arrival min / mean / max (ps)
=================================== ======== ============================
free flip-flops                     9,243    93.4 / 226.7 / 249.6
flip-flops behind a register gate   6,151    213.9 / 233.0 / 261.2
macro clock pins                    28       158.3 / 231.3 / 253.0
=================================== ======== ============================

Gated against free, the mean arrival differs by 6.3 ps, and the gated
registers spread over 47 ps, within the 40 ps bound and the derates. The
free minimum is the candidate link's pin registers on their early branch. On
fe_clk, 85 gated and 98 free flip-flops differ by 2.5 ps. The 453 register
gates on clk drive 1 to 16 flip-flops each (median 14), and the six unit
gates' branches spread by 6.5 to 23 ps.

Undecided compare points
------------------------

The rtl check rests 1,616 of 49,150 compare points on random cycles, against
1,609 at r04. 17 of r04's are now proved and 24 are new. The new ones are
the same families as before (rotation and multiplier slices, squares, the
FFT lines' top bits) plus four control registers of the sequencer
(descriptor[0][0], dispatched[0], frame_start, read_left[1][2]), whose
enables now sit on register gates. By unit: u_fft 561, u_combiner 393,
u_chest 209, u_capture 190, u_sss 141, u_dmrs 118, u_ctrl 4. As at r04, the
families are mostly products and sums of products of the split multipliers,
which both sides already name alike, so register naming would not bring them
under proof.

What was not run: the layout picture of doc/layout.png is of this run's
routed DEF, drawn without the top grid. Power at synthesis and placement was
not estimated.
