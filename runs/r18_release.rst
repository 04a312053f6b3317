r18: release 1.3 run of the four designs from a clean checkout
==============================================================

r18 is one call of make signoff in a fresh clone of commit ac24f34, the
release 1.3 commit, with build/ linked to an empty folder, THREADS=8 and the
locked limits beside the clone, with the release bars in place of
recording::

  make signoff THREADS=8 SIGNOFF_RECORD=--release

It ended with exit 0 after 7,975 s (2 h 13 min), with nothing else on the
machine but one congestion-map session of about 20 s (4 threads, 2 GB) on
r17's build folder. As in r17, the base's branch (base, kit-update ECO,
metal-only change CR-1, their own scripts and hand-off views) and the
derivative's branch (ssbd_tall, make tall-own and its hand-off views) ran
side by side, and the four sign-off runs took turns under the lock.

The flow, the derivative's settings and the constraints are those of r17
(commit 2e39d49); the commit between them holds r17's figures in
runs/signoff.csv and documents.

Verdicts
--------

::

  signoff run signoff/ssbd.toml --release --out build/signoff_full
  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff run signoff/ssbd_eco.toml --release --out build/signoff_eco
  PASS  lock         2 of 2 items passed
  PASS  frozen       10 of 10 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/ssbd_meco.toml --release --out build/signoff_meco
  PASS  lock         2 of 2 items passed
  PASS  frozen       9 of 9 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd_meco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/ssbd_tall.toml --release --out build/signoff_tall
  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check compared the bench and the limits, ssbd_tall's among them,
with the locked copies, and the record check compared every recorded figure
with runs/signoff.csv, written by r17; each came out the same, so r17's
figures stand for r18. ssbd_tall's recorded figures::

  bench_cycles_per_candidate=1152 synth_cells=66449 die_area_um2=31268
  core_area_um2=29727 cell_area_um2=12218 wire_length_um=3.8211e+05
  power_mw=57.946 period_ns=1 setup_slack_ns=0.031934 hold_slack_ns=0.002111
  die_aspect=0.66683 logic_power_mw=21.897

Excerpts
--------

ssbd_tall's sign-off, check by check (build/signoff_tall, times left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      17 of 17 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ssbd_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its worst hold path, cand_credit in shift at FF (timing/shift/FF/hold.rpt;
times in ns, capacitance in fF). In shift the output's hold budget counts
from the clock arrival of the register that the effective constraints name
as the reference pin (the mean arrival), not from the clock pin::

  Startpoint: u_ctrl.u_candidates.cand_credit$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: cand_credit (output port clocked by clk)
  Path Group: clk
  Path Type: min
  
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    5.5823    0.0144    0.0058    0.0058 ^ clk (in)
       2   21.8381    0.0098    0.0124    0.0182 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       2   18.6899    0.0140    0.0296    0.0478 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   29.2562    0.0177    0.0196    0.0674 ^ clkbuf_leaf_1_clk/Y (BUFx16f_ASAP7_75t_SL)
       2   10.3401    0.0098    0.0212    0.0886 ^ clkbuf_leaf_3_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   15.3970    0.0114    0.0145    0.1031 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       1    0.5364    0.0068    0.0171    0.1202 ^ candidate_credit_clock5317/Y (BUFx4_ASAP7_75t_SL)
                      0.0068    0.0000    0.1202 ^ u_ctrl.u_candidates.cand_credit$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       1    1.2170    0.0130    0.0236    0.1438 v u_ctrl.u_candidates.cand_credit$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       2    5.3063    0.0078    0.0108    0.1546 v rebuffer7146/Y (BUFx6f_ASAP7_75t_SL)
       1   11.0012    0.0111    0.0056    0.1602 ^ _567_/Y (INVx8_ASAP7_75t_SL)
                      0.0132    0.0024    0.1626 ^ cand_credit (out)
                                          0.1626   data arrival time
  
                                0.0000    0.0000   clock clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    5.5823    0.0144    0.0058    0.0058 ^ clk (in)
       2   21.8381    0.0098    0.0124    0.0182 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       2   18.6899    0.0140    0.0296    0.0478 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   29.2562    0.0177    0.0196    0.0674 ^ clkbuf_leaf_1_clk/Y (BUFx16f_ASAP7_75t_SL)
       2   10.3401    0.0098    0.0212    0.0886 ^ clkbuf_leaf_3_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   15.3970    0.0114    0.0145    0.1031 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       2    6.5029    0.0077    0.0152    0.1183 ^ clkbuf_4_4__f_clk/Y (BUFx16f_ASAP7_75t_SL)
      12   23.0887    0.0145    0.0140    0.1324 ^ clkbuf_leaf_21_clk/Y (BUFx16f_ASAP7_75t_SL)
      22   12.9395    0.0125    0.0174    0.1498 ^ clkbuf_leaf_34_clk/Y (BUFx10_ASAP7_75t_SL)
                      0.0127    0.0007    0.1505 ^ u_capture.u_pointer.u_sync.stage1[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0100    0.1605   clock uncertainty
                                0.0000    0.1605   clock reconvergence pessimism
                                0.0000    0.1605   output external delay
                                          0.1605   data required time
  -------------------------------------------------------------------------------------
                                          0.1605   data required time
                                         -0.1626   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0021   slack (MET)

Layouts
-------

The synthesis netlists, final DEFs and final netlists of the base, the ECO,
the metal-only change and ssbd_tall are byte for byte those of r17 (MD5
compared file by file against r17's build folder).

Own scripts
-----------

The same as in r17, and all passed::

  SCAN PASS                       (base, ECO, metal-only and tall netlists)
  TARGETS PASS                    (all four layouts)
  XCHECK PASS                     (RTL, the metal-only netlist, the tall netlist)
  floorplan check: 0 failed (base and tall); rejects the bad layout: 41 failed
  HOLD BUFFERS PASS: 3,206 classified (base), 3,295 (tall)
  BANNED PASS (ECO, metal-only, tall); CHANGES PASS; METAL CHANGE PASS
  CR-1 runs: 12 of 12 pass on the patched RTL (both builds) and on the
  netlists of ssbd_meco and ssbd_tall; CR-1 CASE PASS on the released RTL
  (cr1_config and cr1_discard fail, the other ten pass)
  spare reach (tall): 40 groups, nearest group centre at most 19.9 um,
  median 9.6 um
  PIN ORDER PASS: 204 signal pins (all four views), Liberty views ordered
  slow > typical > fast at cand_credit
  bad cases rejected: cut scan chain, targets' bad layout, cut path report,
  bad hold-buffer netlist, banned-cell netlist, changed-cell layout, the
  kit update's bad layer and bad cell, netlist without the credit reset,
  metal-change layout

Nothing failed and nothing was skipped in the run. As in r17, ssbd_tall's
cand_credit shift hold at FF is +2.1 ps against the +10 ps target of the
specification (sign-off passes any hold slack of 0 or more and records the
figure). Not run here, as in r14 and
r17: the direct proof of the metal-only netlist against the patched RTL
(make meco-eq), which gives no answer. The deck's 66 of 330 windows, the
typical-only macro views and the missing antenna rules are as in r17.
