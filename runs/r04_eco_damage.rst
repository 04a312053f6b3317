r04 at the updated kit: damage before the ECO
=============================================

Before any change we timed the closed layout of r04 as it stands with the
updated kit: the Liberty without the banned fractional drives and the
extraction rules with the raised wire capacitance, both derived by
scripts/kit_update.py (commit ba5379b). The sign-off command ran its
parasitics, corners, slack, clocks and electrical checks with the ECO
configuration of commit 300ac56, whose corner and timing entries were the
same at the time of the run::

  signoff run signoff/ssbd_eco.toml -D closed=build/r04 -D eco=build/r04 \
      --only slack,electrical,clocks,parasitics,corners --out build/eco_damage

All five checks passed (SIGNOFF PARTIAL, as --only gives). Extraction with
the scaled rules gave 56.59 pF of wire capacitance against 50.44 pF with
the kit's rules, 12.2% more, which lies between the 10% of M1 to M3 and the
15% of M4 to M7.

Timing
------

Figures in ps, from build/signoff_full_r04_pass (the kit as it was) and
build/eco_damage (the updated kit), on the same layout:

=================================== ========= ============
Figure                              r04       r04, new kit
=================================== ========= ============
setup, func SS (cand_credit out)    +23.7     +13.7
setup, func SS, register to         +23.7     +22.1
register
setup, func TT / FF                 +103.8 /  +96.8 /
                                    +148.5    +143.1
hold, func SS / TT / FF             +32.9 /   +34.5 /
                                    +19.4 /   +20.7 /
                                    +9.4      +10.6
hold, shift FF (cand_credit out)    +6.9      +6.3
clock insertion, clk SS             247.6     258.2
clock skew, SS                      160.9     168.4
port-register skew                  14.5      16.9
clock slew at registers, TT         33.4      34.3
=================================== ========= ============

The worst setup path moves to the candidate link's credit output::

  pass output_setup/func/SS: 0.013716 ns (at least 0),
       u_ctrl.u_candidates.cand_credit$_DFF_P_/QN to cand_credit

Its budget counts from the clock pin, so the 10.6 ps of extra insertion
delay on the tree comes off it whole, and the wire from the register to
the north pin adds the rest. Register-to-register paths lost only 1.6 ps,
because the worst of them run through short wires in the FFT stages. Hold
improves at every corner but the shift output hold of cand_credit, which
also counts the later clock. Slew and capacitance stay within their limits
(worst slew 280 ps at SS against 320 ps, on a hold buffer).

Banned instances
----------------

scripts/check_banned.py (commit c3ddb93) counts no banned instance in r04,
by master and unit, in the final netlist (80,899 instances) nor in the
synthesized one (72,573). The flow's don't-use list of r04 kept every x1p*
cell and every clock gate above ICGx1 out of synthesis and repair, and no
repair picked a fractional CKINVDC.

What this means
---------------

r04 meets every timing target at the new capacitance before any change, with
9.4 ps of hold at func FF and 13.7 ps of setup at func SS as the narrowest
margins. The ECO on r04 therefore has no banned cell to swap, and its repair
has little to do. The whole sign-off of the ECO result is recorded in
r04_eco.rst. Not judged here: power, drop, DRC and LVS, which the capacitance
does not change on an unchanged layout, and the function and logic checks.
