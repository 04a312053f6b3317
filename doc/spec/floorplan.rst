Floorplan and power
-------------------

The block is one flat rectangle, wider than high, because the data flows from
the sample bus on the west edge to the result port on the east edge. The 19
macros stand along the west and south edges with their pin edges facing
channels, and the arithmetic fills the band above them. Every figure below
comes from the flow at the SS corner (0.63 V, 100 C) unless it says otherwise.

Outline
~~~~~~~

The outline is derived from the first synthesis of the full RTL, with eight
DMRS correlators, mapped to the mix of RVT, LVT and SLVT cells at SS:

* standard cells: 73,790 cells (15,605 flip-flops), 10,643 um2
* macros: 11 fakeregfile_128x64, 2 fakeregfile_64x64, 2 fakeregfile_32x46 and
  4 fakeram7_128x64, 5,207 um2 in all
* core at 52% starting utilization: (10,643 + 5,207) / 0.52 = 30,480 um2

The 1.5:1 ratio holds for the die. The core sits 2.16 um (eight rows) inside
it, which leaves room for the pins and their via stacks. With a die width W,
the core is (W - 4.32) by (W / 1.5 - 4.32), and setting that to 30,480 um2
gives W = 219.2 um. Snapped to the site (0.054 um) and the row (0.27 um):

========================= =================== ===================
Item                      Width x height (um) Area (um2)
========================= =================== ===================
die                       219.24 x 146.07     32,024
core                      214.92 x 141.75     30,465
cells and macros                              15,850 (52.0%)
========================= =================== ===================

The outline is fixed in the flow's settings from here on. The floorplan check
recomputes the starting utilization from each new netlist and fails outside
52 +/- 1%, so a later change of the RTL that moves the area shows up there
first.

Cells by unit
~~~~~~~~~~~~~

The same synthesis, counted by unit, for both correlator counts that the
requirements allow:

============ =============== =============== ============
Unit         8 correlators   4 correlators   Plan
============ =============== =============== ============
u_capture    4,896           4,902           5,000
u_fft        15,761          15,741          15,000
u_chest      13,009          12,930          6,000
u_combiner   13,555          13,641          7,000
u_sss        14,655          14,639          7,000
u_dmrs       7,974           5,159           4,000
u_ctrl       3,906           3,910           3,000
top level    34              34
all          73,790          70,956          47,000
flip-flops   15,605          15,142
============ =============== =============== ============

Four correlators save 2,834 cells (3.8%), so the choice barely moves the
outline. The plan's 57,000 placed cells (47,000 at synthesis plus about 10,000
for the clock tree, hold and repair) is exceeded: placement alone ends at
78,232 cells with taps excluded. The channel estimate, the combiner and the SSS
detector are each about twice their planned size, and a fifth of all cells are
flip-flops. The outline above already carries this area.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins are all on their left edge, on M4. A macro is placed R0 (pins
west) or MY (pins east), never turned, and each group is a pair of columns
that face each other across one channel. The west column of a pair is MY and
the east column R0, so both pin edges line the channel, and a column of
unequal macros is aligned on its pin edge. The script finds the macros by unit
and master, in the order of their instance names.

============== ================================= ============ ============ =========
Group          West column (MY), east column (R0) x (um)       Height (um)  Channel
============== ================================= ============ ============ =========
capture        cap_ram0-2, cap_ram3-5             2.2-34.9     103.0        16 um
FFT lines      fft_line128 and fft_line32,        38.1-68.8    51.5         14 um
               fft_line64
tone buffer    tone_ram0-1, tone_ram2-3           72.1-117.5   44.3         12 um
combiner banks acc_ram0-1, acc_ram2-3             120.8-151.5  68.3         14 um
transform      wht_line64, wht_line32             154.7-179.2  28.0         10 um
============== ================================= ============ ============ =========

The capture pair spans the west edge, with the write register, the pointer and
the read mux in its channel. The other four groups stand on the south edge
from west to east, in the order in which the data passes them. Groups stand
back to back 2.16 um apart, so that only keep-outs lie between them.

Each channel holds the logic at its macros' pins. A channel of width c and
height h leaves (c - 2.16) x h um2 of rows inside the keep-outs, which at 60%
fill takes the capture unit whole (780 um2 in 1,420 um2), the FFT's line
registers and their butterfly stages (about 600 um2), the tone buffer's
staging register and read mux, the combiner's read, rotate and write-back loop
(about 800 um2) and the transform's stage registers. The multipliers of the
rotator, the twiddles, the equalizer and the combiner lie in the band above
their macros. The south row ends at 179.2 um, and the 38 um strip east of it
holds the SSS and DMRS logic and the result FIFO beside the res_ pins.

Every macro has a keep-out of 1.08 um (four rows) on all sides. The rows are
cut there, so no cell can be placed in it, and the tap cells end the rows at
its edge. Over the macros M1 to M4 are blocked and M5 to M7 route across.

Pin placement
~~~~~~~~~~~~~

============ ====== ======================================== ==============
Edge         Pins   Ports                                    Layers
============ ====== ======================================== ==============
west         70     fe_clk, fe_rst_n, smp_data, smp_valid,   M4, M6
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
M7                                             signals only, crossed by M6 to M8 via stacks
M8          horizontal   1.6         10.8 um   top grid
M9          vertical     1.6         21.6 um   top grid and the block's supply pins
=========== ============ =========== ========= ==========================================

The pitch is that of one net. M6 and M8 both run east to west, so every M6
strap lies under the M8 strap of its net and the stacks through M7 run along
their whole length. The cuts between M6 and M8 are spread to a 0.078 um pitch
and those between M8 and M9 to 0.114 um, to keep the deck's via spacing. The
macros' M4 supply bars join the M5 straps that cross them. Taps stand every
25 um in each row and at the end of every row.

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
214.92 141.75.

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

Clocks and the clock-tree plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk enters on the north edge and fe_clk on the west edge. The tree is built
at the next stage; we plan it as follows:

* clk drives 15,422 flip-flops, six clock gates, the read ports of the six
  capture macros and both ports of the other 13. The macros' clock pins are taken off the net before the
  tree is built and joined to the register tree after it, so that the builder
  does not put them on a tree of their own.
* The tree is estimated on M5 and built from BUFx12, with a bound on skew, so
  that insertion stays near 260 to 300 ps.
* The cand_ port registers get a short, early branch, because cand_credit
  leaves only about 155 ps of insertion delay. They are listed as registers
  clocked apart for pin timing, and hold into the candidate FIFO is padded for
  the skew this makes.
* fe_clk drives the 183 flip-flops of the write side and the write ports of
  the six capture macros, all in and beside the capture channel.
* The SDC is read again once the tree is built, so that the res_ and smp_
  budgets count from the mean clock arrival.
* The macros need about 50 ps of hold on every input at every corner. The
  channels keep room for about five buffers on each macro input.

Scan
~~~~

Every flip-flop becomes a scan flip-flop after the floorplan: DFFHQNx1 to 3
are swapped for SDFHx1 to 3 of the same threshold voltage, under the same
name, with the scan enable on scan_en. Synthesis uses no flip-flop without such
a twin. The chains are stitched by location after global placement:

* chain 0 holds the fe_clk flip-flops, from scan_in[0] to scan_out[0]
* chains 1 to 7 hold the clk flip-flops, cut into seven equal counts from west
  to east (2,203 or 2,204 each)
* within a chain the order runs up and down columns 6 um wide, so that it
  starts and ends near the scan pins on the south edge
* a chain never ends on a synchronizer's first stage; such a flip-flop moves
  up one place
* the chain runs from each flip-flop's QN to the next SI, so data inverts at
  every step
* the scan outputs, which synthesis leaves tied low, are driven by each
  chain's last flip-flop through the existing port buffer
* scan_en is buffered as a tree by the placement repair

Shift is timed at 10 ns on both clocks with scan_en held high.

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

A small bad layout in tests/cases/floorplan_bad fails 40 of its checks (make
-f tools/flow.mk check-case passes only if it does).

After placement repair at SS, on the RTL as committed when the outline was
fixed:

================ =========== =========== ==================================================
Mode             WNS (ps)    TNS (ps)    Worst path
================ =========== =========== ==================================================
func             +5.9        0           u_capture.u_rotator sample_sum5 to k1_high6
shift            +850.9      0           Gray pointer into its synchronizer (bound 1 ns)
================ =========== =========== ==================================================

In func the next paths are a DMRS correlator's sum (+18.4 ps) and the same
rotator product. On the netlist before the scan inputs were looped back, the
FFT's third twiddle (u_fft.u_rotate3) and the combiner's rotation
(u_combiner.u_rotate) were worst, at +13.6 and +14.2 ps. Synthesis estimates these multipliers 195 ps short of the
clock before repair, so they are the first to watch once the tree and the wires
are in. In shift the worst register path has 5.6 ns of slack.

The placed design holds 78,285 cells at 57.3% utilization, 6.2% of them SLVT.
A global route of it (at a 0.3 layer adjustment) leaves 2 overflowing edges at 16.7% mean
use. The netlists of global placement and of placement repair are proved equal
to the RTL with scan_en held low. Hold is not repaired before the clock tree
and reads -8.5 ps with ideal clocks. Clock tree, detailed routing, extraction
and sign-off's drop analysis have not been run on this floorplan, so every
figure here rests on placement estimates and on the macros' typical-only
views.
