r12: spare cells in the base layout (trials sp1 and sp2)
========================================================

The layout of release 1.1's RTL (frozen at f65191b) was built again with the
spare cell stage after global placement (commits d6e6751 and 38121e1), to
GDS with make -f tools/flow.mk gds THREADS=4. Synthesis, floorplan, grid,
scan swap and global placement were the stages of run r09, unchanged. It
was then judged by parts of the sign-off::

  signoff run signoff/ssbd.toml --only structure,equiv,rtl,slack,clocks,electrical,placement \
      --out build/signoff_spares -j 4
  signoff run signoff/ssbd.toml --only power --out build/signoff_spares_power -j 4

and by the project's own checks: make scan-shift on the final netlist, make
targets, make check-floorplan, make xcheck, make equivalence (the placed
netlist) and make early.

Spares
------

The stage placed 39 groups of 27 cells, 1,053 cells and 125.7 um2, 1.0% of
the routed cell area::

  spares: g00 at 18.7 19.5 um, window fill 0.23, 27 cells
  ...
  spares: g38 at 179.9 129.4 um, centre of u_ctrl, 27 cells
  spares: 39 groups, 1053 cells, 125.7 um2

Placement repair left the tie nets alone, since they are dont_touch, and
legalization moved no spare by more than 3.9 um. No spare changed master
in any stage. The 78 spare flip-flops went onto chains 1 to 7, which now
hold 2,266 or 2,267 flip-flops each, and the tree builder put them on
leaves of the free-running tree.

Results
-------

============================= ================== ==================
Item                          r09 (release 1.1)  sp1
============================= ================== ==================
placed standard cells         78,483             79,744
spare cells                   0                  1,053 (125.7 um2)
cell area                     12,428.6 um2       12,592.4 um2
utilization (cells, taps,     59.7%              60.3%
macros over the core)
outline                       216.702 x 144.450  unchanged
starting utilization          52.0%              52.0% (52.4% with
                                                 the spares)
hold buffers                  7,899              8,208
SLVT share, final netlist     4.6%               9.0%
banned instances in the base  23                 85 (no spare)
setup, func SS                +39.1 ps           +31.2 ps
hold, FF                      +14.0 ps           +11.7 ps
logic power                   21.49 mW           (see below)
============================= ================== ==================

Slack at sign-off by mode and corner, in ps:

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +31.2      +97.3      +131.3     +37.3      +25.3      +11.7
shift  +847.6     +902.5     +929.1     +37.3      +25.3      +11.7
====== ========== ========== ========== ========== ========== ==========

The worst setup path is still the credit register's output, whose budget
counts from the clock pin. The tree builder took the credit branch from
another trunk net with 78 more sinks on the root, which put it at 231.0 ps
against r09's 225.3 ps::

  clock tree: candidate_credit_clock, 1 pins from clknet_3_1__f_clk and 2 buffers, 231.0 ps against 240.0 ps

The later branch costs the output about 8 ps of setup, and the +30 ps
target still holds.

The worst hold path at FF, in both modes, is a scan hop out of a spare::

  Startpoint: spare_g17_dff_1 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_chest.u_estimate.outer_re[12][8]$_DFFE_PP_
  0.0117   slack (MET)

The spare is clocked from a leaf of the free-running tree at 128 ps, and the
register after it on the chain sits behind the chest's unit gate and a
register gate at 158 ps. The chains are ordered by location alone, so a
spare falls between gated registers, and hold repair pads each such hop. Of
the 309 hold buffers more than r09, 178 lie on the spares' scan hops (99
after a spare's QN and 79 in front of its SI). Ordering each chain by
register-gate group first would take most of them.

Checks
------

============================= ==============================================
Check                         Result
============================= ==============================================
placement, structure, equiv,  PASS (7 groups). structure needs no [[allow]]
rtl, slack, clocks,           entry for the spares; rtl rests 1,533 of
electrical                    50,383 points on random cycles, as before
early (placed DEF)            PASS: placement, exceptions, constrained, sdc
equivalence of the placed     EQUIVALENT
netlist
scan shift, final netlist     SCAN PASS, eight chains, 16,050 flip-flops
floorplan check               0 failed; the bad layout still fails 41
targets                       TARGETS PASS, 79,744 cells over the plan
four-state reset run          XCHECK PASS
============================= ==============================================

Not run here: the whole sign-off (drc, lvs, routing, antenna, grid, ir,
crossings, gatesim and the project groups), the kit-update ECO and its
sign-off on this layout, and the hand-off views. The SLVT share and the
banned count moved with the repair after the clock tree, which swapped
about 8,700 cells' threshold in both runs. The ECO swaps banned cells in any
case.

sp2: one flip-flop a group
--------------------------

sp1's logic power on the workload run came to 21.96 mW, over the goal of
21.9 mW, and its 78 spare flip-flops drew 95 uW of it, since they sit on the
free-running tree and are clocked on every cycle. sp2 is sp1 with one
flip-flop a group and a second AOI22 and OAI22 in its place: 28 cells a
group, 1,092 cells and 122.8 um2, 0.98% of its routed cell area (12,597
um2). It was routed with the same flow to measure the spares' reach, which
the floorplan section gives (every standard cell within 21.0 um of a group's
centre, legalization moves of at most 4.1 um, no spare resized). Its power
and its sign-off were not recorded. The mix of sp2 is the one that the base
of release 1.2 carries, and run r14 gives that layout's power, slack and
counts with the hold-buffer changes of run r11 in place.
