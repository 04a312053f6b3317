Power
-----

The block draws 57.5 mW on the workload run at 1.0 GHz (run r09, commit
dfe4792, the layout of release 1.1), of which 36.0 mW is the 19 macros at the
figures that the specification gives them. The other 21.5 mW is the logic:
registers, clock network, arithmetic, and the hold and repair buffers of the
layout. Release 1.0 (run r07, commit bf90a58) drew 25.8 mW of logic on the
same run. Most of the 4.3 mW recovered comes from register enables, which
stop the clock of a register whose new value nothing reads, and from smaller
buffers at the leaves of the clock tree. Sign-off holds the logic power to at
most 21.9 mW as a goal, and r09 meets it with 21.49 mW.

Measurement
~~~~~~~~~~~

Power is sign-off's figure, computed by OpenSTA on the final netlist with the
parasitics extracted from the routed layout. The activity of every pin comes
from the gate-level workload run of the testbench (``+test=workload``, 63,270
clk cycles with reset and tail), with clk at 1.000 ns and fe_clk at 4.069 ns.
The run has no cell delays, so glitches are not counted. The sign-off
configuration sets no corner under [power], so sign-off takes the typical
one (TT Liberty, 0.7 V, 25 C) in mode func.

The macros' views carry no power groups, so each macro counts with the
figure of the sign-off limits alone:

==================== ======= ============ ===========
Macro                Count   Each (mW)    All (mW)
==================== ======= ============ ===========
fakeregfile_128x64   11      2.0          22.0
fakeregfile_64x64    2       2.0          4.0
fakeregfile_32x46    2       2.0          4.0
fakeram7_128x64      4       1.5          6.0
==================== ======= ============ ===========

The 0.05 mW of the nets that the macros drive counts with them as well.
The macro figure is an estimate, and it does not follow the macros' real
activity, so every saving below is on the logic.

We split the logic's power by unit and by kind of cell from sign-off's
per-instance table, and trace the clock network in the final netlist from
clk and fe_clk through buffers and clock gates. Sign-off charges the
switching power of a net to its driver, so a clock net's power shows up at
the tree buffer or gate that drives it. The flip-flops' internal power
includes their clock pins, which sign-off counts as sequential.

The clock pin figure comes from a run of our own (flow/power_clock_pins.tcl).
It loads the Liberty list, layout, parasitics and activity that sign-off's
power script loaded, and must reproduce sign-off's total within 1% before it
goes on. It then sets the transition density of D, SI, SE and QN to zero on
every flip-flop and reads the flip-flops' remaining internal power. The duty
of those pins is kept, because the clock pin's internal power tables of the
kit's scan flip-flops depend on the state of D, SE, SI and QN. With the duty
also at zero the clock pins read 6.69 mW instead of 7.70 mW in r07, and 4.48
mW instead of 5.13 mW in r09, so the figure carries about 13% from the state
tables alone.

Recovery plan
~~~~~~~~~~~~~

We recovered the logic's power from the largest line of release 1.0's tables
down. The goal was at most 21.9 mW of logic on the workload run (15% below
release 1.0), and we aimed at 20.6 mW. Each change below names the line of
r07 that gave its reason, and its gain was measured on a routed layout by
sign-off's power check.

1. Enables on pipeline registers. The 8,970 flip-flops behind a unit gate
   alone drew 6.46 mW at their clock pins, 0.72 uW each against 0.14 uW
   behind a register gate, and their new data also toggled the logic behind
   them. Many loaded on every cycle of their unit although the value is only
   used when the pipeline's valid travels with it. Each such register gets an
   enable from that valid (or from the tone's class), so synthesis puts it
   behind a register gate. Function and latency stay as they are. The
   per-register lists in scripts/power_registers/ give the qualifier and the
   share of loads that nothing reads.
2. FFT feedback lines in flip-flops. The lines of 16, 8, 4 and 2 words held
   1,208 of the FFT's 3,573 unit-gated flip-flops and drew 1.87 mW, since a
   shift register moves every word on every cycle. As circular buffers with
   a write pointer, one word is written per cycle behind its own register
   gate, and the delay stays the same.
3. Clock tree buffers. The 305 BUFx16f tree buffers took 2.04 mW of internal
   power, more than their nets' switching at the leaves would need. The
   kit's tables give BUFx10 about 38% less internal energy per edge than
   BUFx16f, with half the input capacitance, so the tree is built from a
   smaller buffer where its latency and skew still meet the clock targets.
4. FFT rotators at W = 1. After items 1 to 3, the FFT was still the largest
   unit (7.7 mW of 24.5 mW in p1), and its three rotators hold 1,288
   flip-flops that load every valid sample. Gating them on valid alone does
   not pay (88% of the frame is valid), but 26%, 30% and 44% of the samples
   at rotators 1, 2 and 3 meet the trivial twiddle W = 1, for which the
   multipliers do no work. Their operand, partial-product and product
   registers then hold, and the sample takes a bypass of the same latency.
5. Capture rotator and channel estimate. The chest's equalizer, multiplier
   and scaling registers loaded on all 256 bins of a symbol but only the PSS,
   SSS and DMRS tones are used, and the capture rotator's table and
   coefficient stages reloaded an unchanged angle. Both get enables.
6. Not pursued. Hold buffers drew 0.38 mW (1.5% of the logic) and repair
   cells 0.58 mW, and leakage is 0.07 mW at the typical corner, so Vt
   recovery gains almost nothing in this figure.

Results
~~~~~~~

The after figures of every table come from run r09, the clean-checkout run
of commit dfe4792.

They are compared with run r07, release 1.0. Both figures of each table
come from scripts/power_table.py (make power-table, with POWER_RUN and
NETLIST naming the run's sign-off folder and final netlist). In both runs the
clock pin run reproduced sign-off's total exactly (61.82 mW and 57.54 mW).

Power by component, as sign-off reports it. Clock, sequential and
combinational are shares of the logic. The internal, switching and leakage
figures also hold the macros' 0.05 mW from Liberty.

========================= ======== ======== =========== ========= =========
Component                 r07 (mW) r09 (mW) Change (mW) Share r07 Share r09
========================= ======== ======== =========== ========= =========
total                        61.82    57.54       -4.28    100.0%    100.0%
macros                       36.05    36.05        0.00     58.3%     62.6%
logic (total less macros)    25.78    21.49       -4.29     41.7%     37.4%
clock                         5.73     5.38       -0.35     22.2%     25.0%
sequential                   12.62     9.24       -3.38     49.0%     43.0%
combinational                 7.42     6.87       -0.55     28.8%     31.9%
internal                     16.62    13.12       -3.50     64.5%     61.1%
switching                     9.13     8.34       -0.79     35.4%     38.8%
leakage                       0.07     0.07        0.00      0.3%      0.3%
========================= ======== ======== =========== ========= =========

Power by unit, in mW. The clock tree row holds the tree buffers and the six
unit gates, and the register gates stay with their units (the gates
columns).

=============== ============== ============== ============= ============= ========= ========= ========= ========= ======
Unit            Flip-flops r07 Flip-flops r09 Registers r07 Registers r09 Gates r07 Gates r09 Total r07 Total r09 Change
=============== ============== ============== ============= ============= ========= ========= ========= ========= ======
u_capture                  965            956         1.141         1.082     0.014     0.019     1.799     1.737 -0.062
u_fft                    3,621          4,001         5.635         3.842     0.005     0.629     8.637     7.250 -1.387
u_chest                  2,303          2,305         1.358         0.986     0.085     0.233     2.893     2.269 -0.624
u_combiner               2,729          2,729         1.522         1.144     0.039     0.314     2.165     2.060 -0.105
u_sss                    3,792          3,814         2.437         1.701     0.282     0.293     3.383     2.656 -0.727
u_dmrs                     882            882         0.163         0.122     0.019     0.021     0.270     0.206 -0.064
u_ctrl                   1,279          1,279         0.363         0.363     0.057     0.062     0.425     0.431 +0.006
clock tree                   0              0         0.000         0.000     0.014     0.047     5.234     3.812 -1.422
hold buffers                 0              0         0.000         0.000     0.000     0.000     0.382     0.426 +0.044
repair cells                 0              0         0.000         0.000     0.000     0.000     0.577     0.637 +0.060
port buffers                 0              0         0.000         0.000     0.000     0.000     0.001     0.001  0.000
other top level              6              6         0.006         0.006     0.000     0.000     0.009     0.008 -0.001
all                     15,577         15,972        12.625         9.244     0.514     1.618    25.775    21.493 -4.282
=============== ============== ============== ============= ============= ========= ========= ========= ========= ======

The clock tree gives the largest single gain, and the FFT, the SSS detector
and the channel estimate the largest gains among the units. The FFT has 380
more flip-flops in r09, most of them the W = 1 bypass rings (351 with their
flags and pointers). In the combiner the enables took 0.38 mW off the
registers, but its 97 added register gates draw 0.28 mW, and the unit fell
by only 0.11 mW. The control unit was not changed.

Clock network
~~~~~~~~~~~~~

The first six rows are the cells that sign-off counts as clock (5.734 mW in
r07 and 5.383 mW in r09, equal to its clock figure), and the register clock
pins are part of its sequential figure. Figures are in mW. Nets is the
switching power of the clock nets, which counts at their drivers.

============================ ========= ========= ============ ============ ======== ======== ========= =========
Part                         Cells r07 Cells r09 Internal r07 Internal r09 Nets r07 Nets r09 Total r07 Total r09
============================ ========= ========= ============ ============ ======== ======== ========= =========
tree buffers (clkbuf)              305       303        2.043        1.539    2.618    1.777     4.678     3.331
macro clock buffers                 25        25        0.208        0.109    0.267    0.267     0.477     0.377
candidate link branches              5         4        0.048        0.040    0.018    0.017     0.066     0.057
unit gates                           6         6        0.009        0.020    0.005    0.026     0.014     0.047
register gates                     459       938        0.260        0.688    0.232    0.867     0.500     1.571
clock network cells                800     1,276        2.567        2.396    3.139    2.955     5.734     5.383
register clock pins             15,577    15,972        7.700        5.126                       7.700     5.126
clock network and clock pins                           10.267        7.522    3.139    2.955    13.434    10.508
============================ ========= ========= ============ ============ ======== ======== ========= =========

The tree buffers of r07 are BUFx16f SLVT. In r09 a trunk of 150 BUFx16f SLVT
drives 153 BUFx10 SLVT leaves, and the tree buffers fall from 4.68 to 3.33
mW, of which the leaves draw 1.21 mW. BUFx10 has less internal energy per
edge, and its input has half the capacitance, which lowers the switching of
the tree's own nets. The trunk costs about 0.1 mW of logic, and it is kept
because it holds the credit register's shift hold above the closed design's
target (see Recovery steps). The register gates now draw 1.57 mW, three
times their r07 figure, because there are twice as many and their enables
are high far more often. The unit gates pass the same share of edges in both
runs (81.0% for u_fft, 37.3% for u_sss), because the units' busy flags were
not changed.

Registers by unit, by the gates between their clock pins and the clock
port, with the median duty of their register gates' enables on the workload
run:

========== === ========== ============= ============== ==== ============== =========== ===============
Unit       Run Flip-flops Register gate Unit gate only Free Register gates Median duty Clock pins (mW)
========== === ========== ============= ============== ==== ============== =========== ===============
u_capture  r07        965           130            695  140             10        9.9%           0.728
u_capture  r09        956           197            619  140             16       11.0%           0.670
u_fft      r07      3,621            48          3,573    0             16        0.3%           3.233
u_fft      r09      4,001         3,280            721    0            248       40.1%           1.900
u_chest    r07      2,303         1,618            685    0            119        0.7%           0.700
u_chest    r09      2,305         2,211             94    0            159        0.7%           0.479
u_combiner r07      2,729         1,161          1,568    0             91        0.1%           1.052
u_combiner r09      2,729         2,643             86    0            188       26.7%           0.672
u_sss      r07      3,792         1,775          2,017    0            119       35.5%           1.530
u_sss      r09      3,814         2,960            854    0            208       23.4%           0.976
u_dmrs     r07        882           450            432    0             35       10.1%           0.098
u_dmrs     r09        882           671            211    0             50       10.1%           0.069
u_ctrl     r07      1,279         1,054              0  225             69        0.0%           0.354
u_ctrl     r09      1,279         1,054              0  225             69        0.0%           0.354
top level  r07          6             0              0    6              0           -           0.006
top level  r09          6             0              0    6              0           -           0.006
all        r07     15,577         6,236          8,970  371            459        0.7%           7.700
all        r09     15,972        13,016          2,585  371            938       10.1%           5.126
========== === ========== ============= ============== ==== ============== =========== ===============

======================= === ========== =============== ========= ======================
Clock                   Run Flip-flops Clock pins (mW) Each (uW) Flip-flops in all (mW)
======================= === ========== =============== ========= ======================
behind a register gate  r07      6,236           0.888     0.142                  1.571
behind a register gate  r09     13,016           3.016     0.232                  5.971
behind a unit gate only r07      8,970           6.458     0.720                 10.693
behind a unit gate only r09      2,585           1.755     0.679                  2.912
free                    r07        371           0.354     0.954                  0.361
free                    r09        371           0.354     0.955                  0.361
======================= === ========== =============== ========= ======================

The flip-flops behind a unit gate alone fell from 8,970 to 2,585, and their
clock pins from 6.46 to 1.76 mW. A register-gated flip-flop now costs 0.23 uW
at its clock pin instead of 0.14 uW, because the registers that joined this
group are pipelines that load on a large share of cycles (the FFT's median
duty is 40%).

Register shares
~~~~~~~~~~~~~~~

scripts/register_shares.py measures, on the RTL workload run, how often a
register's clock runs and how often the value it loads is used. Each list
in scripts/power_registers/ names registers with their flip-flop count, a
qualifier and the enable of their unit's clock gate. The qualifier is an
expression that is 1 in the cycle before a clk edge when the value loaded at
that edge is read later. A counting module is bound into the testbench and
counts, for each register, the cycles with the unit enable high and those
with the qualifier high as well. The flip-flop counts are checked against
the final netlist. On the registers of tests/power/shares_sample.tsv the
unit enables counted this way agree with the enable duty of the unit gates
(81.0% for u_fft, 37.3% for u_sss).

scripts/power_registers/units.tsv gives each unit's data valid signal. The
table gives the share of cycles in which it is high, over the whole run and
over the 36,001 cycles between the testbench's measure marks, where
candidates follow each other every 1,152 cycles. The figures are the same on
the release RTL and on the current RTL.

========== ============================= ===== ===============
Unit                               Valid   Run Measured frames
========== ============================= ===== ===============
u_capture  u_capture.u_read.sample_valid 71.2%           88.2%
u_fft                       fft_in_valid 71.2%           88.2%
u_chest                    fft_out_valid 71.2%           87.4%
u_combiner                      tb_rd_en 36.5%           43.7%
u_sss                          sss_valid 26.7%           32.0%
u_dmrs                        dmrs_valid 10.0%           12.0%
u_ctrl            cand_valid | res_valid  0.2%            0.3%
========== ============================= ===== ===============

The script was run on the release RTL (commit 9a38de9) with each unit's list
as first written for that RTL, counted against the final netlist of r07, and
on the current RTL with the current lists, counted against the final netlist
of r09. The table below sums the rows by unit and group. Loads are flip-flop
loads per clk cycle over the run. A flip-flop behind a unit gate alone loads
whenever its unit's clock runs, as the script counts it, and one behind a
register gate (gated, in r09) loads on the edges that its gate passed in
sign-off's gate-level workload run of r09. Unused loads are those in cycles
whose qualifier is low, taken register by register and never below zero.
The capture rotator's table and coefficient stages load less often than
their qualifier in r09, because they keep a value that stays valid until the
angle moves.

========== ================================ ========== ========= ========== ========== ========= ========= ==========
Unit       Group                            Listed r07 Loads r07 Unused r07 Listed r09 Gated r09 Loads r09 Unused r09
========== ================================ ========== ========= ========== ========== ========= ========= ==========
u_capture  read pipeline                            85      68.2        7.4         85         0      68.2        7.4
u_capture  rotator flags and tag                    35      28.1        2.5         18         3      12.0        0.0
u_capture  rotator table and coefficient           100      80.2        9.0        108        64      43.0        4.0
u_capture  rotator samples and products            472     378.6       42.4        472         0     378.6       42.4
u_capture  write pointer                            44      44.0        0.0         44         0      44.0        0.0
u_fft      input and output                         94      76.2       10.2         94         0      76.2       10.2
u_fft      macro lines                             234     189.7       21.2        234         0     189.7       21.2
u_fft      butterflies                             389     315.3       30.3         88         0      71.3        0.0
u_fft      flip-flop lines                       1,250   1,013.1      123.0          9         0       7.3        0.0
u_fft      twiddles                                318     257.7       31.3        147         0     119.1       14.5
u_fft      rotators                              1,288   1,043.9      151.1        149         0     120.8       11.0
u_chest    input                                    48      39.3        9.9         48         0      39.3        9.9
u_chest    PSS tones                                47      38.5       33.6         47        46       4.9        0.0
u_chest    equalizer and multiplier                553     452.7      164.9        555       547     289.5        0.0
u_chest    estimate and tone buffer control         28      22.9       12.1         28         0      22.9       12.1
u_combiner sequencer and step tags                  43      24.5        7.3         43         0      24.5        7.3
u_combiner phasor and tracker flags                 13       7.4        0.0         13         0       7.4        0.0
u_combiner rotate pipeline                       1,493     849.2      314.0      1,493     1,482     535.1        0.0
u_sss      input and despreading                   254      94.8       26.5        254       249      68.4        0.0
u_sss      transform stages                        763     284.9       13.4        763         0     284.9       13.4
u_sss      candidate chain                         412     153.8       54.5        412       390     107.3        7.9
u_sss      squarers, power and peak                585     218.4       82.6        585       524     145.2        9.5
u_dmrs     input, c_init and tone line             205      23.6        4.9        205         0      23.6        4.9
u_dmrs     metric pipeline                         225      26.0       24.9        225       221       1.1        0.0
all listed                                       8,978   5,731.0    1,177.0      6,119     3,526   2,684.3      175.7
========== ================================ ========== ========= ========== ========== ========= ========= ==========

On the release RTL one flip-flop load in five was never read, 1,177 a cycle,
most of them in the combiner's rotate pipeline, the FFT's rotators and lines
and the chest's equalizer. On the current RTL the listed registers waste 176
loads a cycle. The FFT's current list names only its 721 flip-flops that
still load on every clock of the unit. Its butterfly outputs, ring entries,
twiddle table words and rotator multiplier registers now load under enables
and are counted in the register tables above. The capture read pipeline and
rotator data stages, the rotator's stage 5 coefficient, the FFT's input,
output, macro line, twiddle word and rotator output registers and the SSS
power register still load on every clock of their unit, for the reasons
given in their units' sections. The SSS transform stages carry a sample in
95% of the detector's clocked cycles and have no enables either.

Hold and repair buffers
~~~~~~~~~~~~~~~~~~~~~~~

Repair cells are the placement and routing repair's rebuffer, remap and
load_slew cells, and port buffers its input buffers. Power is in mW, and the
share is of the logic.

============ ========= ========= ======== ======== ========= =========
Cells        Count r07 Count r09 r07 (mW) r09 (mW) Share r07 Share r09
============ ========= ========= ======== ======== ========= =========
hold buffers     5,143     7,899    0.382    0.426      1.5%      2.0%
repair cells     2,649     3,105    0.577    0.637      2.2%      3.0%
port buffers       119       120    0.001    0.001      0.0%      0.0%
============ ========= ========= ======== ======== ========= =========

The hold buffers grew by 2,756, mostly because the flow's hold margin went
from 15 to 18 ps. Detailed routing takes 3 to 6 ps of that margin, and with
15 ps a scan path from the capture rotator into the channel estimate was
left +3.5 ps at FF in p1. With 18 ps, r09 has +14.0 ps of func hold at FF.
The added buffers draw 0.04 mW.

Recovery steps
~~~~~~~~~~~~~~

Each trial was built by the flow to a routed layout and measured by
sign-off's power check on the same workload run. The trials are recorded in
runs/r08_power_recovery.rst. Logic is sign-off's total less its macro
figure, and the gain is against the run named in the last column.

===== =============================================================== ========== ========= =======
Run   Change                                                          Logic (mW) Gain (mW) Against
===== =============================================================== ========== ========= =======
r07   release 1.0, BUFx16f SLVT tree, hold margin 15 ps                    25.78
p1    FFT lines as circular buffers, FFT register enables                  24.48     -1.30 r07
p2    combiner, SSS and DMRS enables, SSS lines as rings, BUFx10 LVT       22.64     -1.84 p1
      tree
p3a   BUFx16f trunk over BUFx10 LVT leaves, hold margin 20 ps              23.25     +0.61 p2
p4a   BUFx10 LVT tree, hold margin 18 ps, scan-enable repair               22.82     +0.18 p2
p4b   BUFx10 SLVT tree                                                     22.79     -0.03 p4a
p6    chest and capture enables, FFT rotators' W = 1 bypass, outline       21.37     -1.42 p4b
      derived again, candidate branches at 135 and 224 ps
p6b   p6 with other candidate branch latencies                             21.35     -0.02 p6
e1    p6 with the credit branch target at 232 ps                       (not run)
e2    p6 with a BUFx16f SLVT trunk over the BUFx10 SLVT leaves             21.50     +0.13 p6
e3    e2 with the pin branch at 118 ps, credit at 240 ps               (not run)
e4    e2 with the pin branch at 124 ps, credit at 236 ps               (not run)
r09   release 1.1, e3's settings from a clean checkout of dfe4792          21.49     +0.12 p6
===== =============================================================== ========== ========= =======

* p1 (items 1 and 2). The shift registers had moved every word of the lines
  of 16, 8 and 4 on every cycle, and the FFT's butterfly outputs and twiddle
  words loaded whether a sample was there or not. The FFT fell from 8.64 to
  7.73 mW.
* p2 (items 1 and 3). The combiner's rotate pipeline, the SSS candidate
  chain and squarers and the DMRS metric loaded in cycles whose value
  nothing read. The BUFx10 LVT tree took the tree buffers from 4.64 to 3.77
  mW, but its insertion delay shrinks more from SS to FF than that of the
  candidate link's credit branch, and the credit register lost its shift
  hold (-1.2 ps). This tree was therefore not kept.
* p3a. A BUFx16f trunk restored the credit register's hold, but the trunk
  and the hold margin of 20 ps cost 0.61 mW. Not kept.
* p4a and p4b. p4a has a BUFx10 LVT tree like p2, with the hold margin of
  18 ps and the scan-enable repair. It draws 0.18 mW more than p2, which we
  put down to the added hold and scan-enable buffers. An SLVT tree costs no
  more than an LVT one and keeps the credit register's window between func
  setup and shift hold, and p4b's tree was kept.
* p6 (items 4 and 5, and the new outline). The rotators' multiplier
  registers hold for W = 1, and the chest and capture registers load only
  for used tones and a moved angle. Between r07 and p6 the chest fell by
  0.61 mW and the capture unit by 0.06 mW. The FFT fell from 7.73 mW in p1
  to 7.25 mW in p6, 0.47 mW against the 0.8 mW estimated for the bypass in
  the FFT section. The added cells took the outline to a die of 216.702 x
  144.450 um at 52%.
* p6b. The branch latencies are a timing choice and do not move the power.
* e1 to e4. p6 left the credit register +3.7 ps of shift hold at FF, under
  the closed design's +10 ps. Its branch could not move later in e1, since
  one more BUFx10 in series would have passed the 232 ps target. The
  BUFx16f SLVT trunk of e2 opened the window between func setup and shift
  hold for 0.13 mW, and e3 and e4 tried branch latencies with it. e1, e3
  and e4 ran the slack check alone and have no power figure. e3 met every
  closed-design target and was adopted.
* r09. e3's settings, built and signed off from a clean checkout, draw
  21.49 mW of logic, 0.12 mW more than p6, most of it in the trunk.

The goal of 21.9 mW is met by r09 with 0.41 mW to spare. The aim of 20.6 mW
is not reached.

What remains
~~~~~~~~~~~~

In r09 the register clock pins draw 5.13 mW, of which 3.02 mW is the 13,016
register-gated flip-flops. The tree buffers draw 3.33 mW and the register
gates 1.57 mW. The FFT is still the largest unit at 7.25 mW (33.7% of the
logic), with 721 flip-flops that load on every clock of the unit. Hold
buffers and repair cells together draw 1.06 mW, and leakage is 0.07 mW.
