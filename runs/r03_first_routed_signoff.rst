r03: first routed layout and whole sign-off
===========================================

The flow at commit 0c6aa4d took the frozen RTL from synthesis to GDS: clock
tree, repair with the SDC read again after the tree, global route on M2 to M7,
decap and fill, detailed route, the final DEF and netlist, and the GDS merge.
The whole sign-off then ran on it in both modes at SS, TT and FF.

Three sign-off runs decided the power grid:

============================ ======== ================================== =========
Grid between M6 and M8       IR drop  Deck                               Verdict
============================ ======== ================================== =========
via arrays along M6 straps   1.96%    M7.W.2 23, V6.S.1-2-3 14,736       fail
short M5 to M8 stacks        50.6%    clean                              fail
split cuts along M6 straps   2.17%    M7.W.5 7,096                       fail
============================ ======== ================================== =========

The short stacks were left out over the macros, so each macro column was fed
along M5 alone and the FFT lines dropped half the supply. Stacks along the
straps, split into single cuts on M7, brought the drop back, but the
platform's wide power vias leave M7 pads 32 nm tall where the deck asks for
44 nm::

  FAIL  drc  rule/M7.W.5 fail 7096 of 'Min. vertical width of M7 : 44nm'
        at (99.37, 123.94) in ssbd, (99.03, 123.94) in ssbd, (98.69, 123.94)
        in ssbd and 7093 more; stock blocks have none

The fix keeps those vias off the M6 to M8 connection (r04).

Figures of the last run (28 of 30 checks pass; drc fails, and record has no
row yet because no run had been recorded):

======================================= ==========================
Figure                                  Value
======================================= ==========================
setup slack, func (SS, TT, FF)          +20.4, +100.4, +144.2 ps
hold slack, func (SS, TT, FF)           +35.5, +21.3, +11.1 ps
setup slack, shift (SS)                 +844.4 ps
hold slack, shift (SS, TT, FF)          +21.0, +13.3, +10.1 ps
clock insertion (clk, SS)               246 ps
clock skew (with the candidate branches) 161 ps
port-register skew                      18.6 ps
clock slew                              33.6 ps
router violations                       0
placed cells                            80,939
utilization                             58.5%
power (workload run)                    64.8 mW (36.0 mW macros)
static IR drop                          2.17% (15.2 mV)
coverage, lines and branches            99.4%, 98.8%
mutants caught, all and control         29 of 30, 15 of 20
======================================= ==========================

The clock skew figure is mostly the two deliberate candidate-link branches.
The pin registers sit on a branch of about 140 ps and cand_credit on one of
about 240 ps, because cand_credit must meet 650 ps against the clock pin in
func while its shift hold counts from the mean arrival, which leaves a window
of about 25 ps.

Not checked by this run: antenna rules (the kit has none), and most of the die
area by the deck, which checked 66 of its 330 windows.
