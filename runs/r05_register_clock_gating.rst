r05: register clock gating and the cell set
===========================================

r04 had one ICGx1 for each gated unit and nothing below it, so 6,370 of its
15,577 flip-flops held their value through a multiplexer (873 um2 of hold
cells, doc/spec/floorplan.rst). In r05 synthesis turns every register enable
into a clock gate of the kit, and each barred cell family was tried. The RTL is
the frozen one. All runs below were made on this machine at commit 1360d05
(synthesis with gating) and its successors up to c8ee62d, with the settings
named in each row given on the make command line. Each ran the flow to a
routed layout and GDS in its own build folder.

Synthesis
---------

The synthesis script was varied on one point at a time. The estimate is
synthesis's own, with its wire and clock-tree model. Area includes the
macros (5,207 um2).

======= ===================================== ======== ========= ========= =================== ==========
Trial   Change from r04                       Cells    Flops     Area      Gates, gated bits   Estimate
======= ===================================== ======== ========= ========= =================== ==========
r04     none                                  72,573   15,577    15,601    6 unit gates        +5 ps
a       gating, ICGx1 only                    65,552   15,577    14,970    1,077 for 6,124     -199 ps
b       as a, registers not kept              65,273   15,376    14,889    1,064 for 6,045     -203 ps
c       as b, any ICG size                    65,117   15,376    14,792    456 for 6,167       +3 ps
e       gating, any ICG size                  65,840   15,577    14,909    459 for 6,246       +1 ps
f       as e, every sub-x1 cell free          66,729   15,577    14,123    458 for 6,243       -260 ps
g       as e, MAJIxp5, HAxp5, HB cells free   67,158   15,577    14,992    459 for 6,246       +2 ps
======= ===================================== ======== ========= ========= =================== ==========

Without the register policy that keeps constant and equal registers (b, c),
synthesis drops 201 flip-flops, which sign-off's rtl check cannot pair, so the
policy stays. With ICGx1 alone the gates drive few registers each and the
estimate misses the clock by 200 ps; with every size free synthesis picks
ICGx3 (SLVT) for 13.6 bits a gate and meets it. Lifting the bar on the
fractional drives above x1 as well (the adopted set) gives 65,805 cells and
uses none of them.

Layout
------

Each trial netlist was laid out with its own outline at 52% (the floorplan
derives it when the settings leave the core size empty). Slack from the
flow is its own extraction after routing; sign-off slack is from `signoff
run --only slack`.

====== ============================ ================== ======== ========= ========== ============ =========== ==========
Run    Netlist, tree                Die (um)           Placed   Cell      Flow       Sign-off     Hold FF     Router
                                                       cells    area um2  setup SS   setup SS     func/shift  DRC
====== ============================ ================== ======== ========= ========== ============ =========== ==========
g1     e, BUFx12 LVT                214.056 x 142.830  74,501   11,788    +16.8      +22.9        +11.9/-6.1  0
g1a    e, BUFx12 SLVT               214.056 x 142.830  74,406   11,760    +32.3      +38.7        +10.1/+8.9  0
g1b    e, SLVT, skew bound 20 ps    214.056 x 142.830  74,884   11,804    +19.6      not run      not run     0
g2     f (sub-x1 free), LVT         208.494 x 139.050  76,609   10,960    -5.6       not run      not run     0
g3     g (adders, HB free), LVT     214.650 x 143.100  74,924   11,724    +16.2      not run      not run     0
g5     adopted set, SLVT            214.002 x 142.560  74,203   11,736    +24.4      +30.5        +12.4/-13.9 0
====== ============================ ================== ======== ========= ========== ============ =========== ==========

What the layouts showed:

* The gated design routes clean in under a minute of detailed routing and is
  proved equal to the RTL (placed netlist of g1: EQUIVALENT). The scan shift
  run passes through all eight chains on g1a's routed netlist.
* The sub-x1 cells (g2) save 7% of the cell area and shrink the die by 5%,
  but cost 22 ps of setup after routing against g1 and 2,100 more cells. We
  keep them barred, because the block's margin at 1 GHz is worth more than
  the area.
* The adders and delay cells (g3) change little: hold repair took 4,132 HB
  cells in place of buffers, for 0.5% less area and the same slack. We keep
  them barred.
* The worst setup paths in g1 launch from gated registers about 40 ps after
  their capture registers (derates included), and the candidate credit
  register's window between func setup against the clock pin and shift hold
  against the mean arrival was only 24 ps. The SLVT tree (g1a) brought the
  insertion delay from 276-304 ps to 236-252 ps at the builder's estimate,
  which widened that window to 56 ps and gave +38.7 ps of setup.
* A tighter skew bound (g1b) made the tree longer and was dropped.
* The credit register's branch lands within a buffer's delay of its target,
  which moves its shift hold by up to 20 ps from run to run (g1a against g5).

Open at the end of r05: the credit register's shift hold failed in g1 and g5
and passed in g1a, so its branch target is set again for the adopted run.
Power was not measured on the trials, since sign-off's power check needs the
whole run.
