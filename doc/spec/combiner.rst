Combiner and back end
---------------------

The combiner (u_combiner) runs the back end of one candidate at a time. It
reads the candidate's tones from the tone buffer, combines them with the sums
of earlier occasions of the track, streams the combined SSS tones to the SSS
detector and the combined DMRS tones to the DMRS tester, tracks the residual
CFO, and returns the result fields to the control unit. The bit-accurate model
is model/ssbd_model/combiner.py.

Accumulator banks
~~~~~~~~~~~~~~~~~

Each bank is a two-clock register file (ssbd_rf_128x64) with both ports on
clk. A word holds one tone.

========= ===================== ========= ====================================
Instance  Contents              Words     Address
========= ===================== ========= ====================================
acc_ram0  SSS sums, s = 2       127       SSS index n (k = 56 + n)
acc_ram1  DMRS symbol 1, s = 1  60        m
acc_ram2  DMRS symbol 2, s = 2  24        m - 60
acc_ram3  DMRS symbol 3, s = 3  60        m - 84
========= ===================== ========= ====================================

Bits 23:0 hold I and bits 47:24 hold Q, both 24-bit two's complement. Bits
63:48 are written as zero. Here s is the symbol's distance from the PSS, which
sets its phase ramp. The DMRS banks are indexed by m, so their contents only
mean something for one N_ID, which is why they restart when N_ID changes.

Combine step
~~~~~~~~~~~~

Every SSS pass and every DMRS sweep computes, for each tone,

  A_new = sat24( rnd(P_old A_old) + rnd(P_tone Y) )

where A_old is the stored sum and Y the tone read from the tone buffer. The
phasors are

* P_old = exp(-j s 274 (T - T_bank)), which brings the stored sum from the total
  offset it was aligned to (T_bank) to the current one,
* P_tone = exp(-j s 274 (T - cfo)), which removes the ramp that is left on the
  new tone after the rotator has applied the packet's cfo.

T, T_bank and cfo are in units of 2 pi 2^-20 rad per sample, and 274 is the
symbol stride in samples at 7.68 Msps. Each phasor is 14-bit signed with
1.0 = 4096, from a CORDIC (below). A complex product uses three real
multipliers, k1 = c (a + b), k2 = a (d - c), k3 = b (c + d), with the phasor
c + jd on the narrow side, and rnd() adds 2^11 and shifts right by 12. A
product is exact before rounding, so each rotation has its own rounding.

Tones enter at the scale of the SSS tones: an SSS tone is the 16-bit value from
the tone buffer, and an 8-bit PBCH element is shifted left by 8. A full-scale
tone therefore fills 16 of the 24 bits, and 256 coherent full-scale occasions
are needed before a sum saturates.

================= ============= ===================================================
Output            Width         Value
================= ============= ===================================================
sss_re, sss_im    21            sat21((A_new + 4) >> 3), zero at the pad step
dmrs_re, dmrs_im  16            sat16((A_new + 128) >> 8)
================= ============= ===================================================

The SSS shift of 3 gives the 21-bit transform input that the SSS detector
needs to keep its lines from wrapping. The DMRS shift of 8 undoes the PBCH
scaling, so one occasion reaches the tester at its tone-buffer value and the
tester saturates only after 256 full-scale occasions.

When A_old is zero
~~~~~~~~~~~~~~~~~~

A_old is taken as zero, and the bank is not read, in these cases:

* the SSS bank, when the candidate starts a new combination: the
  new_combination flag, the first candidate after rst_n, and every detect-only
  or lost candidate, which detects on its own tones alone;
* the DMRS banks, in all of those cases and also when the decided
  N_ID = 3 N_ID(1) + N_ID(2) or the half-frame bit differs from the track's last
  update.

Write-back happens only in pass 2 of the SSS stream and in the last DMRS sweep,
and only for a candidate that is neither detect-only nor lost. Every pass and
every sweep therefore combines the same stored sums with the same tones, and
a one-shot candidate leaves the track exactly as it was. Pass 0 sees the
candidate's own tones just as passes 1 and 2 do, whatever the track holds.

Tone-buffer reads
~~~~~~~~~~~~~~~~~

The combiner reads the tone buffer through the map of the channel estimate
section. SSS tone n is read from bank A, address n mod 64, the low tone for
n < 64 and the high tone above. PBCH element k of symbol 1 is read from bank A,
address 64 + b, and of symbols 2 and 3 from bank B, addresses b and 64 + b,
with b = (k + 8) mod 64 and slot (k + 8) / 64. The pad step of each pass reads
nothing. SSS reads need sss_ready of the candidate's half and DMRS reads need
pbch_ready.

The SSS stream follows ssbd_sss_order, so step s carries the tone that the
transform expects at its input s. DMRS tone m is at subcarrier k = 4i + v of
its symbol, with v = N_ID mod 4 and i counted from 0 in each of the four runs
(symbol 1, symbol 2 below k = 48, symbol 2 from k = 192, symbol 3).

Residual-CFO tracker
~~~~~~~~~~~~~~~~~~~~

The tracker keeps the total offset T of the track (packet cfo plus residual),
with 7 fraction bits below the cfo unit (23 bits signed), and the totals that
the SSS sums and the DMRS sums are aligned to. The SSS combine uses T as it was
before the candidate, T0. A new combination sets T0 to the candidate's cfo.

After sss_done the tracker measures the angle of the SSS peak with the CORDIC
in vectoring mode, as a fraction of a turn in 18 bits. The SSS lies two
symbols after the PSS, so half the angle is the phase per symbol and
angle / 137 is the offset per sample. In the tracker's units this is

  d = (angle x 3827 + 2^11) >> 12      (3827 = 2^12 x 2^7 / 137)

and the update is T1 = sat23(T0 + ((d + 2^(g-1)) >> g)) with g = track_shift
(no rounding term for g = 0). The DMRS combine uses T1. The result reports
be_cfo = sat16(((T1 + 64) >> 7) - cfo).

The measurement is made on sums that are already aligned to T0, so it reads the
part of the offset that T0 still misses, and T1 converges to the true total,
not to half of it. A packet whose cfo already carries the correction leaves no
ramp on its tones, and P_tone derotates it by T - cfo only, which is near zero.
The model checks of the unit bench confirm both on simulated tracks:

* 3 kHz residual with a constant packet CFO settles to 410 units (3.0 kHz),
* +300 Hz and -5 kHz residuals settle within one unit,
* after the packet CFO takes up the correction, the residual goes to zero and
  the DMRS sums keep growing by equal steps (smallest step 0.98 of the largest).

A detect-only or lost candidate runs the same steps on a copy that starts at
T0 = cfo, and the copy is dropped at the end.

CORDIC
~~~~~~

The phasor generator has two iterative CORDIC engines, one for P_old and one
for P_tone, so a pair is made at once. Each has 18-bit x and y, an 18-bit angle
in turns, 13 steps of two cycles (shift, then add) and the start value
x = 9949 (2^14 over the CORDIC gain). The phasor's parts are the final x and
y plus 2, shifted right by two bits. A rotation beyond a quarter turn starts
from -x and half a turn less. The phase of symbol s is s x 274 x delta modulo
one turn (27 bits), rounded to 18 bits and negated. The first engine also
measures the SSS peak angle, and a zero peak gives angle zero. In
vectoring, a peak with a negative x starts from -x and -y at half a turn,
and a step turns clockwise and adds its angle when y is zero or positive.

Pipeline
~~~~~~~~

A step is issued in cycle 0 with its tone-buffer read. The loop from the bank
read to the write-back takes 8 cycles, which is the bound.

===== ======================================================================
Cycle Stage
===== ======================================================================
0     step issued, tone-buffer read
1     bank read (acc_re)
2     bank and tone-buffer data registered, A_old masked, PBCH lane selected
3     pre-adds a + b and y_re + y_im, phasor of the step's bank selected
4     partial products, phasor split into two unsigned 5-bit parts and a
      signed high part
5     products k1, k2, k3
6     rotated values, rounded
7     sum
8     saturated to 24 bits
9     write-back (acc_we), detector outputs registered
10    sss_valid or dmrs_valid
===== ======================================================================

The loop has no spare cycle left. Further stages can only go where they do
not delay A_old, for example in the P_tone Y branch, which is added at cycle
7, or in the phasor pre-adds, which could be held in the phasor banks.

Within a pass the addresses differ, so a read never meets a write of the same
word. Two assertions in ssbd_combiner_rotate check the loop: every bank read
that will be written back is tagged and must meet its write within 8 cycles,
and no bank is read and written at one address in one cycle. Two more in
ssbd_combiner check that no step is issued before its phasor bank is written.

Register enables
~~~~~~~~~~~~~~~~

The combiner's clock gate is open for the whole back end, but the rotate
stage carries a step only during the SSS and DMRS streams. On the workload run
the gate is open in 57% of the cycles and a step is live in 46% of them. We
therefore load each pipeline register only with the valid bit of the step
that it takes, and synthesis turns each enable into a register clock gate.
About 1,480 flip-flops then keep their clocks stopped between streams, which
is a power measure only.

============================================= ================================
Registers                                     Load enable
============================================= ================================
tag[0]                                        step_valid
tag[i], i = 1 to 8                            live[i-1]
a_re, a_im, y_re, y_im                        live[1]
pre-adds and phasor operands                  live[2]
partial products                              live[3]
products                                      live[4]
rotated values                                live[5]
sums                                          live[6]
saturated sums (write-back data)              live[7]
sss_first, sss_last, sss_pass, sss_re, sss_im live[8] and not tag[8].dmrs
dmrs_index, dmrs_re, dmrs_im                  live[8] and tag[8].dmrs
============================================= ================================

Every enable comes straight from a register, and the data paths are those of
the table above, so the loop and its timing are unchanged. The stream outputs
hold their last beat while their valid is low, and each stream holds while
the other one runs. As before, only beats with sss_valid or dmrs_valid carry a
defined value.

Back-end sequence
~~~~~~~~~~~~~~~~~

be_start loads the descriptor, be_half and be_lost, and busy stays high until
the cycle after be_done. The figures are measured by the unit bench with the
tone buffer ready at be_start and the SSS detector's latency of 151 cycles.

==================================================== ===========
Step                                                 Cycles
==================================================== ===========
SSS phasor pair (waits for sss_ready in parallel)    34
SSS stream, passes 0, 1, 2 back to back              384
pipeline and SSS detector, last step to sss_done     163
peak angle and tracker update                        37
symbol-1 phasor pair (banks 2 and 3 during the DMRS) 32
DMRS sweep, 144 tones, pipeline, tester (4 cycles)   162
second sweep (L_max = 8 with four correlators)       162
result                                               2
total, one sweep / two sweeps                        812 / 974
==================================================== ===========

Both fit the 1,152-cycle frame, but the two-sweep case leaves 178 cycles and
grows with the DMRS tester's latency.

DMRS sweeps
~~~~~~~~~~~

=============================== ========= ======================= ==========
Case                            Sweeps    dmrs_hyp_base           count
=============================== ========= ======================= ==========
lmax8 = 0                       1         4 half_frame            4
lmax8 = 1, 8 correlators        1         0                       8
lmax8 = 1, 4 to 7 correlators   2         0, then 4               4 each
=============================== ========= ======================= ==========

dmrs_first_sweep is high for the first sweep only, so the tester keeps the
best hypothesis over both. The second sweep starts after the first dmrs_done.
The result takes dmrs_hyp and dmrs_metric from the last dmrs_done. be_ssb is
dmrs_hyp with lmax8 = 1 and dmrs_hyp mod 4 with lmax8 = 0.

Result fields
~~~~~~~~~~~~~

be_done is a one-cycle pulse, with half_release of the candidate's half in the
same cycle. The fields hold until the next be_done.

=================== ================ ================= ==================
Field               Track candidate  Detect-only       Lost
=================== ================ ================= ==================
be_nid1, be_ssb     decided          decided           zero
metrics, be_cfo     measured         measured          zero
be_new_combination  SSS restart      1                 0
be_dmrs_restart     DMRS restart     1                 0
be_occasions        new count        1                 track count
=================== ================ ================= ==================

The occasion count of the track is 1 after a restart and otherwise grows by one
per track candidate, saturating at 127. A lost candidate is still run through
the whole sequence, so its half is released only when its tone words are done.

Reset
~~~~~

rst_n ends the track: the next candidate starts a new combination whatever its
flags, and the DMRS banks restart with it. A reset in mid-combine can leave
acc_ram0 partly written, which is harmless because the bank is not read again
before it is rewritten in full.

Trial synthesis
~~~~~~~~~~~~~~~

The unit alone, at the SS corner with the project's cell list and three Vt
flavours, a 1.0 ns clock with 30 ps of uncertainty and 300 ps at every port,
meets the clock by synthesis' layout estimate. The same run at 0.8 ns also
meets it with 4% more cells, so the stages have about 200 ps in hand at
1.0 GHz. Synthesis sizes cells only as far as the clock needs, and before
repair, without wires, the worst path misses by about 100 ps, so the figures
below are estimates until the block is placed.

============================== =========
Part                           Cells
============================== =========
rotate-and-add loop            8,486
phasor generator and CORDICs   2,421
tracker                        1,620
sequencer                      1,221
total (2,517 registers)        13,748
============================== =========

The loop's six multipliers hold most of the cells, which is about twice the
7,000 of the plan.

Verification
~~~~~~~~~~~~

The unit bench (tests/unit/combiner) drives the unit with a tone-buffer model
of the channel estimate's read port and replays detector responses that the
model computed. It compares every SSS and DMRS beat, every result field and the
four banks after each candidate bit for bit with the model, for 8 and 4
correlators. The candidates cover the first candidate after rst_n without the
new_combination flag, three track occasions, a detect-only candidate of
another cell between them, a lost candidate, an N_ID change and a half-frame
change, L_max = 8, a new combination, banks loaded near full scale, an rst_n
during the SSS passes, and a detect-only candidate after that. The bench also
checks that reads never come before the ready flags or touch the unwritten
words of bank B.

A lost enable of the table under Register enables changes no result, so
neither the model comparison nor the top-level bench would see it. The unit
bench therefore binds a hold check (combiner_hold_check) to the rotate stage,
which asserts that each group keeps its value across every edge at which its
enable is low. The runner also builds a copy whose SSS stream loads on DMRS
steps and passes only if the hold check rejects it.

The detector responses are replayed, not computed by the detectors' RTL, so
the unit bench does not check the detectors' latencies or their handshakes
beyond the port timing stated here.
