r09: release 1.1 design, make signoff from a clean checkout
==========================================================

r09 is one call of make signoff in a fresh clone of commit dfe4792, with
build/ linked to an empty folder and THREADS=8, recording its figures::

  make signoff SIGNOFF_RECORD=--record THREADS=8

The design is release 1.0's with the power recovery of runs/r08 (register
enables, ring buffers, the FFT rotators' W = 1 bypass), the outline derived
again at 52% (die 216.702 x 144.450 um), a BUFx16f trunk over BUFx10 leaf
buffers, and the scan enable timed in the shift mode. A first call of the
same kind at commit d47a037 stopped after 195 s when the disk filled up; it
was not counted.

Closed design
-------------

::

  PASS  power        4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        (logic_power_mw 21.493, at most 21.9)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ssbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

SCAN PASS (eight chains: 183 on fe_clk, 2,255 or 2,256 on each of seven on
clk), TARGETS PASS, XCHECK PASS, the floorplan check (0 failed) and every bad
case passed in the same run.

============ ========== ========== ========== ========== ========== ==========
Mode         setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
============ ========== ========== ========== ========== ========== ==========
func         +39.1      +102.9     +135.2     +35.8      +24.3      +14.0
shift        +842.4     +898.6     +927.0     +30.9      +22.4      +14.0
============ ========== ========== ========== ========== ========== ==========

Slack in ps. The worst setup path is still the credit register's output
(+39.1 ps, its clock at 195 ps); the worst internal one is a partial product
of the third FFT rotator (+41.1 ps). The worst hold is a scan path from the
FFT's 4-word ring into the third rotator (+14.0 ps at FF), and the credit
register's shift hold at FF is +17.2 ps.

======================================== ============ ============
Figure                                   r07          r09
======================================== ============ ============
logic power (mW)                         25.78        21.49
power with macros (mW)                   61.82        57.54
cells at synthesis                       65,786       66,607
cells placed and routed                  74,692       78,483
flip-flops                               15,577       15,972
register gates                           459          938
hold buffers                             5,143        7,899
cell area routed (um2)                   11,794       12,429
die (um2)                                30,508       31,303
utilization, floorplan and routed        52.0, 59.1%  52.0, 59.7%
mean clock insertion (ps, sign-off)      211          217
port-register skew (ps)                  26.6         23.6
IR drop                                  2.25%        2.25%
SLVT share of cells                      5.1%         4.6%
======================================== ============ ============

Power
-----

Logic power on the workload run (sign-off's power less the macros):

============== ======== ======== ======
Component      r07 (mW) r09 (mW) Change
============== ======== ======== ======
logic          25.78    21.49    -4.29
clock          5.73     5.38     -0.35
sequential     12.62    9.24     -3.38
combinational  7.42     6.87     -0.55
leakage        0.07     0.07     0.00
============== ======== ======== ======

By unit and for the clock network the power section of the specification
gives both runs; the FFT (7.25 mW) and the clock tree (3.81 mW) remain the
largest parts.

Worst paths
-----------

From the path excerpt of make records, run on this run's sign-off folder::

  setup func SS #1  slack +39.1 ps  cand_credit register to cand_credit
    launch clock 195.4 ps, external delay -650.0, data path 85.5 ps
  setup func SS #2  slack +41.1 ps  u_fft.u_rotate3.k1_low[5] to k1[31]
    data path 869.1 ps: 28 stages
  setup func SS #3  slack +43.3 ps  u_sss.u_square_im.magnitude[2] to product10[16]
  setup func SS #4  slack +43.3 ps  u_capture.u_rotator.coef_re5[6] to k1_mid6[21]
  setup func SS #5  slack +44.6 ps  u_combiner.u_rotate.old_c[7] to a_k1_mid[30]
  hold func FF #1   slack +14.0 ps  u_fft.u_line4 ring word[1][24] to u_fft.u_rotate3.k1_low[10]/SI
    launch clock 129.1 ps, capture clock 155.7 ps, skew +26.6 ps

The worst hold paths are scan paths between register gates of different
branches, whose skew the hold margin of 18 ps covers.

Scan enable
-----------

The shift mode now times scan_en from its port to every SE and TE pin
(make scan-enable-report on this run)::

  corner  flip-flop SE setup / hold / slew   clock gate SE setup / hold / slew
  SS      +4,662 / +80.3 / 253.5 ps          +4,635 / +200.4 / 245.0 ps
  TT      +5,047 / +44.3 / 185.3 ps          +5,036 / +130.4 / 182.1 ps
  FF      +5,263 / +20.1 / 160.6 ps          +5,251 / +91.4 / 156.6 ps

The network has 447 buffers and 330 inverters, up to 16 deep, with the port
buffer first and no SE pin on the port's own net.

Not checked
-----------

The deck still checks 66 of the die's windows, the kit has no antenna rules,
and the macros' timing and power rest on typical-only views, as in r07.
