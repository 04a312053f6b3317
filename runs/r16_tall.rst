r16: the tall derivative ssbd_tall (layouts A1, A2 and A3)
==========================================================

ssbd_tall was laid out from the base's flow with flow/tall_settings.mk,
from the patched RTL of CR-1 on the updated kit, after the review of its
floorplan plan (doc/design_review.rst, T1 to T6). Every layout was built to
GDS with make tall-gds THREADS=8 (A2 and A3 as copies of A1's placement in
build/tall_a2 and build/tall_a3, with the one setting on the command line)
and judged by sign-off::

  signoff run signoff/ssbd_tall.toml --out build/signoff_tall
  signoff run signoff/ssbd_tall.toml -D tall=build/tall_a3 --only slack --out build/signoff_tall_a3
  signoff run signoff/ssbd_tall.toml -D tall=build/tall_a3 --only power --out build/signoff_tall_a3_power

The base was built again from the same scripts (commits 0145c62 to
d05af16) in a clean folder, and its synthesis, placed DEF, final DEF and
final netlist came out byte for byte as in run r14.

Floorplan at placement and global route
---------------------------------------

Synthesis of the patched RTL without the banned cells gave 66,449 cells and
10,261 um2, and the outline 144.396 x 216.540 um (52.0%). The placement
picture by unit (doc/placement_tall.png) shows each unit where the plan put
it: the capture unit in and beside its channel on the west edge, the FFT
over and above its lines, the channel estimate over the tone buffer and in
the band under the second row, the combiner around its banks, the SSS
detector east and north-east towards the result pins, the DMRS correlators
in the north-west and the control unit under the candidate pins in the
middle of the north edge.

Placement repair ended at +17.3 ps (the base at the same stage: +4.3 ps),
and global route with its repair at +13.2 ps (base +6.9 ps), both on the
scaled RC. The global router reported no overflowing edge and wrote no
congestion report, so no congestion map was drawn. (A map drawn after the
layout, on r17's build, is in the floorplan section of the specification,
ssbd_tall's Congestion.) The worst path at both
stages was cand_credit, as T1 of the review expected, and the detailed
route closed with 0 faults in 34 s.

The credit register's window
----------------------------

The first full sign-off of A1 (the base's clock settings) passed setup at
+32.5 ps (func SS) but read cand_credit's shift hold at FF at +1.7 ps against
the +10 ps target:

  hold shift FF #1  slack +1.7 ps  group clk
    from u_ctrl.u_candidates.cand_credit$_DFF_P_
    to   cand_credit
    launch clock 119.4 ps, capture clock 150.0 ps, skew +30.6 ps, uncertainty +10.0

The branch brings the credit register's clock at 200.8 ps at SS and
119.4 ps at FF. Its func setup counts from the clock pin (+34.6 ps) and its
shift hold from the mean arrival (150.0 ps at FF), so a later branch buys
hold at 0.6 ps for every picosecond of setup. At +30 ps of setup the hold
can reach about +4 ps. ssbd_eco, at the same capacitance, reads the same
window at +23.2 and +12.2 ps, which is 3 ps short of both targets; ssbd_tall
is 9 ps short, because its mean arrival is 5.6 ps later at SS.

Three layouts were tried:

======= ================================== ========== ========== ========= ========
Layout  Change                             cand_credit cand_credit worst    logic
                                           setup SS   hold FF    setup SS  power
======= ================================== ========== ========== ========= ========
A1      the base's clock settings          +34.6 ps   +1.7 ps    +32.5 ps  21.906 mW
A2      clock nets routed on M5 to M7      +35.1 ps   +0.8 ps    +32.2 ps  21.906 mW
A3      BUFx4 at the head of the credit    +31.9 ps   +2.1 ps    +31.9 ps  21.897 mW
        register's branch (BUFx16f)
======= ================================== ========== ========== ========= ========

A2 tested whether the tree's wire was what delayed the mean arrival: the
upper layers have half the resistance of M2 and M3, but the mean arrival
moved by 0.5 ps, since the tree's delay lies in its buffers and gates. A3
moved the credit branch 2 ps later with a slower head buffer, the finest
step that the tree offers (a series buffer adds 15 to 20 ps), and bought
0.4 ps of hold for 2.7 ps of setup. Its smaller buffer also took 11 uW off
the clock, which brought logic power under the 21.9 mW goal. A3 is kept.

The miss stays listed: cand_credit's shift hold at FF is +2.1 ps against
+10 ps. Every other endpoint has +13.2 ps or more in both modes at FF, and
sign-off passes (hold at least 0). The window could only grow with delay
that does not scale between corners, such as a wire, on the credit branch or
on the output, or with a shorter tree; neither was tried.

Sign-off of A3
--------------

The whole sign-off of A3 (build/signoff_tall) passed 29 checks and failed
only record, since runs/signoff.csv had no row for ssbd_tall yet::

  SIGNOFF FAIL ssbd_tall (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Beside ssbd_eco of run r14, which has the same kit conditions (make records
figures, scripts/compare_runs.py):

================================ ============= ============= ===========
Item                             ssbd_eco      ssbd_tall     difference
================================ ============= ============= ===========
synthesized cells                66,607        66,449        -158
placed cells                     74,918        74,968        +50
cell area                        12,199.9 um2  12,218.1 um2  +18.2
die                              216.702 x     144.396 x     -35 um2
                                 144.450 um    216.540 um
utilization at start, routed     52.0%, 59.0%  52.0%, 59.2%
wire length                      371,369 um    382,115 um    +2.9%
wire on M5, M6, M7               55,813,       62,889,
                                 32,058,       28,070,
                                 16,566 um     20,087 um
clock insertion SS, TT, FF       239.8, 187.6, 245.4, 190.9, +5.6 at SS
                                 160.7 ps      162.9 ps
clock skew, port skew            171.9, 21.7   156.9, 16.4
                                 ps            ps
setup func SS, TT, FF            +23.2, +89.0, +31.9, +97.6, +8.7
                                 +123.1 ps     +131.8 ps
hold func SS, TT, FF             +41.4, +27.9, +39.1, +26.2,
                                 +15.7 ps      +13.2 ps
setup shift SS, TT, FF           +849.7,       +819.9,
                                 +903.4,       +885.4,
                                 +930.2 ps     +919.8 ps
hold shift SS, TT, FF            +26.3, +16.4, +14.7, +6.7,   -10.1 at FF
                                 +12.2 ps      +2.1 ps
logic power                      21.882 mW     21.897 mW     +15 uW
clock, sequential,               5.790, 9.312, 5.599, 9.361, -191, +49,
combinational                    6.780 mW      6.937 mW      +157 uW
IR drop                          2.24%         2.15%
hold buffers                     3,223         3,295         +72
functional D, clock gate         1,262, 5,     1,293, 10,
enable, scan SI, macro pins,     794, 898,     780, 977,
logic, mixed                     124, 140      99, 136
longest signal net               180.9 um      195.0 um
================================ ============= ============= ===========

The project's own clock report (make records, clock-report, on each final
database with its sign-off run's SPEF, SS, late arrivals in ps) gives:

=============================== ====================== ======================
clk sinks                       ssbd_eco               ssbd_tall
=============================== ====================== ======================
all 15,856 / 15,858, mean       260.3 (91.7 to 275.2)  266.0 (107.2 to 284.7)
gated flip-flops, mean, spread  261.5, 30.8            266.9, 29.2
free flip-flops, mean           255.2                  262.0
macro clock pins, mean, spread  252.0, 28.8            265.4, 31.8
=============================== ====================== ======================

The earliest sinks are the candidate link's pin registers on their own
branch, and the latest are the FFT lines' clock pins, at the south edge
farthest from the clock pin.

The causes that the reports show, and what was not traced:

* Wire: 2.9% more, almost all on M3, M5 and M7, the layers that run north
  and south, since the data flow now turns north from the second macro row to
  the control unit and the result pins. M6, which runs east and west,
  carries 12% less, and the five longest nets are 14 to 27 um longer.
* Setup: the layout was repaired on the raised capacitance from placement
  on, where the ECO only mended what the raised capacitance broke on a
  layout closed without it. Placement and global route ended 13 and 6 ps
  better than the base's at the same stages.
* Clock: the mean arrival is 5.6 ps later at SS in sign-off and 5.7 ps in
  the clock report, as the plan expected from the longer trunk between the
  north edge and the core's centre. The macro clock pins moved most
  (+13.4 ps), with the FFT lines now the latest sinks. The skew
  fell by 15 ps and clock power by 191 uW, of which A3's buffer accounts for
  11 uW. The rest was not traced to a part of the tree; ssbd_eco's tree
  carries the cells that its ECO swapped for the banned clock gates and
  inverters, where ssbd_tall's was built without them.
* Combinational and switching power rose by 157 and 108 uW with the wire,
  which leaves the block 3 uW under the goal.
* Hold buffers: 72 more, 79 more at macro pins and 31 more on functional D
  pins, 14 fewer on scan hops and 25 fewer in logic. The macro pins, whose
  clock arrives 13.4 ps later than in ssbd_eco, were not traced further.
* IR drop: the review expected about 2.3% from 6% fewer VSS feed points;
  sign-off read 2.15%. The spot of the worst drop was not compared.

Own scripts
-----------

make tall-own on A3 passed every script::

  SCAN PASS                      (8 chains: 183 and 7 x 2,261-2,262 flip-flops)
  the 12 CR-1 runs on the patched RTL and on the final netlist: all pass
  TARGETS PASS                   (SLVT 5.7% of 74,968 cells, width over height 0.667)
  XCHECK PASS: no unknown control output after reset
  floorplan check: 0 failed      (outline, 31,268 um2, 52.0%, pin order as the base's)
  HOLD BUFFERS PASS: 3,295 classified
  BANNED PASS: no banned instance
  spare reach: 40 groups, 73848 cells, nearest group centre at most 19.9 um, median 9.6 um, 95% within 15.4 um

make tall-handoff built A3's views, and its pin order and Liberty checks
passed (doc/handoff.rst gives cand_credit's arcs).
