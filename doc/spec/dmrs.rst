DMRS tester
-----------

The DMRS tester (u_dmrs) finds the SSB index hypothesis i_SSB-bar from the 144
combined PBCH DMRS tones. It has CORRELATORS correlators (4 to 8, the block's
DMRS_CORRELATORS), one per hypothesis. A sweep tests up to CORRELATORS
hypotheses on one pass of the tones, so with four correlators and L_max = 8
the combiner runs two sweeps, with bases 0 and 4.

The reference sequence is that of 3GPP TS 38.211 section 7.4.1.4,
r(m) = ((1 - 2 c(2m)) + j (1 - 2 c(2m + 1))) / sqrt(2) for m = 0 to 143, with
the Gold sequence c of section 5.2.1 (N_c = 1,600) and

  c_init = 2^11 (i + 1)(floor(N_ID / 4) + 1) + 2^6 (i + 1) + (N_ID mod 4)

for hypothesis i. A correlator forms the complex sum of conj(r(m)) y(m) over
the 144 tones, without the factor 1/sqrt(2), and the tester keeps the
hypothesis with the largest squared magnitude.

============================ ===================================================
Module                       Function
============================ ===================================================
ssbd_dmrs                    sweep control, c_init, x1 register, tone line,
                             metric read and best hypothesis
ssbd_dmrs_advance            x2 register 1,600 steps after c_init
ssbd_dmrs_correlator         x2 register and the complex sum of one hypothesis
ssbd_dmrs_power              squared magnitude, two cycles
============================ ===================================================

Ports
~~~~~

================= ===== ===== ===================================================
Port              Dir   Width Function
================= ===== ===== ===================================================
dmrs_start        in    1     one-cycle pulse: a sweep starts, with the fields
                              below
dmrs_nid          in    10    N_ID = 3 N_ID(1) + N_ID(2), 0 to 1,007
dmrs_hyp_base     in    3     first hypothesis of the sweep
dmrs_hyp_count    in    4     hypotheses of the detection, 4 or 8
dmrs_first_sweep  in    1     the sweep starts a detection and clears the best
dmrs_valid        in    1     a tone this cycle
dmrs_index        in    8     m of the tone, 0 to 143 in order
dmrs_re, dmrs_im  in    16    combined tone
dmrs_done         out   1     one-cycle pulse after each sweep
dmrs_hyp          out   3     best i_SSB-bar so far
dmrs_metric       out   24    its metric
busy              out   1     from dmrs_start until dmrs_done, both included
================= ===== ===== ===================================================

A sweep tests hypotheses dmrs_hyp_base to dmrs_hyp_base +
min(dmrs_hyp_count, CORRELATORS) - 1, and never one above 7. Its 144 tones
follow dmrs_start, in order of m, the first one in the next cycle or later,
with any number of idle cycles between them. The tone with dmrs_index = 143
ends the sweep. dmrs_start must not come while a sweep runs, and tones only
inside a sweep; two assertions check this.

dmrs_done is high in the cycle CORRELATORS + 6 after the last tone. With the
tones in consecutive cycles from the cycle after dmrs_start, that is cycle
150 + CORRELATORS after it (154 with four correlators, 158 with eight).
dmrs_hyp and dmrs_metric are valid from the cycle of dmrs_done and hold until
a later sweep finds a better hypothesis or a new detection's first result.
They have no reset.

Gold sequence
~~~~~~~~~~~~~

Stepping the x2 register 1,600 times is a linear map of its 31 bits, so the
state x2(1600) to x2(1630) is a constant 31 by 31 GF(2) matrix applied to
c_init. ssbd_dmrs_advance holds the matrix, one row per state bit, as the
parity of the row AND c_init. The x1 register starts from a fixed value, which
is x1(1600) to x1(1630) = 0x5e485840 (bit i is x1(1600 + i)). The constants are
computed by ssbd_model.dmrs from the recurrences of section 5.2.1.

The terms of c_init never overlap (bits 0 and 1, 6 to 9, and 11 to 21), so
c_init is the 4 by 8-bit product (i + 1)(floor(N_ID / 4) + 1) next to
(i + 1) and N_ID mod 4, with no adder. One matrix serves every correlator:
correlator k holds its register from cycle k + 3 after dmrs_start. A tone line of
CORRELATORS stages after the input registers delays the tones by one more
cycle per correlator, so correlator k sees tone m k cycles after correlator 0
and never before its register is loaded. Each register moves two steps per
tone, for c(2m) and c(2m + 1).

Correlation
~~~~~~~~~~~

With a = 1 - 2 c(2m), b = 1 - 2 c(2m + 1) and the tone y, a correlator adds
conj(a + jb) y. The tone line carries s = y_re + y_im and d = y_re - y_im
(17 bits), so that each correlator only adds or subtracts one of them in each
part:

============= ========== ==========
Case          Real part  Imag part
============= ========== ==========
a = b         a s        -a d
a = -b        a d        a s
============= ========== ==========

The sums are 25 bits, which holds 144 tones of 16 bits.

Metric
~~~~~~

After the last tone, the sums of correlators 0 to CORRELATORS - 1 are read in
turn, one per cycle, each as soon as it is final. A sum is shifted right by 4
bits (arithmetic) and squared:

  power = (S_re >> 4)^2 + (S_im >> 4)^2         (41 bits)

A hypothesis of the sweep becomes the best when the best is empty (after
dmrs_first_sweep) or when its power is larger than the best power, so a tie
goes to the lower i_SSB-bar, and the first sweep of a detection holds the
lower bases. The metric is

  dmrs_metric = min(power >> 16, 2^24 - 1)

which is about the squared magnitude of the sum of conj(r(m)) y(m), divided
by 2^23. Sixteen-bit tones at full scale give at most about 2.7 x 10^6, so the
limit is not reached. The comparison uses the 41-bit power, not the metric.

Register enables
~~~~~~~~~~~~~~~~

The metric pipeline is busy for four to eight cycles of a sweep, but read_re
and read_im used to follow the sum under read_index on every cycle, and that
sum moves with every tone. The six partial squares of ssbd_dmrs_power then
toggled in 98% of the tester's enabled cycles for nothing. We now load
read_re, read_im and read_hypothesis with reading, square_hypothesis and the
partial squares with read_valid, and power_hypothesis and the power with
square_valid. Synthesis turns each enable into a register clock gate. This is
a power measure only, and the results are unchanged.

Reset
~~~~~

rst_n clears the sweep and load flags, the tone line's valid bits, the metric
pipeline's valid bits, dmrs_done and the best's empty flag. The Gold registers,
sums and outputs keep their values, and a sweep started after reset loads
what it uses.

Verification
~~~~~~~~~~~~

The model (ssbd_model.dmrs) runs the sequences through the advanced registers
as the RTL does, and its sequences equal those of the reference generator for
every hypothesis. The unit testbench is built for four and for eight
correlators. Each set has 13 detections: N_ID mod 4 = 0 to 3, L_max of 4 and 8,
true hypotheses 0 to 7, tone magnitudes from 0 (a tie of all hypotheses) to
full scale, SNR per tone from -8 dB to none, phase ramps, a first tone in the
cycle after dmrs_start or up to 14 cycles later, and random idle cycles
between tones. With four correlators the 8-hypothesis detections run as two
sweeps. Every dmrs_done is checked for hypothesis and metric against the
model, for being one cycle long, and busy is checked through each sweep. One
more sweep is cut by rst_n after tone 70, must give neither busy nor
dmrs_done in reset, and the next detection starts in the first cycle after
the reset.

A lost enable of the metric pipeline changes no result, so the bench binds a
hold check (dmrs_hold_check) that asserts that those registers keep their
values across every edge at which their enable is low. The runner also builds
a copy whose metric read loads on every cycle and passes only if the hold
check rejects it.

Synthesis
~~~~~~~~~

Trial synthesis at the SS corner (all three Vt, the flow's cell exclusions,
every register kept):

============ ======= ========== ===============================================
Correlators  Cells   Registers  1.0 GHz by the synthesis layout estimate
============ ======= ========== ===============================================
4            4,793   882        met, 10 ps to spare
8            7,475   1,354      met, 1 ps to spare
============ ======= ========== ===============================================

A correlator costs about 670 cells. Timed with ideal clocks before repair,
the first stage of the squared magnitude misses by up to 38 ps.
