Timing plan of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 0.909 ns the core loses 91 ps of its cycle against the base, and the
uncertainty (30 ps) and the sign-off target (+27 ps) leave 852 ps for a
register path, its setup time and its skew included. The plan below comes
from the first synthesis at 0.909 ns and from trial layouts of the grade on
the updated kit (SS, 0.63 V, 100 C, extraction with the scaled rules). Every
slack is the timer's, with the 5% derates of the constraints. Figures marked
"flow" are from the flow's own extraction at the final stage, the others
from sign-off. The trials are recorded in runs/r19_fast.rst, and the review
of this plan is in the design review under Speed grade.

Synthesis
^^^^^^^^^

The patched RTL synthesizes at 0.909 ns without the banned cells to 68,773
cells (15,973 flip-flops) beside the 19 macros, 10,306 um2 of cells beside
5,207 um2 of macros, against 66,449 cells at 1.0 GHz for ssbd_tall. That
fills the base's core (212.382 x 140.130 um, 29,761 um2) to 52.1%, so the
grade keeps the base's die (216.702 x 144.450 um, 31,303 um2, width over
height 1.500). Synthesis maps 78.8% RVT, 12.1% LVT and 9.2% SLVT cells.

Synthesis's own estimate misses the clock by 27 ps, on the cand_credit
output, because it counts the whole tree (163 ps) in front of a port that
is timed against the clock pin. Its latest register paths keep +3 to +5 ps
(the combiner's tone phasor, the SSS detector's squares and a clock gate
enable in the SSS detector). No path misses by more than the 3% by which a
layout departs from that estimate, so synthesis runs at the base's effort.

Worst path classes
^^^^^^^^^^^^^^^^^^

Trial a1 laid out the grade with the base's settings, the link registers'
branches at 118 and 130 ps. The kept layout (a9) has the settings below.
Worst setup slack at SS in func, by class, and for a1 the endpoints within
5% of the period (45 ps):

================================= ============= =========== ===============
Class                             a1 (flow)     Within 5%   a9 (sign-off)
================================= ============= =========== ===============
cand_data into the pin registers  +20.6 ps      43 of 43    +32.2 ps
combiner                          +37.9 ps      2           +33.2 ps
FFT (rotators and the rest)       +34.7 ps      13          +44.9 ps
DMRS tester                       +44.3 ps      2           +47.7 ps
SSS detector                      +41.9 ps      5           +48.3 ps
capture                           +44.5 ps      1           +51.6 ps
channel estimate                  +39.7 ps      2           +52.5 ps
cand_credit out                   +33.0 ps      1           +66.9 ps
control unit                      +74.1 ps      0           +80.1 ps
unit clock gate enables                                     +250.8 ps
macro inputs (write, address)     +249.8 ps (a3)
macro outputs (read data)         +398.4 ps (a3)
================================= ============= =========== ===============

Sign-off read a1 at +22.2 ps of setup and +14.3 ps of hold at FF, and a9 at
+32.2 ps and +12.6 ps.

The FFT rotators' twiddle paths, which had +41 ps at 1.0 GHz in the base and
would stand near -50 ps at 0.909 ns with the base's cells, close at +34.7 ps
in a1 and +44.9 ps in a9. Repair at the clock tree stage swaps about 6,000
cells to a lower threshold and sizes about 1,000 up, most of them on these
multipliers and on the combiner's and SSS detector's squares. These paths
need no RTL change. The macros' read and write paths keep more than 240 ps
because each macro's clock buffer is hung where its registers' clock
arrives, and their hold (50 ps asked at every input) is padded at FF.

Candidate link
^^^^^^^^^^^^^^

The link counts from the clock pin in both modes. cand_credit must leave
the block within 909 - 650 - 30 = 229 ps of the clock edge at the pin, its
branch's insertion delay included. Its register (an SLVT scan flip-flop, 58
ps from clock to QN at SS) drives the port through an INVx4 (25 ps) and 11
um of wire, so the branch may take about 100 ps with the derates. In a3 a
branch of four SLVT BUFx16f (106 ps) left +34.4 ps (flow). On the LVT trunk
of a7 two buffers left +26.7 ps (flow), so a9 hangs the register on the
tree's first net behind one SLVT buffer (62 ps), which gives +66.9 ps. Paths
into the credit register launch at the mean arrival (294 ps) and keep
+80 ps or more. The register stays in the control unit under the north pins,
as in the base. Its hold in scan shift now counts from the pin as well, so
the branch can be as early as setup needs.

The pin registers take cand_data and cand_valid at 650 ps after the edge,
and hold asks their data to arrive after their own clock at FF, 10 ps of
uncertainty and the hold margin. The link has 44 pin registers: 43 data bits
and cand_valid, because bits 12:8 of cand_data are reserved and read by
nothing. Every picosecond of their latency at FF is paid for at SS by about
2.0 ps of RVT hold padding. Trial a2 moved them from a branch of 87 ps to
the first net of the tree (56 ps), which gained 5 ps. Trial a3 laid their
padding again from SLVT buffers alone, which are 1.7 times slower at SS than
at FF against 2.0 for RVT, and cand_data went from +25.9 to +55.3 ps (flow)
with hold unchanged at FF. On the LVT trunk the pin registers sit at 77 ps,
and cand_data is the worst class of a9 at +32.2 ps, with +17.5 ps of hold
at FF. Repair pads in whole buffers, so a layout can keep more hold than it
needs there (a4: +26.1 ps at FF by the flow), which costs setup at SS.

Thresholds
^^^^^^^^^^

Repair chooses the threshold. The trial layouts end at 6% to 11% SLVT and
17% to 19% LVT, well under the 35% limit (a9: 7.7% SLVT, 19.2% LVT). The
kit's leakage at TT, where power is judged, is small (0.09 mW in a9), but an
SLVT cell also draws 22% to 34% more internal energy per transition than an
RVT one, so the SLVT share costs switching power as well.

Power and IR drop
^^^^^^^^^^^^^^^^^

Power is judged at TT on the CR-1 workload run with clk at 0.909 ns. The
run holds the same commands as the base's, but fe_clk keeps its period, so
it lasts 58,627 ns and 64,496 clk cycles against 63,270 ns and cycles at
1.0 ns. The goal of 24.1 mW is the base's 21.9 mW at the same energy per
cycle. Scaled by the clock alone, ssbd_meco (21.882 mW) and ssbd_tall
(21.897 mW) would draw 24.07 and 24.09 mW, so the grade has no room for
cells that the faster clock adds.

Trial a4 (the base's SLVT tree) drew 24.180 mW of logic: clock 6.438 mW,
sequential 10.080 mW, combinational 7.662 mW, with 0.084 mW of leakage in
them. Its logic cells drew 184 uW and its clock buffers 146 uW more than
ssbd_meco's times 1.1, from the 2,100 cells that synthesis at 0.909 ns adds
and from a tree of 357 buffers against 335. Two causes were tried:

* Synthesis at 1.0 ns with the layout at 0.909 ns (a6) kept the released
  netlist's 66,449 cells, but repair made up the speed with clock gates,
  buffers and hold buffers of lower thresholds: 24.492 mW.
* The base keeps an SLVT trunk and SLVT leaves only for the credit
  register's window between func setup and shift hold, which the grade no
  longer has. An LVT tree (a7) took the clock buffers from 4.258 to
  3.878 mW and the logic to 23.926 mW.

The kept layout a9 (LVT tree, SLVT link branches) draws 23.947 mW: clock
6.076 mW, sequential 10.100 mW, combinational 7.772 mW, leakage 0.092 mW.

IR drop follows the power: a9 reads 2.47% with the macros at 2.2 and
1.65 mW, against 2.15% to 2.24% for the released designs at 2.0 and
1.5 mW, under the 3% limit.

Clock tree
^^^^^^^^^^

The tree is the base's in shape: BUFx16f trunk, BUFx10 leaves on M5 and the
register clock gates below the unit gates, in LVT instead of SLVT. Its mean
insertion delay at SS is 270 ps for clk and 146 ps for fe_clk by sign-off
(294 and 157 ps by the project's clock report, late arrivals with the
derates), against 260 and 129 ps in ssbd_meco's clock report. Skew is
225 ps, which the link's early branches make. No other useful skew is
planned: the register paths close by sizing and threshold, and skew spent on
one class would cost the class behind it.

Hold
^^^^

Hold is repaired at FF with a margin of 18 ps, which detailed routing
erodes by 3 to 6 ps, as in the base. The trial layouts end at +12.6 to
+15.4 ps at FF. The final netlists hold 3,027 (a4) to 3,607 (a6) hold
buffers, against 3,206 in the base, under the 5,000 limit. The link's pin
registers are the only class that pays for hold out of an input budget.

Layers, cells and spares
^^^^^^^^^^^^^^^^^^^^^^^^

Signals route on M2 to M7 and power on M8 and M9, as in the base. The
banned cells are in the cell exclusion list of synthesis and of every layout
stage. The spare groups are the base's (about 1% of the cell area), which
takes the starting utilization from 52.1% to about 52.5%.

RTL
^^^

No RTL change is made. Every class above closes by threshold, sizing,
placement or the link registers' branches, and no timing report of the
trials shows a path that these cannot close.
