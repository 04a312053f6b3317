r11: hold-buffer recovery on the base layout (trials h1 to h3)
==============================================================

Release 1.1's base layout (run r09) holds 7,899 hold buffers, a tenth of its
78,483 placed cells. We counted them by the endpoint that each one repairs
before changing anything, then changed the scan stitch and the hold repair
and routed three trials (h1 to h3) from the same synthesis and global
placement as r09. Every trial ran the flow to the final stage at six threads
and was timed by sign-off's slack check alone::

  make -f tools/flow.mk final THREADS=6
  signoff run signoff/ssbd.toml --only slack -D flow=build/flow --out build/signoff_hold_N -j 4

Cause
-----

make hold-buffers follows each buffer named by hold repair through the
repeaters behind it to the pins it drives, and gives it the class of those
pins (``mixed`` where they differ). On r09's final netlist::

  78,502 instances, 15,972 flip-flops, 7,899 hold buffers
  scan SI                 5,302   67.1%
  scan SI buffers on hops between clock nets: 5,221
  scan SI buffers on hops within one clock net: 69

Two thirds of the buffers pad scan hops. A hop is a short wire from QN to
the next SI, so its hold check is set by the skew between the two
flip-flops' clock branches. The stitch ordered the chains by location
alone, and 10,232 of the 15,964 hops joined flip-flops on different clock
nets (different register gates, or different leaves of the tree). Those
hops took 5,221 buffers, against 69 on the 5,732 hops within one net.

Fixes
-----

h1: the stitch takes the flip-flops in clock groups, one group for each net
on their clock pins before the tree is built (a register gate, a unit gate's
ungated registers, or the free registers of a clock). Groups of more than 32
are halved along their longer side until each part fits. The parts are
ordered by their centres up and down the columns of each chain's strip, and
the flip-flops of a part by nearest neighbour. The groups follow from the
netlist, so spare flip-flops join the group of whatever clock net they sit
on. Hops between clock nets fell from 9,827 to 1,011 at stitching (1,532 on
the routed layout), and the hop wire grew 13% (33,600 to 38,000 um). Chain
counts and lengths, the fe_clk chain and the rule on synchronizer first
stages are unchanged.

The hold buffers fell to 3,656, but setup at SS func fell to +21.6 ps, under
the +30 ps target. The worst path ran from the candidate link's pin register
pin_data[44] through the FIFO's decode to entry_kind, with 21 hold buffers
in three runs of seven::

  99.5  187.9 v u_ctrl.u_candidates.pin_data[44]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  54.3  242.2 v hold8639/Y (BUFx4_ASAP7_75t_R)
  ...
  44.5 1145.8 v hold9039/Y (BUFx4_ASAP7_75t_R)
        10.8   slack (MET)

The pin registers sit on a branch about 110 ps before the FIFO's, so hold
into the FIFO is padded by design. Hold repair padded three endpoints of one
decode path separately (a flag register, entry_kind[*][0] and
entry_kind[*][1]), each run of buffers in front of the next. The hold repair
calls carried no setup margin, so the padding was allowed to take the path
down to zero setup slack on the estimates. r09 had the same padding, with
120 ps of setup left on that path by chance.

h2: h1, with hold repair given the stage's own setup margin (30 ps after the
clock tree, 20 ps on the global routes). The decode path keeps its setup and
the hold buffers stay at 3,590. This is the layout that we keep.

h3: h2 with HOLD_MARGIN 16 in place of 18, to see how much the margin itself
costs. Before it we measured the router's loss on h1, comparing the global
route's estimate of every endpoint's hold slack at FF with sign-off's
extracted figure. For endpoints within 6 ps of the margin the loss was:

========== ========= ======== ======== ======== ========
Endpoint   Endpoints Median   1%       5%       Worst
========== ========= ======== ======== ======== ========
D          800       -0.2     -3.1     -2.3     -6.1
SI         7,252     -0.5     -2.1     -1.2     -6.3
macro pins 234       -1.4     -4.3     -3.6     -4.8
========== ========= ======== ======== ======== ========

Losses in ps (sign-off less the estimate). No class carries the loss alone,
and its tail reaches 6 ps in every class, so a margin of 16 ps would leave
about 10 ps only if no endpoint lost more than that. h3 saved 389 buffers,
but a macro pin (acc_ram1, from u_combiner.u_rotate.tag) lost 7.4 ps and
sign-off read +8.6 ps of hold at FF. h3 is rejected and HOLD_MARGIN stays
at 18 ps.

Results
-------

Hold buffers by class (make hold-buffers on each final netlist):

================== ======= ======= ======= =======
Class              r09     h1      h2      h3
================== ======= ======= ======= =======
functional D       1,107   1,220   1,207   1,127
clock gate enable  4       4       0       4
scan SI            5,302   750     744     523
SE/TE              0       0       0       0
macro pins         936     1,281   1,224   1,256
output ports       0       0       0       0
logic              95      152     169     131
mixed              455     249     246     160
all                7,899   3,656   3,590   3,201
================== ======= ======= ======= =======

Sign-off slack in ps (report.json of each folder):

============ ======= ======= ======= =======
Check        r09     h1      h2      h3
============ ======= ======= ======= =======
setup func   +39.1   +21.6   +39.7   +39.3
SS
setup func   +102.9  +101.8  +103.3  +103.0
TT
setup func   +135.2  +133.4  +134.7  +134.5
FF
setup shift  +842.4  +851.4  +851.4  +851.5
SS
hold func SS +35.8   +40.6   +40.5   +37.7
hold func TT +24.3   +27.3   +27.2   +23.9
hold func FF +14.0   +15.2   +15.0   +8.6
hold shift   +30.9   +25.7   +25.7   +25.4
SS
hold shift   +22.4   +18.1   +17.5   +18.0
TT
hold shift   +14.0   +14.5   +13.3   +8.6
FF
============ ======= ======= ======= =======

The setup in shift at TT and FF is over 898 ps in every trial. h2's worst
shift hold is the credit register's output (cand_credit against the mean
arrival), and its worst setup the capture rotator (coef_re5 to k1_mid6),
with cand_credit at +42.1 ps.

================================ ============ ============
Figure                           r09          h2
================================ ============ ============
placed cells                     78,483       74,208
cell area (um2)                  12,428.6     12,116.3
utilization, routed              59.7%        58.7%
detailed route faults            0            0
scan shift (make scan-shift)     pass         pass
floorplan and chain check        pass         pass
================================ ============ ============

Cells and area count the standard cells of the final DEF, without taps,
decap and fill. Both layouts use the same outline (216.702 x 144.450 um) and
the same synthesis, so the starting utilization is unchanged at 52.0%.

Folders
-------

==== ========================================= ===============================
Run  Slack                                     Layout
==== ========================================= ===============================
r09  signoff_full of run r09                   flow/final of run r09
h1   build/signoff_hold_1                      build/flow at h1 (overwritten)
h2   build/signoff_hold_2                      build/flow
h3   build/signoff_hold_3                      build/flow_t3 (HOLD_MARGIN=16)
==== ========================================= ===============================

Not checked
-----------

Only the slack check of sign-off ran on h1 to h3. The whole sign-off, the
ECO on h2, the hand-off views and the power goal on the workload run were
not run here. The loss table rests on one layout (h1), and a per-class
margin, which the table gives little reason for, was not tried.
