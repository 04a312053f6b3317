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
g6     as g5, credit branch 232     214.002 x 142.560  not read not read  not read   +29.5        +11.3/-0.5  0
g7     as g6, setup margins 30, 20  214.002 x 142.560  74,324   11,754    not read   +35.7        not read    0
g9     as g7, credit branch 246     214.002 x 142.560  74,419   11,747    not read   +26.4        +11.3/+9.9  0
g10    as g9, BUFx16f SLVT tree     214.002 x 142.560  not read not read  not read   -3.6         +11.7/+11.7 0
g11    as g10, pins 110, credit 228 214.002 x 142.560  not read not read  not read   +40.2        +11.7/+11.7 0
g12    as g10, pins 95, credit 222  214.002 x 142.560  not read not read  not read   +40.3        +11.1/+11.1 0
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

* From g6 on, every trial starts from the adopted netlist (g5's) and changes
  only the tree and repair settings. The flow gives the same layout at 4 and
  8 threads (g5 and g9 have the same tree), so a trial's sign-off figures
  hold for the make run.
* The setup margins of the tree and global-route repair (g7) raised the
  register paths from +29.5 to +35.7 ps.
* The credit register's window (its func setup at SS plus its shift hold at
  FF) was 41 ps on the BUFx12 tree and 48 to 57 ps on the BUFx16f tree
  (g10 to g12), whose insertion delay is 35 to 45 ps lower. On that tree the
  pin registers' branch had to come earlier as well: at 140 ps, 360 ps of
  hold buffers in front of them left the inputs at -3.6 ps (g10), at 99 ps
  they had +61 ps (g11).
* g9 is the configuration of commit 7bee1fd, whose make signoff from a clean
  checkout gave SIGNOFF PASS (29 passed) with +26.4 ps of setup and +9.9 ps
  of hold; that run was stopped after the sign-off once g11 was better.

g11 was adopted (commit 8ddf0b7): +40.2 ps of setup at SS, limited by the
credit register's output, with +16.8 ps on its shift hold. Its func FF setup
(+139.3 ps, the same output) is 9 ps under r04's, because the credit branch
sits at the middle of its window where r04 sat at the hold end, and the
crossing bounds in shift (+830 ps of 1 ns) are 17 ps under r04's.
Power was not measured on the trials, since sign-off's power check needs the
whole run.
