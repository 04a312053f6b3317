Channel estimate and tone buffer
--------------------------------

The channel estimate unit (u_chest) takes the FFT's bins of each candidate,
forms a channel estimate from the PSS of symbol 0, equalizes the SSS tones and
all 576 PBCH elements of symbols 1 to 3, and writes them into the tone buffer.
The combiner reads the tone buffer through a two-cycle read port. All PBCH
elements are kept, because the DMRS positions depend on N_ID mod 4, which is
known only after the SSS decision.

============================ ===================================================
Module                       Function
============================ ===================================================
ssbd_chest                   input registers, tone decode, multiplier sharing,
                             scaling, word assembly, tone buffer, ready flags
ssbd_chest_pss               PSS sign of tone n for the sector
ssbd_chest_estimate          sub-band sums, mantissas, power, phase slope,
                             extension, exponent and the held exponent
ssbd_chest_cordic            serial CORDIC, phase-slope sum to unit phasor
ssbd_chest_cmul              complex product a conj(b), 18 by 12 bits,
                             three cycles
============================ ===================================================

Ports
~~~~~

============== ===== ===== ======================================================
Port           Dir   Width Function
============== ===== ===== ======================================================
desc0, desc1   in    cand  descriptor of each half: sector, new_combination,
                           detect_only
fft_valid      in    1     a bin this cycle
fft_bin        in    8     natural bin index
fft_tag        in    3     {half, symbol}
fft_re, fft_im in    18    bin value
tb_rd_*        both  79    read port, see below
sss_ready      out   2     see below
pbch_ready     out   2     see below
half_release   in    2     see below
be_start,      in    1     dispatch to the back end and its lost flag, which
be_lost                    commit the held exponent (held-exponent fix only)
busy           out   1     from the first PSS bin of a candidate until its last
                           tone word is written
============== ===== ===== ======================================================

The descriptor of half h must hold from the first to the last bin of symbol 0
of a candidate on that half. Sector 3 marks a bad candidate, which is never
started, and reads as sector 0.

Tones and FFT groups
~~~~~~~~~~~~~~~~~~~~

SSB subcarrier k (0 to 239) is FFT bin (k + 136) mod 256. The FFT delivers the
bins of a symbol in bit-reversed order, so output t of a block is bin
bitrev8(t). Four consecutive outputs form a group g (0 to 63) and hold the bins
b, b + 128, b + 64 and b + 192, in that order, where b = bitrev6(g). The four
bins of a group carry the subcarriers below, in order of k:

===== ========= ========== =====================================
Slot  Bin       k          Present
===== ========= ========== =====================================
0     b + 128   b - 8      b >= 8
1     b + 192   b + 56     always
2     b         b + 120    always
3     b + 64    b + 184    b <= 55
===== ========= ========== =====================================

A subcarrier k therefore lies in group word address b = (k + 8) mod 64 and in
slot s = (k + 8) / 64 (integer division). Every group carries exactly two SSS
tones in symbol 2, n = b and n = b + 64 (SSS index n = k - 56), except group
b = 63, whose second tone (k = 183) is not an SSS tone. Symbol 2 carries PBCH
in slots 0 and 3 of groups b = 8 to 55 only.

Channel estimate
~~~~~~~~~~~~~~~~

The PSS tones (symbol 0, k = 56 to 182) are multiplied by d_PSS(n) of the
candidate's sector (3GPP TS 38.211 section 7.4.2.2), which is real, and summed
in 16 sub-bands of eight tones, j = n / 8. Sub-band 15 has seven tones. The 16
complex sums (22-bit I and Q) are held in flip-flops. In SSB terms sub-band j
covers k = 8 (j + 7) to 8 (j + 7) + 7, so the equalizer sees 30 bands of
eight subcarriers, k / 8 = 0 to 29, of which bands 7 to 22 are measured.

When the last PSS bin (bin 255) has been added, the estimate runs a fixed
sequence of 90 steps:

======= ======================================================================
Steps   Action
======= ======================================================================
0-15    OR of the one's-complement magnitudes (x XOR sign) of every sum
16      mantissa shift sh = max(0, L - 10), L the position of that OR's
        leading one
17-48   band j: mantissa M_j = S_j >> sh (12 bits), written over S_j; the
        multiplier forms M_j conj(M_j) and M_j conj(M_(j-1))
52      power P = sum of M_j conj(M_j) (28 bits) and the slope sum
        D = sum over j = 1..15 of M_j conj(M_(j-1)) (28 bits) are complete
53-55   own exponent, tone shift, CORDIC start
55-66   twelve CORDIC steps turn D into the unit phasor w of its angle
67-89   bands 6 down to 0 become H_(j+1) conj(w), bands 23 to 29 H_(j-1) w,
        three steps apart, rounded half up at 2^-10 and saturated to 12 bits
======= ======================================================================

Counted from the cycle in which the last PSS bin is on fft_valid, step 0 is
cycle 3 and the last band is written at the end of cycle 92. Symbol 1's first
bin follows in cycle 129 by the frame schedule and reads its band in cycle
131, so 38 cycles are spare. An assertion checks that no symbol 1 to 3 tone
reaches the multiplier while the estimate runs.

The CORDIC first brings D to at most 16 bits of magnitude by the shift
max(0, L_D - 15), with L_D the leading one of the OR of its one's-complement
magnitudes. A vector with a negative real part is turned by 90 degrees, and
the phasor starts at (0, 622) or (0, -622) instead of (622, 0). In step i
(0 to 11) the vector is turned towards the real axis by atan(2^-i) and the
phasor the other way, with arithmetic right shifts. 622 is 2^10 divided by
the gain of twelve steps, so the phasor's magnitude is about 1,024.

Exponent
~~~~~~~~

Equalized tones scale with the square of the input level. The unit therefore
scales them by 2^-E against Y conj(S), where E comes from the power of the
estimate:

  E_own = lp + 2 sh - 11

with lp the position of the leading one of P (0 for P = 0). The exponent in
use for a candidate follows its flags:

===================================== =================== =====================
Candidate                             Exponent used       Held exponent after
===================================== =================== =====================
detect_only                           E_own               unchanged
lost (in the FIFO or under its read   by its other flags  unchanged
watch)
new_combination, or none held since   E_own               E_own
rst_n, and not detect_only
any other                             held                unchanged
===================================== =================== =====================

A candidate's tones are equalized before the control unit knows whether its
window survived its read, so the estimate keeps E_own pending and holds it
only when the candidate is dispatched to the back end with be_lost low
(be_start, be_lost). The dispatch comes before the next candidate's own
exponent step, which an assertion checks. A lost candidate therefore leaves
the held exponent and its valid bit as they were, and after rst_n they stay
invalid until a candidate that is not lost holds its own. This is the
held-exponent fix (eco/held_exponent/), which ssbd_feco, ssbd_tall and
ssbd_fast carry. The released RTL of ssbd, ssbd_eco and ssbd_meco holds E_own
at the exponent step, so there a candidate lost under its read watch sets the
held exponent.

A PBCH product Y conj(M) is shifted right by q = clamp(E - sh, 0, 31) and an
SSS product by max(q - 8, 0), so the SSS tones sit 2^8 above the PBCH scale.
With E_own, an equalized QPSK element has a magnitude of 16 to 32 LSB at 8
bits and an SSS tone 4,096 to 8,192 at 16 bits, whatever the input level. A
later occasion of the same combination at another level keeps the held
exponent, so its tones move with its level and can saturate.

Equalization
~~~~~~~~~~~~

Each SSS tone and PBCH element Y of symbols 1 to 3 is multiplied by the
conjugate of its band, M = H(k / 8), and scaled:

  Z = sat((((P << 1) >> shift) + 1) >> 1),   P = Y conj(M)

which rounds half up. sat limits to 16 bits for SSS tones and 8 bits for PBCH
elements. The products are exact (31 bits). The multiplier is shared with
the estimate, which uses it only between symbols 0 and 1.

Tone-buffer map
~~~~~~~~~~~~~~~

Half h of the tone buffer uses two macros: bank A is tone_ram(2h) and bank B
is tone_ram(2h + 1), so tone_ram0 and tone_ram1 form half 0 and tone_ram2 and
tone_ram3 form half 1. A word holds one group. Every word is written once,
whole, from a staging register, in the cycle after the group's last bin leaves
the scaling stage.

===== ========= ========== ========================================= =======
Bank  Address   Symbol     Contents                                  Words
===== ========= ========== ========================================= =======
A     b         2          SSS tones n = b (low) and n = b + 64      64
                           (high), 16-bit I and Q
A     64 + b    1          PBCH slots 0 to 3, 8-bit I and Q          64
B     b         2          PBCH slots 0 and 3, 8-bit I and Q,        48
                           written for b = 8 to 55 only
B     64 + b    3          PBCH slots 0 to 3, 8-bit I and Q          64
===== ========= ========== ========================================= =======

Bank B addresses 0 to 7 and 56 to 63 are never written and hold stale data.
The SSS word of group b = 63 holds zero in its high tone.

Bit fields of an SSS word (bank A, address b):

========= ==============================================
Bits      Field
========= ==============================================
15:0      I of SSS tone n = b (k = b + 56)
31:16     Q of SSS tone n = b
47:32     I of SSS tone n = b + 64 (k = b + 120)
63:48     Q of SSS tone n = b + 64, zero for b = 63
========= ==============================================

Bit fields of a PBCH word (slot s holds k = 64 s + b - 8):

============== ==============================================
Bits           Field
============== ==============================================
16s+7:16s      I of slot s
16s+15:16s+8   Q of slot s
============== ==============================================

All fields are two's complement. A slot that carries no PBCH element (the
absent slots of the group table, and slots 1 and 2 of symbol 2) holds zero.

As an example, DMRS tone m of symbol 1 sits at k = 4m + v (v = N_ID mod 4), so
it is read from bank A address 64 + ((4m + v + 8) mod 64), slot
(4m + v + 8) / 64.

Read port
~~~~~~~~~

============ ===== ===== ===================================================
Signal       Dir   Width Function
============ ===== ===== ===================================================
tb_rd_en     in    1     read one word in this cycle
tb_rd_half   in    1     tone-buffer half
tb_rd_bank   in    1     0: bank A, 1: bank B
tb_rd_addr   in    7     word address in the bank
tb_rd_data   out   64    the word, valid in the second cycle after tb_rd_en
============ ===== ===== ===================================================

A read in cycle n reaches the macro at the edge that ends cycle n, the macro's
output is registered at the next edge, and tb_rd_data holds the word from
cycle n + 2 until the edge after the next read's data. A read may be issued in
every cycle.

The tone buffer has no arbitration. A read must never address a macro that is
written in the same cycle, and the schedule keeps them apart: the combiner
reads bank A of a half while bank B of that half may still take symbol-3
words, and the other half is written by the next candidate. An assertion
checks this. A read that collides with a write returns stale data.

Ready flags
~~~~~~~~~~~

============ ===== ===== ===================================================
Signal       Dir   Width Function
============ ===== ===== ===================================================
sss_ready    out   2     bit h: every SSS and symbol-1 word of half h written
pbch_ready   out   2     bit h: every word of half h written
half_release in    2     bit h, one-cycle pulse: the back end is done with
                         half h
============ ===== ===== ===================================================

sss_ready[h] rises in the cycle after the last SSS word of half h is written,
and pbch_ready[h] in the cycle after the last symbol-3 word. Both fall in the
cycle after half_release[h]. A candidate must not start on half h while
either flag of that half is set.

Pipeline and reset
~~~~~~~~~~~~~~~~~~

A group's last bin on fft_valid in cycle n has its word written in cycle
n + 8, after the input, decode, operand, two product, shift, rounding and
staging registers. The last symbol-3 word of a candidate is therefore written
while the next candidate's PSS bins are already being summed, which the
estimate allows because the bands of a candidate are last read three cycles
after its last bin.

rst_n clears the valid flags of the pipeline, the estimate's sequencer, both
ready flags of each half, the count of open candidates and the valid bit of
the held exponent (and, with the held-exponent fix, its pending commit), so
the first candidate after reset sets a new exponent.
Words already in the tone buffer are kept and are not marked ready.

Register enables
~~~~~~~~~~~~~~~~

In each 1,152-cycle frame the unit uses 127 PSS tones of symbol 0 and 703
SSS and PBCH elements of symbols 1 to 3, and the multiplier forms 45
products for the estimate. The other bins, the gap after symbol 0 and the
cycles in which only the tone buffer is read would load values that nothing
reads. The registers below therefore load only when their value is used,
for power. Synthesis turns each enable into register clock gates, so the
registers see no edge while they hold and the multiplier, shifter and
rounding logic behind them stay still.

====================================== ==============================================
Registers                              Loaded when
====================================== ==============================================
pss_first, pss_last, pss_band, pss_re, in_valid and a PSS tone
pss_im, pss_new, pss_detect
eq_tone                                in_valid and symbol 1 to 3
eq_band, eq_re, eq_im                  in_valid and an SSS or PBCH element
u_cmul operands                        est_request, or eq_valid and use_tone
u_cmul partial products                the operands loaded at the edge before
                                       (operands_valid)
u_cmul product                         the partial products loaded at the edge
                                       before (partial_valid)
product_tone[0], [1], [2], shift_tone  eq_valid, product_valid[0], [1], [2]
halves_re, halves_im                   product_valid[2] and use_tone
out_tone, out_sss, out_pbch            shift_valid
====================================== ==============================================

Note that eq_tone also loads for bins without a tone, because their slots
write zero. A register that holds keeps a stale value, which no output
shows, because words are assembled only from valid tones and the estimate
reads the product only in the cycles that its tags mark. In the workload
run the enables stop 36% of the multiplier's edges and 89% of the PSS
registers'.

Verification
~~~~~~~~~~~~

The model (ssbd_model.chest) takes a candidate's four symbols of bins in
natural order, its sector and flags and the held exponent, and returns the
words of one tone-buffer half, the equalized tones and the estimate. The unit
testbench feeds its vectors on the frame grid, with candidates back to back on
alternating halves, reads bank A of each half once sss_ready rises (while bank
B still takes symbol-3 words) and bank B once pbch_ready rises, and compares
every written word bit for bit. Its vector sets are:

========= =================================================================
Set       Candidates
========= =================================================================
levels    clean, 0 to -36 dBFS, one near the 18-bit FFT limit, timing errors
          of 0 to 2 samples, every sector
noisy     SNR -3 to 20 dB, one to four paths, timing errors of -2 to 2
          samples, down to -30 dBFS
held      the first candidate after reset without new_combination, held
          exponents over level changes of +12 and -12 dB, a candidate cut
          by rst_n during its symbol 3 (its bank A is checked, its ready
          flags must be clear after the reset, and the next candidate's
          first bin comes in the first cycle after it), a detect_only
          candidate, a new combination
========= =================================================================

The bench also asserts that every register of the table above holds in
every cycle in which it is not loaded (tests/unit/chest/chest_hold.sv), so
an enable that is lost fails the unit run although the words stay right.

Here 0 dBFS is a tone magnitude of 2 x 32,768 / sqrt(240) (about 4,230) at
the FFT output, the level of an SSB whose 240 subcarriers carry the power of a
full-scale sine at the FFT's input. A model check holds the mean 8-bit PBCH
magnitude at 16 to 17 LSB from 0 to -36 dBFS, and the DMRS sum within 0.1 dB
for timing errors of one and two samples.

Synthesis
~~~~~~~~~

Trial synthesis at the SS corner (all three Vt, the flow's cell exclusions,
every register kept) gives 11,727 cells with the four macros, 2,303 of them
registers and 9% of them SLVT, and meets 1.0 GHz by the synthesis layout
estimate with 2 ps to spare. Timed with ideal clocks before repair, the first
product stage of the multiplier misses by up to 58 ps. The registers dominate: the sub-band sums (704 bits, which also hold
bands 7 to 22), the 14 outer bands (336 bits) and the 128-bit staging words
each cost a load multiplexer, because the kit has no enable flip-flop.
