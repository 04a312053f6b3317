r19: the speed grade ssbd_fast (trials a1 to a9)
================================================

ssbd_fast was laid out from the base's flow with flow/fast_settings.mk,
from the patched RTL of CR-1 on the updated kit, in the base's slot, with
clk at 0.909 ns. Every trial was built to GDS with the flow in a folder of
its own (the settings under trial on the command line, later ones as copies
of an earlier placement) and judged by sign-off, first on slack and power
alone, for example::

  signoff run signoff/ssbd_fast.toml -D fast=build/fast_a7 --only slack,power --out build/signoff_fast_a7

The kept layout a9 is the flow of commit 207ef62 (settings) and f3d47cd
(the same flow with the run comparison), built with make fast-gds
THREADS=8, and was judged by the whole sign-off::

  signoff run signoff/ssbd_fast.toml --out build/signoff_fast

The base's synthesis netlist and pin order were built again after the
constraints took their variables (commit f660f38) and came out byte for byte
as in release 1.3. The record run from a clean checkout rebuilds all five
designs (run r20).

Synthesis and the floorplan
---------------------------

Synthesis at 0.909 ns gave 68,773 cells (15,973 flip-flops), 10,306 um2 of
cells beside 5,207 um2 of macros, 52.1% of the base's core, so the base's
die stays (216.702 x 144.450 um). The floorplan check passes with 52.7% at
the start, the spares included, and every edge in the base's pin order.

The placement picture by unit (doc/placement_fast.png) shows the base's
arrangement: the capture unit in its channel on the west edge, the FFT over
its lines, the channel estimate and combiner around the tone buffer and
combiner banks, the SSS detector and the result path towards the east edge,
and the control unit under the candidate pins in the middle of the north
edge. On a9 placement repair ended at +9.5 ps with ideal clocks, clock
repair at +17.9 ps and global route with its repair at +30.5 ps (estimates
on the scaled RC), hold at +16.5 and +18.0 ps. The layout's global router
reported no overflowing edge. The congestion map of the placement that
enters global route (make fast-congestion, doc/congestion_fast_*.png) was
drawn before the layout was kept:

============================= ===================== =====================
Item                          ssbd_fast (a9)        ssbd (r17 build)
============================= ===================== =====================
overflowing edges             0                     0
usage M2 / M3                 37.6% / 37.3%         36.3% / 36.2%
usage M4 / M5                 14.4% / 7.6%          14.5% / 6.7%
usage M6 / M7                 3.0% / 0.5%           3.5% / 0.5%
global route wire length      539,117 um            522,721 um
gcells at 90% or more (H, V)  4, 4                  15, 11
gcells at 100%                0                     0
============================= ===================== =====================

The detailed route closed with no fault.

Trials
------

Each trial changed one cause that the previous one's reports named. Slack
is sign-off's at SS in func unless marked "flow" (the flow's extraction at
the final stage); hold is at FF.

===== ============================================ ========= ======= ========= ==========================
Trial Change                                       Setup     Hold    Logic     Worst class, what it showed
                                                   (ps)      (ps)    power
===== ============================================ ========= ======= ========= ==========================
a1    base's settings, branches 118 and 130 ps     +22.2     +14.3   not run   cand_data: 7 RVT hold buffers
                                                                               behind a pin branch of 87 ps
a2    pin registers on the tree's first net        +25.9     +15.0   not run   cand_data, 5 ps better
                                                   (flow)    (flow)
a3    link padding laid again from SLVT buffers    +34.6     +13.9   not run   cand_credit (+34.4 flow),
                                                                               cand_data +55.3 (flow)
a4    credit branch 100 ps (three buffers)         +39.9     +14.6   24.180    power: logic cells +184 uW,
                                                                     mW        clock buffers +146 uW
a5    repair margins 10 ps lower                   layout byte for byte a4's: the margins do not move
                                                   the sizing pass, so they are not the cause
a6    synthesis at 1.0 ns, layout at 0.909 ns      +35.6     +8.5    24.492    clock gates +281 uW, hold
                                                             (shift) mW        buffers +111 uW; a spare
                                                                               SE pin at +8.5 ps in shift
a7    LVT trunk and leaves, SLVT credit branch     +27.6     +14.2   23.926    cand_credit +26.7 (flow)
                                                                     mW        behind the LVT root buffer
a9    credit branch one SLVT buffer (70 ps)        +32.2     +12.6   23.947    cand_data
                                                                     mW
===== ============================================ ========= ======= ========= ==========================

a2 and a3 ran with 4 threads, the others with 8 (a7 with 6 gave the same
layout as with 8). a8 was a7 again with 8 threads and is not counted.

a6 followed the review's question whether the 2,100 cells that synthesis
adds at 0.909 ns could be left to repair. It kept 1,752 fewer logic cells
but drew 0.31 mW more, so repair's threshold swaps cost more than the cells
saved. a7 followed the review's finding G2: the base keeps an SLVT tree only
for the credit register's window between func setup (pin) and shift hold
(mean), which the grade no longer has. The LVT tree cost about 28 ps of
insertion delay and pushed the link's branches later, which a9 took back on
the credit branch.

The kept layout
---------------

Sign-off of a9 (whole run, 29 checks passed)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power         4 of 4 items passed
  PASS  ir            2 of 2 items passed
  PASS  drc           3 of 3 items passed
  PASS  lvs           7 of 7 items passed
  PASS  goals         5 of 5 items passed
  ERROR record        0 of 1 items passed
  figures: ... power_mw=63.598 period_ns=0.909 setup_slack_ns=0.032179 hold_slack_ns=0.01257 ...

The record check fails only because runs/signoff.csv had no row for
ssbd_fast yet; the record run writes it. Its worst setup path is a link
input:

  cand_data[34] (in)              0.6533
  hold16451 .. hold16454 (BUFx2_ASAP7_75t_R), hold16455, hold16456 (BUFx4_ASAP7_75t_R)
  input5200/Y (BUFx4_ASAP7_75t_R) 0.8922
  pin_data[34]/CLK                0.9741  (clkbuf_0_clk, candidate_pin_clock5173, both BUFx16f_ASAP7_75t_L)
  clock uncertainty -0.0300, library setup time -0.0197, slack 0.0322

Its padding is RVT. The clock repair stage laid the link's padding from
SLVT buffers, but the global route stage's setup repair took 83 buffers out
and its hold repair padded again from every buffer. On the final netlist 41
of the 44 link paths hold both (185 SLVT and 109 RVT buffers in all), 2 SLVT
alone and one none. This is listed as a weakness: the same step after the
global route stage's repair would bring the link back towards a3's +55 ps
(flow).

The project's own scripts on a9 (make fast-own) all passed: scan shift
through 8 chains, the CR-1 runs on the patched RTL and on the final netlist
(1,152 cycles per candidate on cr1_workload), targets, the four-state reset
run on the netlist, the floorplan check (0 failed), 3,249 hold buffers
classified, no banned instance, 39 spare groups (1,092 cells, 122.8 um2, 1.0% of the cell area) with every
cell within 20.5 um of a group's centre (median 9.9 um), and the run
comparison's bad case.

The fastest passing period
--------------------------

Every class that limits a9 moves one for one with the period: the link's
input and output budgets are fixed times inside the cycle, and the register
paths and max delays take the period whole. The worst path's +32.2 ps gives
a period of 876.8 ps (1.141 GHz) at zero slack, or 903.8 ps (1.106 GHz) with
the +27 ps target. The limit is the candidate link (its 650 ps input budget
and the hold padding in front of the pin registers), with the combiner's
rotator 1.0 ps behind it (+33.2 ps) and the FFT at +44.9 ps.

Beside ssbd_meco
----------------

ssbd_meco has the same function, kit and slot, at 1.0 GHz. Figures from
scripts/compare_runs.py on the two sign-off runs (ssbd_meco from release
1.3's release run r18, whose figures are r17's), with ssbd_eco's hold
buffer list for ssbd_meco (see below), and the project's clock report
(make records, clock-report) on each final database:

=============================== ============= ============= =============
Item                            ssbd_meco     ssbd_fast     Difference
=============================== ============= ============= =============
cells synthesized, placed       66,474,       68,773,       +2,299,
                                74,918        77,254        +2,336
cell area                       12,199.9 um2  12,459.3 um2  +259.4
utilization start, routed       52.0%, 59.0%  52.7%, 59.8%  +0.75, +0.87
RVT, LVT, SLVT                  80.0, 15.2,   73.1, 18.2,   -6.9, +3.0,
                                4.8%          8.7%          +3.9
drive x1, x2, x4, x8 or more    57,489,       58,046,       +557, +1,427,
                                13,622, 1,982 15,049, 2,237 +255, +66
                                480           546
wire, vias                      371,470 um,   381,638 um,   +2.7%, +3.0%
                                698,857       720,058
clk insertion SS, TT, FF        239.8, 187.6, 270.4, 204.8, +30.7, +17.2,
(sign-off)                      160.7 ps      168.8 ps      +8.1
clk mean, clock report (SS)     260.3 ps      293.9 ps      +33.6
clock skew, port skew           171.9, 21.7   224.6, 16.0   +52.7, -5.7
setup func SS, TT, FF           +23.2, +89.0, +32.2, +110.8, +8.9, +21.8,
                                +123.1 ps     +138.1 ps     +15.0
endpoints within 5% (func SS)   57            23            -34
hold func SS, TT, FF            +41.4, +27.9, +39.3, +23.2, -2.1, -4.7,
                                +15.7 ps      +12.6 ps      -3.2
setup shift SS                  +849.7 ps     +713.2 ps     -136.5
hold shift SS, TT, FF           +26.3, +18.0, +39.3, +23.2, +13.0, +5.2,
                                +12.2 ps      +12.6 ps      +0.4
logic power                     21.882 mW     23.947 mW     +2.065
clock, sequential,              5.790, 9.312, 6.076, 10.100, +0.285, +0.788,
combinational                   6.780 mW      7.772 mW      +0.992
leakage                         0.072 mW      0.092 mW      +0.020
IR drop                         2.24%         2.47%         +0.23
hold buffers                    3,223         3,249         +26
functional D, clock gate        1,262, 5,     1,116, 13,    -146, +8,
enable, scan SI, macro pins,    794, 898,     797, 970,     +3, +72,
logic, mixed                    124, 140      173, 180      +49, +40
RTL change                      none          none
=============================== ============= ============= =============

The causes, each from the report named:

* Cells and area: synthesis at 0.909 ns (synthesis log) gives 2,299 more
  cells than at 1.0 ns, 1,124 of them x1 and 1,152 x2, and 226 um2 more.
  The other 33 um2 are repair's sizing at the clock tree stage (7,770 cells
  resized, 1,028 up, in its log).
* Thresholds: synthesis already maps 9.2% SLVT at 0.909 ns against 8.8% at
  1.0 ns. The rest is repair's threshold swaps (6,527 at the clock tree
  stage of a9) on the rotators, squares and link padding, 185 SLVT buffers
  of them in front of the link's pin registers.
* Wire and vias: 2,336 more cells on the same die; M3 and M2 carry most of
  it (+6,382 and +3,194 um), M6 less (-2,423 um), with the layout's router.
* Clock insertion: the LVT trunk and leaves (sign-off's mean arrival at SS
  234.7 ps on a4's SLVT tree against 270.4 ps on a9's LVT tree).
* Clock skew: the link's early branches sit further from the mean: the
  credit register at 61.9 ps and the pin registers at 77 ps in ssbd_fast's
  clock report, against 91.7 ps in ssbd_meco's, while the mean is 33.6 ps
  later.
* Setup: the grade's margin is at the link inputs (+32.2 ps) and the
  combiner (+33.2 ps), ssbd_meco's at cand_credit (+23.2 ps), whose window
  the grade no longer has.
* Shift setup: the capture pointer's max delay is one core period (909
  against 1,000 ps), which accounts for 91 ps. The other 45 ps (traced
  after r20, from its shift setup report at SS and the final netlists):
  ssbd_fast's scan chain 0 ends on the pointer's Gray bit 0, so the
  inverter in front of that bit's synchronizer also drives scan_out[0]
  through an INVx8 that repair added for the port (13.3 fF, 108 ps slew).
  The path takes 142.5 ps against 112.1 ps and the synchronizer's setup
  time 53.3 ps against 38.2 ps: 45.5 ps. ssbd_meco's chain 0 ends on the
  binary pointer's bit 0, and its worst pointer bit drives one load.
* Shift hold: ssbd_meco's worst shift hold at SS is cand_credit against the
  mean arrival; the grade counts the link from the pin, so its worst shift
  hold is the func one (a scan input on fe_clk, write_data[9]/SI from
  scan_in[0]).
* Hold at TT and FF: the worst endpoints differ (ssbd_meco: u_chest SI at
  TT, u_sss D at FF; ssbd_fast: write_data[9]/SI from scan_in[0] at both),
  within the 18 ps margin's usual loss in routing.
* Power: the run at 0.909 ns lasts 58,627 ns against 63,270 ns, so activity
  grows by 7.9%. Logic energy on the run is 1,403.9 nJ against 1,384.5 nJ
  (+1.4%). At 7.9%, clock power would be 6.247 mW; the LVT tree keeps it at
  6.076 mW. Sequential power grows by 8.5%, close to the run's 7.9%.
  Combinational power grows by 14.6%: 6.7% above the run's growth, from the
  2,336 added cells and the SLVT share. Leakage grows with the SLVT cells
  (+3,113; the kit's SLVT cells leak about 100 times their RVT twins).
* IR drop grows with the total power (63.598 against 57.933 mW, +9.8%):
  2.24% x 1.098 = 2.46%, against 2.47% read.
* Hold buffers (traced after r20, from the two hold-buffer lists by unit
  and the project's clock report):

  * Macro pins, +72: the macros' clock pins arrive 0.7 ps before the
    registers' mean in ssbd_fast against 8.3 ps before it in ssbd_meco, so
    their inputs need more padding. tone_ram2 and tone_ram3, the tree's
    latest sinks in ssbd_fast (312.0 and 311.6 ps, 18 ps after the mean),
    take 89 more; cap_ram5 and acc_ram1 take 46 fewer. The arrival of each
    other macro was not reported, so the rest of the +72 is not traced
    macro by macro.
  * Control unit: its padding moves from register D pins (functional D
    -73) to gate inputs (logic +59, mixed +17), +3 together; why repair
    chose the gate inputs was not traced. Its scan SI (+22) and clock gate
    enables (+8) were not traced.
  * Functional D in the combiner (-22), SSS detector (-22), channel
    estimate (-17) and DMRS tester (-13) were not traced.
* Port skew (-5.7 ps) and the longest nets were not traced.

ssbd_meco's own netlist could not be classified: scripts/hold_buffers.py
stops at hold14517, a hold buffer of ssbd_eco whose load the metal-only
change moved, so it drives nothing in ssbd_meco. Its other 3,222 hold
buffers are ssbd_eco's, so ssbd_eco's list stands for ssbd_meco above. The
buffer draws only its input pin's load and leakage, and sign-off passed
ssbd_meco with it; it is listed in the README as a weakness of release 1.2.

What was not run
----------------

* The hand-off views of ssbd_fast were built outside a record run; the
  record run r20 builds them from a clean checkout.
* No trial moved the global route stage's hold repair off the link's paths.
