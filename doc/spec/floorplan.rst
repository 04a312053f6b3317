Floorplan and power
-------------------

The block is one flat rectangle, wider than high, because the data flows from
the sample bus on the west edge to the result port on the east edge. The 19
macros stand along the west and south edges with their pin edges facing
channels, and the arithmetic fills the band above them. Every figure below
comes from the flow at the SS corner (0.63 V, 100 C) unless it says otherwise.

.. figure:: ../placement.png

   Placement of run r14, the base of release 1.2 (release 1.1's RTL with
   the spare cells, whose groups are ringed in white), without routing,
   fill or grid.

============= =================================================================
Colour        Cells
============= =================================================================
green         u_capture
yellow        u_fft
cyan          u_chest
magenta       u_combiner
red           u_sss
dark green    u_dmrs
dark magenta  u_ctrl
blue          clock tree buffers
grey          the other top-level cells: port, hold and repair buffers, the
              scan_en tree and the unit clock gates
============= =================================================================

Each macro is drawn in its unit's colour inside a white frame, which is its
keep-out. The white marks on the die edges are the signal pins, and the
labels name the interfaces. The small white rings are the groups of spare
cells. make picture-placement draws the picture from a
final DEF.

Outline
~~~~~~~

The outline is derived from the synthesis of the full RTL with four DMRS
correlators, register clock gates, the power enables of release 1.1 and the
cell set below, mapped to the mix of RVT, LVT and SLVT cells at SS:

* standard cells: 66,607 cells (15,972 flip-flops), 10,264 um2 by the cells'
  outlines
* macros: 11 fakeregfile_128x64, 2 fakeregfile_64x64, 2 fakeregfile_32x46 and
  4 fakeram7_128x64, 5,207 um2 in all
* core at 52% starting utilization: (10,264 + 5,207) / 0.52 = 29,752 um2

The 1.5:1 ratio holds for the die. The core sits 2.16 um (eight rows) inside
it, which leaves room for the pins and their via stacks. With a die width W,
the core is (W - 4.32) by (W / 1.5 - 4.32), and setting that to 29,752 um2
gives W = 216.7 um. Snapped to the site (0.054 um) and the row (0.27 um):

========================= =================== ===================
Item                      Width x height (um) Area (um2)
========================= =================== ===================
die                       216.702 x 144.450   31,303
core                      212.382 x 140.130   29,761
cells and macros                              15,471 (52.0%)
========================= =================== ===================

Release 1.0's outline (214.002 x 142.560 um) was derived the same way from
the register-gated netlist (9,878 um2 of cells). The power enables, the ring
buffers and the rotators' bypass of release 1.1 added 386 um2, which took
the starting utilization in that outline to 53.4%, outside 52 +/- 1%, so the
outline was derived again. It stays under the 31,903 um2 of the outline at
the first RTL freeze. The macros keep their places, which count from the
core's south-west corner, and the pins keep their edges and order.

The outline is fixed in the flow's settings from here on. The floorplan check
recomputes the starting utilization from each new netlist and fails outside
52 +/- 1%, so a later change of the RTL that moves the area shows up there
first. It also fails when the die differs from the one that the settings fix.

Cells by unit
~~~~~~~~~~~~~

Counted by unit. The first column is the first synthesis, with eight
correlators. The second is the RTL of the first freeze, with four correlators
and a pipeline stage added to each of the three rotations, as laid out in
r04. The third is the same RTL with register clock gates, as laid out in
release 1.0 (r06, r07). The fourth is the RTL of release 1.1, with the power
enables, and the fifth its routed layout (run r09), where the clock tree,
hold, port and repair buffers count at the top level:

============ =============== =============== =============== =============== =============== ============
Unit         8 correlators   4, pipelined    Gated           Release 1.1     1.1, routed     Plan
============ =============== =============== =============== =============== =============== ============
u_capture    4,896           5,149           5,010           5,014           5,354           5,000
u_fft        15,761          16,930          16,791          17,722          17,749          15,000
u_chest      13,009          12,273          10,348          10,376          10,190          6,000
u_combiner   13,555          13,989          12,674          12,852          13,063          7,000
u_sss        14,655          14,885          13,413          13,082          13,153          7,000
u_dmrs       7,974           5,416           4,565           4,590           4,576           4,000
u_ctrl       3,906           3,878           2,949           2,934           2,910           3,000
top level    34              34              36              37              11,488
all          73,790          72,554          65,786          66,607          78,483          47,000
flip-flops   15,605          15,577          15,577          15,972          15,972
============ =============== =============== =============== =============== =============== ============

The plan's 57,000 placed cells (47,000 at synthesis plus about 10,000 for the
clock tree, hold and repair) is exceeded: release 1.1 is routed with 78,483
cells, taps, decap and fill excluded, 1.38 times that and 1.57 times the
50,000 of the requirements. The register gates of release 1.0 took 6,768
cells off the synthesis. The power enables of release 1.1 added 821 cells,
most of them register gates and the FFT rotators' bypass, and the larger
hold margin 2,756 more hold buffers at the top level (7,899 in all). The channel estimate, the
combiner and the SSS detector are still about twice their planned size, in
the split multipliers and the registers of their pipelines, and a fifth of
all cells are flip-flops. The outline above carries this area.

Release 1.2 keeps release 1.1's RTL and synthesis (66,607 cells) and is
routed with 74,901 cells (run r14): 1,092 spare cells are added, and the
hold buffers fall from 7,899 to 3,206 with the chains ordered by clock group
and hold repair held to the setup margin (below). Its cell area is 12,199
um2 against release 1.1's 12,429, in the same outline.

Load-enable registers
~~~~~~~~~~~~~~~~~~~~~

The kit has no flip-flop with an enable, so a register that holds its value
takes its own output back through a multiplexer in front of its D pin. We
counted these registers in the netlists of run r04 (layout built at commit
b3b7ef1) with scripts/enable_report.py. It reads the kit's Liberty for cell
functions and areas, and calls a flip-flop load-enabled when its D function,
with one use of its own output as a variable, has the form e ? d : q. The
cells between that use and the D pin, where no other logic reads them, are
the hold multiplexer. The enable is the net that most of a unit's registers
need for the hold. A synchronous reset is not counted as an enable.

On the routed netlist:

============ ============ ============ ======= ======== ============ ==========
Unit         Flip-flops   Load enable  Share   Enables  Hold cells   Area (um2)
============ ============ ============ ======= ======== ============ ==========
u_capture    965          146          15.1%   19       185          18.4
u_fft        3,621        97           2.7%    52       108          11.8
u_chest      2,303        1,627        70.6%   56       2,473        252.7
u_combiner   2,729        1,180        43.2%   46       1,386        154.4
u_sss        3,792        1,777        46.9%   22       1,898        226.8
u_dmrs       882          452          51.2%   20       599          58.6
u_ctrl       1,279        1,091        85.3%   50       1,225        150.4
top level    6            0            0.0%    0        0            0.0
all          15,577       6,370        40.9%   265      7,874        873.1
============ ============ ============ ======= ======== ============ ==========

The synthesized netlist gives the same registers and enables, with 7,931
hold cells and 873.2 um2. The hold multiplexers are 8.3% of the 10,575 um2 of
cells at synthesis, and a register-level clock gate on each enable would
remove them. The enables average 24 registers each.

Two independent counts agree within 1.2%:

* Synthesis names 6,299 registers as enabled. The script finds 6,294 of them
  and misses five counter bits in u_ctrl and u_sss. It also finds 76 that
  synthesis calls plain: counter and address bits in u_fft, u_capture and
  u_ctrl, whose carry selects between hold and load, and a few flags
  (entry_lost, the FFT stages' armed) whose hold is part of their next-state
  logic.
* The open synthesis tool, after opt_dff on the RTL with four correlators,
  finds 6,352 enabled bits of 15,772 with 203 enable signals. The netlist
  has 195 fewer flip-flops than this count.

The script also reports 118 flip-flops whose own output reaches the D pin in
another way, mostly counters, which we do not count as load-enabled. It
stops at three gate levels in front of the D pin, so a hold multiplexer that
lies deeper is not seen. None was left undecided at r04. The RTL count is
made by make -f tools/flow.mk -f tools/records.mk enable-rtl.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Synthesis turns the enable of every load-enabled register into an integrated
clock gate of the kit, so the hold multiplexers above go away and a register
sees no clock edge while it holds. The scheme is as follows:

* The gate is the kit's ICG, its test enable on scan_en, so shift clocks every
  flip-flop through it. Synthesis ties the test enable low and the scan swap
  connects it to scan_en.
* Synthesis picks the size by the least area per register driven and builds
  sets of registers that share an enable, with no bound on the bits behind
  one gate. At the synthesis of run r05 this gave 459 ICGx3 for 6,246 bits
  (13.6 bits a gate), against 1,077 gates for 6,124 bits with ICGx1 alone.
  With the power enables of release 1.1 it gives 938 ICGx3 for 13,016 of the
  15,972 flip-flops (13.9 bits a gate). The layout resizes the gates from
  ICGx1 to ICGx8DC as their branch needs.
* Sets of fewer bits than synthesis's threshold keep their multiplexers (77
  bits). No enable was too late or untimed. A register without an enable
  stays ungated: pipeline registers whose data are valid on most cycles of
  their unit (the power section gives the shares), the reset and pointer
  synchronizers, and the candidate link's pin and credit registers, which
  keep their own branches on the tree.
* The six unit gates of the RTL stay. They are the first level in the gated
  units, and the register gates sit below them, so an idle unit stops its
  whole branch and a busy unit still stops its holding registers.
* Every register keeps its name from the RTL (the register policy keeps
  constant and equal registers too), so the equivalence check and sign-off
  pair them by name. The equivalence check takes the gates as enables.

With the gates, 346 flip-flops (470 cells, 47.8 um2) keep a hold multiplexer,
against 6,370 (7,874 cells, 873 um2) at r04.

Cell set
~~~~~~~~

The flow bars from synthesis and repair only what the design's figures
give a reason for. Each family was tried in run r05:

================================= ========== =============================================
Family                            Used       Reason
================================= ========== =============================================
DFFHQx4, DFFLQ, DFFASRHQN         barred     no scan twin in the kit
DHL, DLL (latches), SDF           barred     scan flip-flops come from the scan swap only
ICG, all sizes                    free       gates are sized by their fanout
sub-x1 logic (xp33, xp5, xp67)    barred     7% less cell area, but 22 ps less setup slack
                                             at SS after routing, and 2,100 more cells
MAJIxp5, HAxp5 adders             barred     1,300 more cells and 0.6% more area at
                                             synthesis, no setup gained after routing
HB1xp67 to HB4xp67 delay cells    barred     hold repair took 4,132 of them in place of
                                             buffers, for 0.5% less area and no slack gained
fractional drives above x1        free       synthesis uses none; repair upsizes a few
                                             clock gates to ICGx5p33DC and ICGx6p67DC
================================= ========== =============================================

The fractional drives above x1 are the cells that the kit update bans, so the
few that repair places are swapped by the ECO.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins are all on their left edge, on M4. A macro is placed R0 (pins
west) or MY (pins east), never turned, and each group is a pair of columns
that face each other across one channel. The west column of a pair is MY and
the east column R0, so both pin edges line the channel, and a column of
unequal macros is aligned on its pin edge. The script finds the macros by unit
and master, in the order of their instance names.

=============== =================================== ============ ============ =========
Group           West column (MY), east column (R0)  x (um)       Height (um)  Channel
=============== =================================== ============ ============ =========
capture         cap_ram0-2, cap_ram3-5              2.2-34.9     103.0        16.0 um
FFT lines       fft_line128 and fft_line32,         37.0-68.8    51.5         15.1 um
                fft_line64
tone buffer     tone_ram0-1, tone_ram2-3            71.0-118.4   44.3         14.0 um
combiner banks  acc_ram0-1, acc_ram2-3              120.6-151.3  68.3         14.0 um
transform       wht_line64, wht_line32              153.4-177.9  28.0         10.0 um
=============== =================================== ============ ============ =========

The capture pair spans the west edge, with the write register, the pointer and
the read mux in its channel. The other four groups stand on the south edge
from west to east, in the order in which the data passes them. Groups stand
back to back 2.16 um apart, so that only keep-outs lie between them.

The channels are not round numbers because the router reaches a macro's pins
only from some places on the M5 grid. The M5 straps stand every 2.7 um
(3.66 + 2.7 k um, the nets alternating). With a strap 0.38 um in front of
the FFT lines' pin edge or 0.18 um in front of the capture column's, and with
the combiner banks' pin edge at 126.38 um, between 121 and 1,031 spacing
faults stayed at those pins after detailed routing. Every pin edge now stands
where it routed clean.

Each channel holds the logic at its macros' pins. A channel of width c and
height h leaves (c - 2.16) x h um2 of rows inside the keep-outs, which at 60%
fill takes the capture unit whole (780 um2 in 1,420 um2), the FFT's line
registers and their butterfly stages (about 600 um2), the tone buffer's
staging register and read mux, the combiner's read, rotate and write-back loop
(about 800 um2) and the transform's stage registers. The multipliers of the
rotator, the twiddles, the equalizer and the combiner lie in the band above
their macros. The south row ends at 177.9 um, and the 38.8 um strip east of
it holds the SSS and DMRS logic and the result FIFO beside the result pins.

Every macro has a keep-out of 1.08 um (four rows) on all sides. The rows are
cut there, so no cell can be placed in it, and the tap cells end the rows at
its edge. Over the macros M1 to M4 are blocked and M5 to M7 route across.

Pin placement
~~~~~~~~~~~~~

============ ====== ======================================== ==============
Edge         Pins   Ports                                    Layers
============ ====== ======================================== ==============
west         69     fe_clk, fe_rst_n, smp_data, smp_valid,   M4, M6
                    smp_window, smp_accept
north        52     clk, rst_n, cand_data, cand_valid,       M5, M7
                    cand_credit
east         66     res_data, res_valid, res_ready           M4, M6
south        17     scan_en, scan_in, scan_out               M5, M7
============ ====== ======================================== ==============

Each bus keeps its bits together and in ascending order along its edge. Within
its edge the placer puts a group near the logic that uses it, and 4 um at each
corner stays free.

Power grid
~~~~~~~~~~

=========== ============ =========== ========= ==========================================
Layer       Direction    Width (um)  Pitch     Use
=========== ============ =========== ========= ==========================================
M1, M2      horizontal   0.018       row       rails on every row boundary
M5          vertical     0.12        5.4 um    straps, also across the macros' M4 pins
M6          horizontal   0.288       10.8 um   straps, each under an M8 strap
M7                                             signals only, crossed by M5 to M8 via stacks
M8          horizontal   1.6         10.8 um   top grid
M9          vertical     1.6         21.6 um   top grid and the block's supply pins
=========== ============ =========== ========= ==========================================

The pitch is that of one net. M6 and M8 both run east to west, so every M6
strap lies under the M8 strap of its net, joined to it by via stacks along
its whole length. The stacks are split into single cuts at a 0.34 um pitch,
so that each M7 pad is one cut wide and V6 cuts stand 52 nm apart. Those
between M8 and M9 are spread to a 0.114 um pitch, to keep the deck's via
spacing. The macros' M4 supply bars join the M5 straps that cross them. Taps
stand every 25 um in each row and at the end of every row.

The first routed layout had one via array along each strap, which left M7
bars over the deck's 640 nm width (23 markers of M7.W.2) and V6 cuts 34 nm
apart (14,736 markers of V6.S.1-2-3). Short M5 to M8 stacks at the crossings
cured both, but pdngen left them out over the macros, so each macro column
was fed along its M5 straps alone and sign-off read 50% of drop at the FFT
lines. The split stacks keep the first grid's paths.

Static drop estimate
~~~~~~~~~~~~~~~~~~~~

The drop was estimated on the grid alone, before any placement, with the
specification's macro powers (2.0 mW for each two-clock macro and 1.5 mW for
each single-port one, 36 mW in all) and 40 mW of logic. The logic figure is
the placed design's power at 10% activity at TT (32 mW before the clock tree)
with room for the tree. Sign-off feeds the M9 straps at points 25 um apart or
closer, and the limit is 3% of 0.7 V, 21 mV, on each rail.

Each level is a line loaded evenly and fed from both ends by the level above,
which drops i R L^2 / 8 (i the current per um, R the resistance per um, L the
span between feeds). The sheet resistances are those of the kit's RC tables
(M1 1.27, M2 0.83, M5 0.46, M6 0.38, M8 and M9 0.40 ohm per square), and the
via stacks get 1 mV. The estimate is python3 flow/drop_estimate.py --core
214.488 141.48.

============================== ================= =================
Level                          First grid (mV)   Chosen grid (mV)
============================== ================= =================
M1/M2 rails                    0.25              0.06
M5 straps over logic           5.46              0.68
M6/M8 straps                   0.94              0.47
M9 straps, fed every 25 um     1.50              1.50
vias                           1.00              1.00
M5 strap over a 32x46 macro    38.0              9.51
worst, logic                   9.2 (1.3%)        3.7 (0.5%)
worst, at a macro              41.5 (5.9%)       12.5 (1.8%)
============================== ================= =================

The first grid had M5 straps every 10.8 um and M6/M8 straps every 21.6 um. A
6.08 um wide 32x46 macro can then be crossed by a single M5 strap of each
net, which carries its whole 2.86 mA between M6 straps 21.6 um apart. Halving
both pitches cuts that span to 10.8 um, a quarter of the drop, and the macro
case sets the pitch. The chosen grid takes 4.4% of M5 and 5.3% of M6 from the
signals.

Clock tree
~~~~~~~~~~

clk enters on the north edge and fe_clk on the west edge. clk drives 15,394
flip-flops, the six unit gates and the register gates below them, the read
ports of the six capture macros and both ports of the other 13 macros. fe_clk
drives the 183 flip-flops of the write side, their register gates and the
write ports of the six capture macros, all in and beside the capture
channel. The tree is built after placement repair as follows:

* The trunk is BUFx16f (SLVT) and the buffers that drive the leaf clusters
  and the macros are BUFx10 (SLVT), estimated with M5's resistance and
  capacitance, with skew bounded to 40 ps. The upper half of the tree is
  routed at double spacing and the leaves at the default rule. The leaf
  buffers carry most of the tree's power: BUFx10 has about 38% less internal
  energy per edge than BUFx16f and half its input capacitance, and took the
  tree from 4.7 to 3.7 mW on the workload run (runs/r08_power_recovery.rst).
  A BUFx10 trunk saves another 0.1 mW but adds insertion delay, which closes
  the candidate credit register's window below (trial p6: +3.7 ps of shift
  hold), so the trunk stays BUFx16f.
* The builder carries the tree through every clock gate and balances the
  gated branches with the free registers, within the 40 ps bound. The unit
  gates and the register gates below them form up to two gated levels. A register
  gate drives 1 to 16 flip-flops (13.6 on average), and placement puts it
  among them: in trial g11 of run r05 the median gate lies 0.8 um from the
  centre of its flip-flops (at most 7.3 um), and the median group spans 8.6
  um (at most 54 um). No gate needed splitting or cloning. A gated
  register's clock arrives after the gate's delay, so the builder taps the
  gates higher up the tree.
* The macros' 34 clock pins are taken off their nets before the tree is
  built, so that the builder does not put them on a tree of their own. After
  it, each macro gets a buffer of its own at its clock pins, driven from the
  level of its branch that brings the clock nearest to that branch's
  registers. A macro clock pin loads 25 fF, so it stays off the registers'
  leaves. A net driven by a port or a clock gate is never taken, because a
  long wire behind an ICGx1 made whole branches 60 to 100 ps late in a first
  try.
* The candidate link's pin registers (pin_data, pin_valid) and its credit
  register get branches of their own, described below.
* Once the tree is built, the SDC is read again, so that the budgets of the
  result, sample and scan ports count from the mean clock arrival. Setup and
  hold are then repaired with both corners loaded, with a setup margin of
  30 ps, and the placement is legalized. Hold repair keeps that setup margin
  too, because the padding behind the early pin registers otherwise stacks
  up along the FIFO's decode paths.

The candidate link is timed against the clock pin (650 ps outside the block,
no repeater flop in the channel). cand_credit must therefore leave its
register within about 320 ps of the clock edge at the pin in func. In shift,
where every port of the released designs counts from the mean arrival (the
speed grade counts the link from the pin), its hold needs the same path
to take longer than the mean insertion delay. The two bounds leave a narrow
window, which a branch of its own hits:

================= ===================== ============= =========================
Registers         Branch (SS estimate)  Tap           Reason
================= ===================== ============= =========================
pin_data,         107 ps                root trunk    hold padding in front of
pin_valid                               and 3 buffers them costs input budget
cand_credit       225 ps                a trunk net   func setup and shift hold
                                        and 1 buffer  at the port
all other clk     about 240 ps
registers
================= ===================== ============= =========================

Sign-off read cand_credit at +39.1 ps of func setup and +17.2 ps of shift
hold at FF with these branches (trial e3 of runs/r08_power_recovery.rst).
On release 1.0's BUFx16f tree a 216 ps branch read +40.2 and +16.8 ps, and a
239 ps branch +22.9 and +25.5 ps (run r05). The pin registers took 360 ps of hold buffers in front of
them at 140 ps, which left the inputs -3.6 ps of setup, and +61 ps at 99 ps.
Hold from the pin registers into the candidate FIFO is padded instead, on
paths that have a cycle to spare. The registers are listed under
timing.offset in the sign-off configuration.

Scan
~~~~

Every flip-flop becomes a scan flip-flop after the floorplan: DFFHQNx1 to 3
are swapped for SDFHx1 to 3 of the same threshold voltage, under the same
name, with the scan enable on scan_en. Synthesis uses no flip-flop without such
a twin. The chains are stitched after global placement, by clock group and
then by location:

* chain 0 holds the fe_clk flip-flops, from scan_in[0] to scan_out[0]
* chains 1 to 7 hold the clk flip-flops, cut into seven equal counts from west
  to east (2,255 or 2,256 each)
* a clock group is the set of flip-flops on one clock net before the tree is
  built, which is one register gate, one unit gate's ungated registers or
  the free registers of a clock; a group of more than 32 is halved along its
  longer side until each part holds 32 or fewer
* the groups and parts are ordered by their centres up and down an even
  number of columns about 6 um wide in each chain's strip, so that a chain
  starts and ends near the scan pins on the south edge, and within a group
  the order is nearest neighbour from the previous flip-flop
* a chain never ends on a synchronizer's first stage; such a flip-flop moves
  up one place
* the chain runs from each flip-flop's QN to the next SI, so data inverts at
  every step
* the scan outputs, which synthesis leaves tied low, are driven by each
  chain's last flip-flop through the existing port buffer

A scan hop is a short wire from QN to SI, so its hold check is set by the
skew between the two flip-flops' clock branches. Hops between clock nets
differ by up to the tree's 40 ps skew bound and by the gate delay, and with
the order by location alone 10,232 of the 15,964 hops crossed clock nets and
took 5,221 of the 7,899 hold buffers of release 1.1 (run r09). Ordered by
group, 1,532 hops cross clock nets on the routed layout (1,011 at
stitching, before the tree splits the groups into leaves), and the hops are
13% longer in all (38,000 against 33,600 um at stitching).
* scan_en is buffered as a tree by the placement repair, and gets its port
  buffer after the clock tree

Shift is timed at 10 ns on both clocks. scan_en has no case analysis in that
mode, so the path from its pin through the tree is timed to the SE pins of
the 15,577 flip-flops and 465 clock gates. Its budget is the shift port
budget, 4 ns of the 10 ns period from clk's mean clock arrival, and 0 for
hold. The fe_clk flip-flops are timed from the same reference, since both
clocks share one waveform in shift. No exception is needed.

Setup has over 4.6 ns to spare. Hold is the binding check, because an SE pin
clocked later than the mean arrival needs the tree's delay in front of it. On
the released layout two SE pins in u_chest hung on the port's own net, and
missed hold by 43.6 ps at SS and 33.4 ps at FF. The repair after the clock
tree now moves any SE pin that has fewer than four repeaters in front of it
to the nearest tree net of the port's polarity that has four. On release
1.1's layout (run r09) the tree holds 447 buffers and 330 inverters, the port
buffer included, with a fanout of at most 68, and every SE pin lies 4 to 16
repeaters deep. The SE pins read (make scan-enable-report):

====== ================= ================= ================= =================
Corner Flip-flop setup   Flip-flop hold    Clock gate hold   Worst transition
====== ================= ================= ================= =================
SS     +4,662 ps         +80.3 ps          +200.4 ps         253.5 ps
TT     +5,047 ps         +44.3 ps          +130.4 ps         185.3 ps
FF     +5,263 ps         +20.1 ps          +91.4 ps          160.6 ps
====== ================= ================= ================= =================

The clock gates' setup is a few picoseconds above the flip-flops'. The
worst transition lies inside the tree, against the kit's 320 ps limit. The
figures come from make scan-enable-report, which times the final DEF with a
sign-off run's parasitics.

Spare cells
~~~~~~~~~~~

A functional change after tape-out must be made in the metal and via layers
alone, so the base layers carry spare cells for it. The spares are added
right after global placement, in groups spread over the standard-cell area,
and are then legalized, clocked, stitched and routed with the rest of the
block. Each spare is named spare_GROUP_KIND_N (spare_g07_nand2_0), and the
stage writes a table of every spare with its master, position and group to
spares.tsv in its build folder.

Each group holds the same 28 cells, 3.15 um2:

============ ============ ========= ======== =====================================
Kind         Cell         Per group In all   Use
============ ============ ========= ======== =====================================
dff          SDFHx1       1         39       a new register bit
nand2        NAND2x1      4         156      any function, with nor2 and inv
nor2         NOR2x1       4         156
inv          INVx1        4         156      also the select of a multiplexer
aoi21        AOI21x1      2         78       a set, clear or enable term in one
oai21        OAI21x1      2         78       cell
aoi22        AOI22x1      2         78       a two-way select
oai22        OAI22x1      2         78
xor2         XOR2x1       1         39       a counter or compare bit
xnor2        XNOR2x1      1         39
ao22         AO22x1       2         78       a multiplexer with one inv, since
                                             the kit has no MUX2
buf          BUFx4        2         78       a long connection or a repair
tielo        TIELOx1      1         39       holds the group's inputs low
all                       28        1,092    122.8 um2
============ ============ ========= ======== =====================================

The 122.8 um2 are 0.98% of the routed cell area of run sp2 (12,597 um2). All
spares are RVT, the flavour of 82% of the design's cells, and have whole
drives of x1 (x4 for the buffers). The threshold and drive of a spare lie in
the base layers and cannot change in a metal-only fix, so they match the
logic that a spare will join. No spare is a fractional drive, so none is
banned by the kit update and its ECO leaves them as they are.

A spare flip-flop is clocked on every cycle, since it sits on the
free-running tree. With two a group (run sp1) the 78 spare flip-flops drew
95 uW on the workload run, besides the tree's leaves that reach them, and
that run's logic power came to 21.96 mW against the goal of 21.9 mW. One a
group halves that cost, and a change that needs more new bits in one place
takes the flip-flops of the neighbouring groups, about 24 um away.

With the spares counted, the starting utilization is (10,264 + 123 +
5,207) / 29,761 = 52.4%, inside 52 +/- 1%, so the outline stays as derived
above.

Placement
^^^^^^^^^

The core is cut into 8 columns and 5 rows of windows, 26.5 x 28.0 um each.
Every window whose standard cells cover at least 10% of it after global
placement gets one group, placed at the cell nearest the centre of the cells'
area. A group therefore never lands on a macro, and in a channel it sits
among the channel's logic. The windows along the south edge from x 55 to
82 um and from 108 to 135 um are almost all macro (the FFT's 64-deep line,
the tone buffer and the first combiner bank) and get none. The groups are
numbered by column from west to east, and from south to north within a
column:

========== ======= ======= ======= ======= ======= ======= ======= =======
Window y   x 2-29  29-55   55-82   82-108  108-135 135-162 162-188 188-215
========== ======= ======= ======= ======= ======= ======= ======= =======
114-142    g04     g09     g13     g18     g22     g27     g32,    g37
                                                           g38
86-114     g03     g08     g12     g17     g21     g26     g31     g36
58-86      g02     g07     g11     g16     g20     g25     g30     g35
30-58      g01     g06     g10     g15     g19     g24     g29     g34
2-30       g00     g05             g14             g23     g28     g33
========== ======= ======= ======= ======= ======= ======= ======= =======

The control unit spans the north strip from x 135 to 214 um, where g27, g32
and g37 lie. It holds the configuration and status registers and the result
formats, where a change of what the ports report lands, so it gets a 39th
group, g38, at the centre of its cells (179.7, 129.7 um), beside the
sequencer's status counters and result registers.

On the routed layout of run sp2 every standard cell lies within 21.0 um of
a group's centre (median 9.9 um, 95% within 15.7 um). By unit the farthest
cell is 17.8 um away in u_ctrl and 19.7 um in u_combiner. The nearest
neighbour of a group is 24.4 um away (median), and g38 is 8.1 um from g32.
A NAND2x1 that drives 30 um of wire (5 fF at the platform's average wire
capacitance) is about 20 ps slower at SS, so a connection to the far side of
a window goes through one of the group's buffers. Legalization moved the
spares by at most 4.1 um (median 0.27 um), and every group fits within 5 um
of its centre. The placement picture marks each group with a white ring.

Pins in the base
^^^^^^^^^^^^^^^^

Using a spare must change only metal and vias, so every pin that a change
may need is already on a net or free in the base:

============== ========= ========================== ==============================
Cell           Pin       In the base                Reason
============== ========= ========================== ==============================
combinational  inputs    the group's tie net        the kit's tie cell keeps gate
                                                    inputs off the rails, and the
                                                    pin leaves the net in metal
combinational  output    open                       nothing to cut when used
flip-flop      CLK       clk's tree, behind no      a rewired D needs no new
                         clock gate                 gate, and the flip-flop is
                                                    clocked in both modes
flip-flop      D         the group's tie net        holds 0 without switching
flip-flop      SE        scan_en                    as every flip-flop
flip-flop      SI, QN    on a scan chain            a used spare is already on a
                                                    chain, and QN may take a
                                                    functional load beside SI
============== ========= ========================== ==============================

The spare flip-flop has no reset pin, as none of the design's flip-flops
does. A used spare takes the synchronized reset through a spare gate in front
of D, as the RTL's registers do.

The combinational spares, the tie cells and the tie nets are dont_touch in
the database. Placement repair would otherwise give each pin of a tie net
with many pins a tie cell of its own, as it does at the macros' tied pins,
and could size or remove cells whose outputs are open. The flip-flops are
left free, because the tree builder cannot connect the clock pin of a
dont_touch cell. None of them changed master in run sp2. The database
refuses to disconnect a pin of a dont_touch cell or net, so a metal-only
change clears dont_touch on the spare that it uses and on that group's tie
net, rewires, and sets it again on the tie net.

The spare flip-flops are stitched like any other, which puts 39 more
flip-flops on chains 1 to 7 (2,261 or 2,262 each). Their clock comes from the
free-running tree, earlier than that of the gated registers around them, so
a scan hop from a spare's QN into the next SI needs hold padding where the
next register sits behind clock gates. In run sp1 such a hop was the worst
hold path at FF (spare_g17_dff_1 into u_chest.u_estimate, +11.7 ps).

Sign-off's structure check passes with the spares in place, without an entry
under [[allow]]: open outputs and inputs held by a tie cell are not flagged.
The equivalence checks (equiv and rtl) pass as well, because a spare
flip-flop's QN reaches only a scan input, which functional mode does not
read.

Routing
~~~~~~~

Signals route on M2 to M7. M8 and M9 carry the grid alone, and M1 only the
cells' own pins and rails. Global routing takes 30% off every layer's
capacity, so that detailed routing finds room at the macro pins. After it,
setup, hold and slew are repaired on the global routes and the changed nets
are routed again. The kit's LEF states no antenna rules and the library has
no diode, so the antenna check reads zero as the kit stands. Every gap in the
rows is then filled with decap cells, the largest first, and filler cells of
the neighbours' threshold (94,811 cells).

The router reaches a macro's pins only from some places, as told under macro
placement. Where a net still breaks a rule after the first detailed route, it
loses its wires and is routed once more around the rest. The final layout
closed in its first route.

============================ =====================
Item                         Final layout
============================ =====================
global route overflow        0 (2 gcell edges 1 track
                             over the derated capacity)
router faults                0
signal wire                  352,601 um
vias                         745,613
wire on M2, M3, M4           76,404, 117,580, 72,845 um
wire on M5, M6, M7           53,911, 24,541, 7,318 um
============================ =====================

The final DEF and netlist are written before extraction. KLayout streams the
DEF to GDS with the platform's layer map and the kit's cell layouts. The
fakeram and fakeregfile macros have no layout, so their cells stay empty in
the GDS.

Checks and results
~~~~~~~~~~~~~~~~~~

The floorplan check (scripts/check_floorplan.py) reads the floorplan and
placed DEF and the flow's settings. It checks:

* the die's aspect and the starting and placed utilization
* the macros' count, orientation and fixing, their keep-outs, and a channel of
  8 um or more in front of each pin edge
* the pin sides and layers, the supply pins on M9, the supply layers (none on
  M7), and every cell's supply pins on VDD and VSS
* the SLVT share of the placed cells
* every chain, traced through buffers, for its clock domain and its last
  flip-flop

A small bad layout in tests/cases/floorplan_bad fails 41 of its checks (make
-f tools/flow.mk check-case passes only if it does). The check also fails
when the die differs from the outline that the settings fix.

The layout stages report slack by mode and corner (make -f tools/flow.mk
report REPORT_STAGE=STAGE). On the RTL with the pipelined rotations, from
placement to the routed layout, in func over both corners, in ps:

============ ========== ========== ========== ======== ============
Stage        Setup WNS  Setup TNS  Hold WNS   Cells    Utilization
============ ========== ========== ========== ======== ============
place        +12.4      0                     76,358   57.2%
cts_repair   -3.7       -3.7       +13.7      80,173   58.5%
groute       +5.0       0          +15.0               58.7%
final        +14.0      0          +11.0      80,939
============ ========== ========== ========== ======== ============

Placement is timed with ideal clocks and hold is repaired only after the
tree. Placement and cts_repair rest on placement estimates, groute on the
global routes and final on extraction. The one miss at cts_repair is
cand_credit, which extraction puts 20 ps better. Setup in shift has over
840 ps everywhere. Cells exclude taps, decap and fill, and utilization counts
cells, taps and macros over the core. The flow's own shift hold reads about
20 ps worse than sign-off's on cand_credit, whose budget counts from the mean
arrival there, because the flow's and sign-off's mean arrivals differ.

The whole sign-off of the final layout (layout scripts as of the grid with
split M7 cuts) passes 28 checks and fails two:

=============================== ============================================
Item                            Result
=============================== ============================================
setup, worst over modes/corners +20.4 ps (func, SS)
hold, worst over modes/corners  +10.1 ps (shift, FF); func FF +11.1 ps
clock latency, skew             246 ps at SS, 161 ps; port registers 19 ps
                                from the mean, clock slew 34 ps
static drop                     2.17% (15.2 mV) with 70 feed points a net
power                           64.8 mW (36.0 mW of it the macros' figure)
router faults, placed cells     0, 80,939 at 58.5%
drc                             fails: 7,096 markers of M7.W.5
record                          fails: no row in runs/signoff.csv
=============================== ============================================

The M7.W.5 markers are the split stacks' M7 pads, one cut (32 nm) tall where
the deck wants 44 nm. The wide power via rule that pdngen picks has no M7
enclosure, so the next grid leaves that rule out and takes the plain M7_M6
rule, whose pads are 54 nm tall. The deck ran on 66 of the die's 330 windows,
so a clean drc still leaves most of the die unchecked. Every figure that
touches a macro rests on the macros' typical-only views and is an estimate.

Tall derivative (ssbd_tall)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ssbd_tall runs the same stage scripts as the base. Its differences are
settings in flow/tall_settings.mk: the outline, the macro rows, the pin
order, the spare grid and the updated kit. The floorplan scripts find the
macros by unit and master, the pins by name and the straps by the grid's
own rules, so nothing in them is specific to one outline.

Outline
^^^^^^^

Synthesis of the patched RTL without the banned cells gives 66,449 cells
(15,973 flip-flops) and 10,261 um2 of cells, beside the 5,207 um2 of
macros. At 52% and a width of two thirds of the height, with the same 2.16 um
margin:

========================= =================== ===================
Item                      Width x height (um) Area (um2)
========================= =================== ===================
die                       144.396 x 216.540   31,267
core                      140.076 x 212.220   29,727
cells and macros                              15,468 (52.0%)
========================= =================== ===================

The die's width over height is 0.667. The spares add about 123 um2, which
gives 52.4% at the start.

Macro arrangement
^^^^^^^^^^^^^^^^^

The base's south row is 175.7 um long and does not fit in 140 um. We keep
the groups, their pairing and their channels, and split the row in two along
the data flow:

=============== ===================== ============= ============= =========
Group           Row                   x (um)        y (um)        Channel
=============== ===================== ============= ============= =========
capture         south, on the west    2.2-34.9      2.2-105.1     16.0 um
                edge
FFT lines       south                 37.0-68.8     2.2-53.7      15.1 um
tone buffer     south                 71.0-118.4    2.2-46.5      14.0 um
combiner banks  second                77.4-108.1    88.6-156.9    14.0 um
transform       second                110.2-134.7   88.6-116.6    10.0 um
=============== ===================== ============= ============= =========

The capture pair stands on the west edge beside the sample bus, as in the
base. The FFT lines and the tone buffer follow it along the south edge. The
combiner banks and the transform lines stand in a second row above the tone
buffer, so that the combiner reads the tone buffer across a band of about
42 um and hands its tones east to the transform, whose decisions go north and
east to the control unit and the result port.

A pin edge routed clean in the base only at some places against the M5
straps. The second row is therefore moved from its place in the base by
-43.2 um in x and +86.4 um in y, whole multiples of 10.8 um. That is a
multiple of the M5 strap pattern (5.4 um), of the track pitches that cross
the pin edges (M3 0.036 um and M5 0.048 um in x, M4 0.048 um in y) and of
the row height, so every pin edge stands where the base's stands against the
straps and tracks. In the settings the row starts 75.2 x 86.4 um from the
core's south-west corner.

The channels are the base's. The band between the tone buffer and the second
row is 42.1 um high (1,891 um2 of rows over the tone buffer), and holds the
channel estimate's equalizer with the combiner's read side. East of the tone buffer, x 118
to 142 um below the transform lines, about 1,500 um2 remain for the channel
estimate and the transform's input side, and 7.6 um remain east of the
transform lines. The band north of the second row (y 158 to 214 um, the whole
width, about 7,900 um2) holds the SSS peak search, the DMRS correlators and
the control unit, and the area west of the second row above the FFT lines
holds the FFT's butterflies and twiddle multipliers.

Control unit and candidate link
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The north edge is now the short edge, 144 um. The 52 pins of clk, rst_n and
the candidate link keep the base's order and stand together near its middle,
so u_ctrl's candidate registers sit under them in the north band. As in the
base, cand_credit has no repeater flop in front of it in the top level and is
timed against the clock pin, and the candidate link's pin registers and the
credit register get clock branches of their own (CTS_PIN_LATENCY and
CTS_CREDIT_LATENCY, 118 and 240 ps at SS).

The tree's span barely changes. The clock pin now stands about 80 um from
the west edge on the north edge, and the farthest sink (the capture column's
south end) is 292 to 295 um away by Manhattan distance, against 299 um in the
base. The mean distance from the pin to a point of the core is 145 um against
138 um. The raised capacitance adds its own delay to the trunk and the
leaves, about 9 ps at SS by the review's estimate, so the mean arrival may
rise by 10 to 20 ps.

The credit register's window is narrow at the targets. With base figures of
+39 ps func setup at SS and +17 ps shift hold at FF, and FF delays about 0.6
of SS, a branch moved by dc and a mean moved by dm give a setup of 39 - dc
and a hold of 17 + 0.6 (dc - dm). Both targets (+30 and +10 ps) hold only
while dc is at most 7 ps and at least dm - 12 ps, so the mean may rise by
about 19 ps. We keep the base's branch latencies for the first layout, read
the mean arrival after the tree and the credit register's two slacks at
sign-off, and set CTS_CREDIT_LATENCY between the two bounds if either is
short.

Power grid
^^^^^^^^^^

The grid's layers, widths and pitches are the base's. The straps are laid
from the core's own corner, so the M9 straps stand at x = 6.16 + 21.6 k um
for VDD (7 straps) and 16.96 + 21.6 k um for VSS (6 straps), each 216.5 um
long, and the M8 straps every 10.8 um in y, 144.4 um long. The modem's feed
points lie on the M9 straps every 20 um from y = 12 um to 212 um, 77 for VDD
and 66 for VSS, so no spot of M9 is more than 25 um from a feed, as in the
base. They are listed in [power] of signoff/ssbd_tall.toml, written by
scripts/feed_points.py from the grid's own straps.

The drop estimate depends on the strap pitches and the feed spacing, which
are the base's, and not on the straps' length: python3 flow/drop_estimate.py
--core 140.076 212.22 gives 3.8 mV (0.54%) over logic and 12.5 mV (1.79%) at
the worst macro, the same as the base.

Spare cells and scan
^^^^^^^^^^^^^^^^^^^^

The spare groups are placed on 5 columns and 8 rows of windows (28.0 x
26.5 um), the base's window size turned with the outline, plus one group
at the centre of u_ctrl. The scan chains are the base's: one on fe_clk and
seven on clk, ordered by clock group and then by location in strips from
west to east, each running up and down the strip so that it starts and ends
near the scan pins on the south edge. Each strip is now 212 um high and about
20 um wide, so a chain's return wire is longer than in the base.

Updated kit
^^^^^^^^^^^

Every stage runs with the kit update applied. The banned cells (the 32
fractional drives above x1 that the kit-update script lists) are left out of
synthesis and of every layout stage through the cell exclusion list. The
layout's estimates read the scaled layer RC, and the final stage and every
sign-off corner extract with the scaled rules.

Results
^^^^^^^

.. figure:: ../placement_tall.png

   Placement of ssbd_tall (layout A3 of run r16) by unit, in the colours of
   the base's picture, with the spare groups ringed in white.

The layout follows the plan (run r16, runs/r16_tall.rst). Placement puts
each unit where the plan expects it, the global router reports no
overflowing edge, and the detailed route closes with no fault. Sign-off of
layout A3:

=============================== =================================================
Item                            ssbd_tall (r16, A3)
=============================== =================================================
cells                           66,449 synthesized, 74,968 placed,
                                12,218 um2
utilization                     52.0% at the start, 59.2% routed
setup, func SS / TT / FF        +31.9 / +97.6 / +131.8 ps
hold, func SS / TT / FF         +39.1 / +26.2 / +13.2 ps
hold, shift SS / TT / FF        +14.7 / +6.7 / +2.1 ps (cand_credit)
logic power                     21.897 mW (goal 21.9 mW)
IR drop                         2.15%
hold buffers                    3,295
spare cells                     40 groups, 1,120 cells, 126.0 um2 (1.0%),
                                every cell within 19.9 um of a group's centre
banned instances                0
=============================== =================================================

The credit register's window came out as the review's T1 warned. With the
base's branch settings cand_credit read +34.6 ps of setup and +1.7 ps of
shift hold at FF. A clock routed on M5 to M7 moved neither, and a slower head
buffer on its branch (BUFx4, the setting kept) gives +31.9 and +2.1 ps. The
shift hold at FF stays under the +10 ps target, and every other endpoint has
+13.2 ps or more.

Congestion
^^^^^^^^^^

The layout's router writes a congestion report only for overflowing edges,
and it found none, so no map was drawn while the layout was judged. The map
below was drawn afterwards (``make tall-congestion``, on the build of run
r17, whose layout is A3's byte for byte): OpenROAD's global router routed the
placement that enters the global route stage again, on M2 to M7 with the same
0.3 adjustment, and drew its heat maps by direction. A gcell's value counts
the derated share of its tracks (the adjustment and the blockages) as used,
so an empty gcell reads about a third and a full one 100%; the macros read
high because they block the lower layers.

.. figure:: ../congestion_tall_horizontal.png

   ssbd_tall, horizontal layers (M2, M4, M6), at the global route stage's
   input.

.. figure:: ../congestion_tall_vertical.png

   ssbd_tall, vertical layers (M3, M5, M7).

The same session on the base's layout (r17's build) gives the comparison.
Outside the macros and their keep-outs:

============================= ===================== =====================
Item                          ssbd_tall             ssbd
============================= ===================== =====================
overflowing edges             0                     0
usage M2 / M3                 37.1% / 38.3%         36.3% / 36.2%
usage M4 / M5                 13.4% / 8.0%          14.5% / 6.7%
usage M6 / M7                 2.8% / 0.5%           3.5% / 0.5%
global route wire length      535,219 um            522,721 um
horizontal: mean, p99, max    53.8%, 77.1%, 94.3%   54.0%, 77.8%, 94.4%
vertical: mean, p99, max      48.3%, 75.7%, 91.4%   47.2%, 75.7%, 94.6%
gcells at 90% or more (H, V)  2, 5                  15, 11
gcells at 100%                0                     0
============================= ===================== =====================

The tall outline moves demand onto the vertical layers (M3 +5.8%, M5
+19.6% against the base, M4 -7.5%), as the routed wire of run r16 showed,
and no region comes near full: the hottest gcells (the top 1% in each direction) lie in the
capture channel on the west edge, in the channels between the tone buffer's
and the combiner's macros, and in the band under the second row. The
routers differ, so the map shows where demand lies, not the layout's own
router's figures.

Risks
^^^^^

* Setup: the base closed at +30.6 ps on the kit's own capacitance and its
  ECO at +23.2 ps on the raised one. Built on the raised capacitance from the
  start, repair sizes for it, but a path that the base met by 0.6 ps may now
  need the margin of every stage.
* Power: the ECO drew 21.88 mW against the 21.9 mW goal at the same
  capacitance, so longer nets from the split row can take the block over.
* The second row's mouth: the tone buffer's channel opens north into the band
  under the combiner banks, where the channel estimate, the combiner's read
  side and the FFT's east side meet.

Faster speed grade (ssbd_fast)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ssbd_fast runs the same stage scripts as the base, in the base's slot. Its
differences are settings in flow/fast_settings.mk: the constraint variables
(core period 909 ps, the link counted from the clock pin in scan shift), the
updated kit, the pin order, the link registers' branches and their hold
padding. The timing plan is in the specification under Timing plan of the
speed grade.

Outline and macros
^^^^^^^^^^^^^^^^^^

Synthesis at 0.909 ns without the banned cells gives 68,792 cells and
10,306 um2 of cells beside the 5,207 um2 of macros, which fill the base's
core to 52.1%. The grade therefore keeps the base's die (216.702 x
144.450 um, 31,303 um2, width over height 1.500), its macro row, channels
and pin edges, and its grid and feed points. Each edge takes its pins in
the base's order, read from the base's pin placement, and the floorplan
check compares them.

Link registers
^^^^^^^^^^^^^^

The candidate link counts from the clock pin in both modes. The credit
register hangs on a branch of three BUFx16f from the tree's first net
(CTS_CREDIT_LATENCY = 100 ps), so that cand_credit leaves within the
229 ps that the link leaves at 0.909 ns. The pin registers hang on the
tree's first net behind one buffer (CTS_PIN_LATENCY = 60 ps), and the hold
padding in front of them is laid again from SLVT buffers alone
(HOLD_PAD_REGISTERS and HOLD_PAD_BUFFERS, in the clock repair stage).
The tree's trunk and leaves are LVT, because the base's SLVT tree served
only the credit register's window between func setup and shift hold, which
the grade does not have.

Results
^^^^^^^

.. figure:: ../placement_fast.png

   Placement of ssbd_fast (layout a9 of run r19) by unit, in the colours of
   the base's picture, with the spare groups ringed in white.

.. figure:: ../congestion_fast_horizontal.png

   ssbd_fast at the global route stage's input, horizontal layers (M2, M4,
   M6), drawn before the layout was kept.

.. figure:: ../congestion_fast_vertical.png

   ssbd_fast, vertical layers (M3, M5, M7).

The placement keeps the base's arrangement by unit, and the map shows no
overflowing edge, no gcell at 100% and 4 gcells at 90% or more in each
direction outside the macros (the base: 15 and 11). Sign-off of layout a9
(run r19, runs/r19_fast.rst):

=============================== =================================================
Item                            ssbd_fast (r19, a9)
=============================== =================================================
cells                           68,773 synthesized, 77,254 placed, 12,459 um2
utilization                     52.7% at the start, 59.8% routed
setup, func SS / TT / FF        +32.2 / +110.8 / +138.1 ps
hold, func SS / TT / FF         +39.3 / +23.2 / +12.6 ps
hold, shift SS / TT / FF        +39.3 / +23.2 / +12.6 ps
logic power                     23.947 mW (goal 24.1 mW)
IR drop                         2.47%
hold buffers                    3,249
spare cells                     39 groups, 1,092 cells, 122.8 um2 (1.0%),
                                every cell within 20.5 um of a group's centre
banned instances                0
=============================== =================================================

The routed picture is doc/layout_fast.png.
