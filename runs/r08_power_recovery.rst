r08: power recovery trials
==========================

Release 1.0 (run r07) drew 25.78 mW of logic on the workload run, half of it
in the clock network and the registers' clock pins (doc/spec/power.rst). The
goal is at most 21.9 mW. We took the recovery in steps, each built by the
flow to a routed layout and judged by sign-off's power and slack checks
(`signoff run signoff/ssbd.toml --only power,slack -D flow=build/NAME`),
since only the workload run on the routed netlist gives the figure that the
goal reads. The trials are named p1 to p6 after their build folders.

Steps
-----

============ ======================================================= ========== ========= ========= ========= ==========
Trial        Change against the row above                            Logic (mW) Setup SS  Hold FF   Credit    Tree (mW)
                                                                                                     hold,
                                                                                                     shift FF
============ ======================================================= ========== ========= ========= ========= ==========
r07          release 1.0                                             25.78      +40.2     +11.7     +16.8     4.68
p1           FFT lines as circular buffers, FFT enables              24.48      +41.7     +3.5      +15.0     4.64
p2           combiner, SSS and DMRS enables, BUFx10 LVT tree         22.64      +37.0     +8.9      -1.2      3.77
p3a          BUFx16f SLVT trunk over BUFx10 LVT leaves, hold         23.25      +37.7     +14.3     +6.0      4.34
             margin 20 ps
p3b          as p3a with BUFx10 SLVT leaves                          23.18      +27.8     +12.9     +18.5     4.19
p4a          BUFx10 LVT tree, hold margin 18 ps, scan-enable         22.82      +38.8     +13.2     +1.0      3.77
             repair, credit branch target 240 ps
p4b          BUFx10 SLVT tree                                        22.79      +15.8     +11.3     +20.2     3.83
p5b          p4b with the pin branch at 135 ps, credit at 224 ps     (not run)  +39.4     +11.8     +14.4     (not run)
p6           chest and capture enables, FFT rotators' W = 1          21.37      +38.0     +11.9     +3.7      3.59
             bypass, outline derived again, p5b's tree
e1           p6 with the credit branch target at 232 ps              (not run)  +38.0     +11.9     +3.7      (not run)
e2           p6 with a BUFx16f SLVT trunk over the BUFx10 SLVT       21.50      +14.0     +13.2     +4.1      3.76
             leaves
e3           e2 with the pin branch at 118 ps, credit at 240 ps      (not run)  +39.1     +14.0     +17.2     (not run)
e4           e2 with the pin branch at 124 ps, credit at 236 ps      (not run)  +32.1     +13.1     +17.3     (not run)
============ ======================================================= ========== ========= ========= ========= ==========

Slack in ps. Setup SS is the worst func setup at SS (the credit output in
most rows), hold FF the worst internal hold at FF, credit hold the shift
mode's output hold of cand_credit at FF. The tree column is the tree and
macro clock buffers from sign-off's per-instance power. p3a, p3b and p6 ran
sign-off before the scan-enable repair of p4a had merged, so their shift
hold figures for scan_en are not comparable and are left out.

What each step showed
---------------------

* p1: the FFT's lines of 16, 8 and 4 words had moved every word on every
  cycle. As rings with one written word per cycle the FFT fell from 8.64 to
  7.73 mW. Hold fell to +3.5 ps at FF on a scan path from the capture
  rotator into the channel estimate, whose clocks come through different
  unit gates; the flow's hold margin of 15 ps was not enough after detailed
  routing.
* p2: the combiner's rotate pipeline, the SSS candidate chain and squarers
  and the DMRS metric took enables, and the SSS lines of 16, 8 and 4 became
  rings. The BUFx10 LVT tree took the tree buffers from 4.64 to 3.77 mW.
  But the credit register's shift hold against the mean arrival fell to
  -1.2 ps: the LVT tree's insertion delay shrinks more from SS to FF than
  the credit branch does, so the window between func setup and shift hold
  closed by about 17 ps.
* p3a and p3b: a BUFx16f trunk over BUFx10 leaves restored the window but
  cost 0.4 to 0.6 mW in the trunk, and the hold margin of 20 ps nearly
  doubled the hold buffers (9,095 against 5,197).
* p4a and p4b: with the whole tree BUFx10, SLVT costs no more than LVT
  (3.83 against 3.77 mW) and keeps the window (+30.3 ps setup, +20.2 ps
  hold). p4b's +15.8 ps came from the pin registers' branch at 106 ps, whose
  hold padding into the candidate FIFO ran out of cycle; p5b's branch at
  135 ps gave +39.4 ps.
* p6: the channel estimate's equalizer, multiplier and scaling registers
  load only on used tones, the capture rotator's table and coefficient
  stages only on a changed angle, and the FFT rotators hold their multiplier
  registers for W = 1 (26%, 30% and 44% of the samples). The cell area rose
  to 53.4% of the old core, so the outline was derived again at 52% (die
  216.702 x 144.450 um, 31,303 um2). Logic power is 21.37 mW, under the
  goal. The whole sign-off passed but for the record check, which compares
  with release 1.0's figures. The credit register's shift hold came out at
  +3.7 ps at FF, under the closed design's +10 ps target: the larger die and
  the later mean arrival of the register-gated flip-flops narrowed the
  window again.

* e1 to e4: p6 missed the closed design's +10 ps of hold at FF only on the
  credit register's shift output. Its branch could not move later in e1,
  since one more BUFx10 in series would have passed the 232 ps target. With
  the BUFx16f trunk of e2 the window between func setup and shift hold
  opened from 44 to 58 ps (setup plus hold scaled to SS), for 0.13 mW, but
  the pin registers' inputs fell to +14 ps, because their branch at 127 ps
  needed more hold padding. e3 set the targets to 118 ps for the pin branch
  and 240 ps for the credit branch, which the tree stage met at 107 and
  225 ps (its own estimates): +39.1 ps setup, +14.0 ps
  hold and +17.2 ps of credit shift hold, every closed-design target met.
  e3's settings are the release's (commit dfe4792).

What did not work
-----------------

* Enables on the FFT's unit registers and rotator data on valid alone: 88%
  of the frame is valid, so the register gates cost as much as they saved.
* An enable on the SSS power register made synthesis miss its clock and
  relax the whole netlist; it was taken out.
* An enable on the capture rotator's stage-5 coefficient cost 7 ps of setup
  on the partial products; it was taken out.
* A BUFx16f trunk (p3a, p3b): +0.4 to +0.6 mW for a window that BUFx10
  SLVT also gives.

Not run on the trials
---------------------

p1 to p5 and e1 to e4 ran only the power and slack checks (e1, e3 and e4
slack alone). p6 ran the whole sign-off at commit d47a037. The adopted
settings were then signed off from a clean checkout (run r09).
