r25: ssbd_tall's logic power, trials p0 to p5
=============================================

ssbd_tall with the held-exponent fix (run r24, layout t2) drew 22.04 mW of
logic power against its 21.9 mW goal. r25 finds the cause and removes it.
Every trial is a layout of ssbd_tall at THREADS=8 from commit 6322137's
flow, with the change named, started from the placement of p0 (the stages
from the clock tree on are run again). Each layout took about two minutes
on this machine. Sign-off ran its power and goals checks (about eight
minutes) and its slack check (with clocks and electrical for p3) on each
kept trial, with -D tall= pointing at the trial's folder; no trial had a
whole sign-off run. The whole sign-off of the kept settings is the record
run that follows r25.

p0: the rebuilt r24 layout
--------------------------

A clean build of commit 6322137 (make tall-gds) gave r24's layout t2 again:
sign-off's power check read 22.040 mW of logic power (clock 5.576,
sequential 9.333, combinational 7.131, leakage 0.092 mW), as r24 did.

Counts of standard cells by threshold (fill, decap and tap cells left out)
after each stage::

  stage                 RVT      LVT      SLVT
  placement repair      52,407   11,141   8,059
  clock tree repair     59,127   11,178   4,566
  final                 58,067   11,217   6,003

The global route's repair ran with one failing end, cand_credit, at
-7.2 ps by the estimate, and reported 4,222 cells resized (439 up, 159
down, 3,624 to another threshold). The final stage's extracted timing gave
the same path +21.2 ps, and sign-off +20.6 ps: before detailed routing the
estimate reads the credit register's clock branch 28 ps later than
extraction does (222.8 against 194.5 ps at SS). The path's setup is set by
that branch, which the tree fixes at CTS_CREDIT_LATENCY, and by the
register's output inverter; no sizing elsewhere can mend it. Yet with one
end failing, the repair sizes every cell, and the layout ended with 1,437
more SLVT cells than the tree's repair left. At the tree's repair the same
port missed by 23.4 ps among 22 other failing ends.

Trials
------

== ================================================ ========== ========= ========= =========
Tr Change from p0                                   Logic (mW) Setup SS  Hold FF   cand_credit
                                                                                   shift hold
== ================================================ ========== ========= ========= =========
p0 none (r24 t2)                                    22.040     +20.6     +11.6     +13.0
p1 repair_timing -recover_power 100 at global      not run    +21.2     -         -
   route, to a 40 ps margin, then hold again                   (final
                                                               stage)
p2 cand_credit left out of setup repair at the      not run    -37.6     -         -
   tree and global route (false path for setup)                (final
                                                               stage)
p3 as p2, with its driver held at INVx5 SLVT        21.865     +15.0     +11.3     +14.8
p4 as p2, driver held at INVx3 SLVT                 not run    +17.7     -         -
                                                               (final
                                                               stage)
p5 as p2, driver held at INVx4 SLVT                 21.854     +18.4     +13.3     +13.4
== ================================================ ========== ========= ========= =========

Setup is sign-off's worst at SS in the func mode, which is cand_credit in
p3 and p5; hold is sign-off's worst at FF over both modes. Where sign-off
was not run, the figure is the final stage's extracted timing.

- p1: the power recovery's table shows every step taken back and no cell
  resized while cand_credit still failed; it reported 379 cones of logic
  rebuilt (-0.1% of area). Not kept.
- p2: with the port out of setup repair, its driver stayed the INVx1 RVT
  that placement repair left (p0's tree repair had raised it to an INVx5
  SLVT), and the port missed by 37.6 ps. The tree's repair
  found 22 failing ends (23 in p0) and resized 11,614 cells (17,391 in
  p0); the global route's repair found none.
- p3: the driver held at the INVx5 SLVT that repair chose in p0 (and the
  register behind it held as it was). 4,255 SLVT cells at the end. Logic
  power 21.865 mW: clock 5.580, sequential 9.331, combinational 6.954,
  leakage 0.074 mW. The register's output net carries 7.4 fF with three
  loads, and its clock-to-QN delay was 76.3 ps at SS against 73.2 ps in p0.
- p4: the INVx3 loads the register less but drives the port slower.
- p5: the INVx4 gives the best of the three sizes. Logic power 21.854 mW:
  clock 5.574, sequential 9.330, combinational 6.950, leakage 0.074 mW.
  4,255 SLVT cells; 75,137 standard cells without fill, decap and taps;
  59.3% utilization after the global route's repair; 2,655 hold buffers at
  the tree's repair and 453 at the global route's; 0 router violations.
  p5's settings are kept (flow/tall_settings.mk, REPAIR_SKIP_OUTPUTS and
  REPAIR_SKIP_DRIVER, and skip_setup_repair in flow/load.tcl).

What stays open
---------------

cand_credit's func setup at SS is +18.4 ps in p5 against the +30 ps target
of the specification (Tall derivative), and its shift hold at FF +13.4 ps
against +10 ps. The sum of the two slacks is what the window allows on the
tall die, where the mean clock arrival that the shift hold counts from is
later than on the base's die; no tree net or branch buffer tried in r16,
r24 or r25 gives both targets. ssbd_fast's limits count the link from the
clock pin in scan shift, as the searcher's clock does not change with the
block's mode; ssbd_tall's locked limits count it from the mean arrival.
