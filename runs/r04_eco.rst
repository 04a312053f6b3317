r04 ECO: kit update on the closed layout, SIGNOFF PASS
======================================================

We ran the kit-update ECO on the closed layout of r04 (ECO_CLOSED=build/r04)
with the kit update of commit ba5379b, the ECO stages of commit 102c59e and
their make rules of commit c5fe513, and signed off the result with the ECO
configuration of commit 300ac56::

  make -f tools/eco.mk eco eco-check ECO_CLOSED=build/r04
  signoff run signoff/ssbd_eco.toml -D closed=build/r04 --record \
      --out build/signoff_eco_r04_head

The whole run passed::

  PASS  frozen       10 of 10 items passed, 437 s
  PASS  slack        36 of 36 items passed, 368 s
  PASS  drc          3 of 3 items passed, 1243 s
  PASS  ir           2 of 2 items passed, 1409 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ssbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

An earlier whole run (build/signoff_eco_r04), on the layout of the first
version of the stages (commits 976c21a and 2952414), passed as well with the
same figures. Both layouts hold the same cells, masters and places
(scripts/check_changes.py finds nothing changed between them).

What the ECO changed
--------------------

r04 holds no banned cell, so the swap stage changed nothing. The closed
layout also met every timing target at the new capacitance
(r04_eco_damage.rst), and the repair found no setup or slew miss beyond two
nets, whose drivers it resized. Hold repair at 5 ps of margin found no miss
either, but padded 65 endpoints that met it narrowly, with 15 resized cells
and 33 hold buffers. Those 48 changes were not needed for sign-off (func FF
hold was +10.6 ps before them). The frozen check found no change to ports,
logic, placement, outline, pins, pin order or the layers V7 to M9.

=========================== ====================== ======================
Changed cells               sign-off (frozen)      scripts/check_changes.py
=========================== ====================== ======================
added                       33                     33
removed                     0                      0
resized                     17                     17
moved                       0                      0
share of 80,880 cells       0.06% (goal)           0.06%
nets routed again           92                     98 stripped
=========================== ====================== ======================

The detailed router routed the stripped nets with no violation left.

Before and after
----------------

Sign-off figures (ps unless marked) of r04 at the updated kit before the ECO
(build/eco_damage) and of the ECO's layout (build/signoff_eco_r04_head):

=================================== ============ ============
Figure                              before       after ECO
=================================== ============ ============
setup, func SS (cand_credit out)    +13.7        +13.7
setup, func TT / FF                 +96.8 /      +96.8 /
                                    +143.1       +143.1
hold, func SS / TT / FF             +34.5 /      +38.2 /
                                    +20.7 /      +24.9 /
                                    +10.6        +13.0
hold, shift FF (cand_credit out)    +6.3         +6.6
clock insertion, clk SS             258.2        258.2
port-register skew                  16.9         16.9
clock slew at registers, TT         34.3         34.3
static drop, worst rail             not run      2.25% (15.7 mV, VSS)
power, workload run                 not run      65.0 mW
banned instances                    0            0
placed standard cells               80,880       80,913
deck markers beyond a stock block   not run      0
router violations                   not run      0
=================================== ============ ============

The SLVT share of the ECO's netlist is 3.5% of 80,913 cells
(scripts/check_targets.py). scripts/check_banned.py reads 80,932 instances
in the final netlist and no banned one. The scan shift run on the netlist
of the earlier layout passed all eight chains (183 flip-flops on fe_clk, 2,199 to 2,200 on
each clk chain). The targets report failed only its combiner loop row,
because the bench builds in build/sim are older than the RTL file that it
dates them against. That row reads the bench, not the layout.

Planted trial
-------------

A planted trial exercised the swap, which r04 does not need. A copy of
r04's final database with 70 cells swapped to banned masters (40 NAND2x1p5
RVT, 10 NAND2x1p5 LVT and 20 NOR2x1p5 RVT) went through the stages of commit
102c59e. All 70 took x1 of their family, the router ended with no
violation, and the final netlist holds no banned instance. 17 of the
swapped cells moved by a site or a row, because the plant had left each
mirrored x1p5 cell overlapping its neighbour. This trial was not signed off.

Not checked or open
-------------------

- The repair times the func mode only. The shift output hold of cand_credit
  (+6.6 ps) is not repaired by the ECO, because the flow reads it about
  20 ps worse than sign-off, and padding there would take func setup from
  the same port.
- The hold padding of narrow endpoints adds cells that sign-off does not
  ask for. A hold margin just under 0 would leave it out, at the risk of
  a miss of that size.
- The deck checked 66 of the die's 330 windows. Macro timing and power rest
  on typical-only views and are estimates.
