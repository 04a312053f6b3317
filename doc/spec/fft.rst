FFT
---

The FFT unit (u_fft) transforms each 256-sample block from the capture unit
into its 256 bins, one sample in and one bin out every cycle. It is a radix-2^2
single-delay-feedback pipeline of eight butterfly stages with a twiddle
rotation after the second, fourth and sixth. It computes the forward transform

  X[k] = sum over n of x[n] exp(-j 2 pi n k / 256)

and delivers the bins in bit-reversed order, scaled by 2^-7.

Ports
~~~~~

=========== ===== ===== ==========================================================
Port        Dir   Width Function
=========== ===== ===== ==========================================================
in_valid    in    1     a sample this cycle
in_first    in    1     sample 0 of a block, with in_valid
in_tag      in    3     tag of the block, sampled with in_first
in_re       in    16    I of the sample, two's complement
in_im       in    16    Q of the sample
out_valid   out   1     a bin this cycle
out_bin     out   8     natural index of the bin, bitrev8 of its position t
out_tag     out   3     tag of the block that the bin belongs to
out_re      out   18    I of X[out_bin] times 2^-7, rounded as below
out_im      out   18    Q of X[out_bin] times 2^-7
busy        out   1     a valid sample is inside the pipeline
=========== ===== ===== ==========================================================

A block is 256 cycles with in_valid high, the first with in_first. Blocks
either follow each other directly or are separated by at least 128 cycles with
in_valid low. The frame schedule gives both cases.

Output t of a block (t = 0 to 255) is bin bitrev8(t), so bins b, b + 128,
b + 64 and b + 192 leave in four consecutive cycles. out_valid is high for
exactly the 256 outputs of each block, and out_tag holds the block's in_tag
for all of them.

Pipeline
~~~~~~~~

Each butterfly stage has a delay D and a feedback line of D words. For the
first D samples of every 2D the stage writes its input into the line and
sends the line's output on. For the second D it adds the line's output and
the input, sends the sum on, and writes the difference into the line, which
sends it on D cycles later. The second stage of each radix-2^2 pair first
multiplies its input by -j in the last quarter of every 4D samples. This swaps
the input's I and Q and the sign of one sum, so it needs no adder.

After the stages with delays 64, 16 and 4 the stream is multiplied by a
twiddle W = exp(-j 2 pi e / 256). At stream position t the exponent is:

============= ======================================================
Rotation      Exponent e
============= ======================================================
after D = 64  (t mod 64) (t7 + 2 t6)
after D = 16  4 (t mod 16) (t5 + 2 t4)
after D = 4   16 (t mod 4) (t3 + 2 t2)
============= ======================================================

where ti is bit i of t. Each stage counts the position of its input in the
block. The counter restarts at the block's first sample and otherwise runs
on, so a stage goes on sending the previous block's differences while the
input is idle. A gap of less than 128 cycles would restart the first stage's
counter before its line is empty, which is why the schedule never has one.

Stages, words and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~

Widths are of I and of Q each. A butterfly output and its line are one bit
wider than the butterfly input, so no butterfly can overflow. Bits are
dropped only by rounding at the three rotations and at the output.

===== ====== ================================= ===== ====== =============
Stage Delay  Line storage, bits used           In    Out    Scaling after
===== ====== ================================= ===== ====== =============
1     128    fft_line128 (ssbd_rf_128x64), 34  16    17
2     64     fft_line64 (ssbd_rf_64x64), 36    17    18     rotation, 1/2
3     32     fft_line32 (ssbd_rf_32x46), 38    18    19
4     16     flip-flops, 16 x 40               19    20     rotation, 1/2
5     8      flip-flops, 8 x 40                19    20
6     4      flip-flops, 4 x 42                20    21     rotation, 1/4
7     2      flip-flops, 2 x 40                19    20
8     1      flip-flops, 1 x 42                20    21     output, 1/8
===== ====== ================================= ===== ====== =============

The rotations have 18, 20 and 21-bit inputs and 18, 19 and 19-bit outputs.
The total scale is 2^-1 x 2^-1 x 2^-2 x 2^-3 = 2^-7, so
out = round(X[k] / 128) up to the internal rounding.

The widths follow from the largest component a full-scale input can give.
Before the first rotation only signs and swaps apply, so stage s gives at most
2^(15+s) in either direction, which the word holds exactly (for example
-65,536 from stage 1 for two samples of -32,768). After a rotation the bound
is the magnitude, sqrt(2) 2^(15+s) times the scale so far, which leaves about
half a bit of headroom in every later word:

============== ========== ============ ==========
Point          Bound      Word limit   Headroom
============== ========== ============ ==========
rotation 1     92,682     131,071      1.41
stage 4        370,728    524,287      1.41
rotation 2     185,364    262,143      1.41
stage 6        741,455    1,048,575    1.41
rotation 3     185,364    262,143      1.41
stage 8        741,455    1,048,575    1.41
output         92,682     131,071      1.41
============== ========== ============ ==========

The largest output that the model gives for any bin, with every input sample
at a corner chosen to push that bin's I or Q as far as it goes, is 83,438.

The 32-deep line holds 19-bit I and Q in the 46-bit macro, inside its limit of
23 bits. The unused high bits of each macro word are written as zero and not
read.

Twiddles and rounding
~~~~~~~~~~~~~~~~~~~~~

A twiddle word is 14-bit two's complement with 1.0 = 4,096, so W = 1 is exact.
The table holds one quarter wave, C(r) = floor(4096 cos(2 pi r / 256) + 0.5)
and S(r) = C(64 - r) for r = 0 to 63, with C + S and C - S beside them. The
exponent e = 64q + r is folded by quadrant q:

========== ========== ==========
Quadrant   wr         wi
========== ========== ==========
0          C(r)       -S(r)
1          -S(r)      -C(r)
2          -C(r)      S(r)
3          S(r)       C(r)
========== ========== ==========

The product (a + jb)(wr + j wi) uses three real multipliers:

  k1 = wr (a + b),  k2 = a (wi - wr),  k3 = b (wr + wi)

  re = k1 - k3,  im = k1 + k2

These are exact, so the unit computes a wr - b wi and a wi + b wr without
error before rounding. Each product is formed in two cycles: three partial
products, on the twiddle's unsigned bits 4 to 0 and 9 to 5 and its signed bits
13 to 10, then their sum. wr + wi and wi - wr come from the table (at most 5,792
in magnitude) and fit the 14-bit word.

Every rounding adds half an LSB of the result and shifts right (round half
up). A rotation shifts by 12 plus its scaling shift, and the output by 3. The
bit-accurate model (model/ssbd_model/fft.py) follows these steps exactly.

The word width was chosen with the model on full-scale random blocks, against
a floating-point transform at the same scale. Rounding the output alone gives
0.41 LSB rms:

============== ================
Twiddle word   Error, LSB rms
============== ================
12 bits        1.50
13 bits        0.95
14 bits        0.67
15 bits        0.50
============== ================

At 14 bits the twiddle error is about as large as the output rounding, and
the peak error is about 2 LSB.

Macro lines
~~~~~~~~~~~

The three long lines sit in two-clock register files with both ports on the
unit's clock. The write word is registered, and so is the read data right
after the macro. With a write counter A that steps every cycle, the write
goes to A and the read to A + 3 (modulo the depth). The write register, the
macro and the read register then make exactly D cycles, and the read address
never equals the write address. Both enables are tied high, since the clock
is gated when the unit idles.

Flip-flop lines and register enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lines of delay 16, 8 and 4 are circular buffers of D - 1 entries and
an output register. A pointer steps through the entries every cycle. The
entry at the pointer is copied into the output register and written with
the new word at the same edge, so the entries and the output register make
exactly D cycles and hold D words, as the shift registers did. The read
multiplexer sits in front of the output register, not in the butterfly's
path. The line of delay 2 is one word and the output register, and the line
of delay 1 is the output register alone. The pointers are cleared by rst_n.

About half of the unit's registers are written under an enable, which
synthesis turns into a clock gate, so that they see no clock edge in the
cycles whose value nothing reads:

============================= ==================================================
Registers                     Loaded when
============================= ==================================================
line entries                  the pointer is at the entry and the stage input
                              is valid
line output registers         the butterfly uses the word in the next cycle
                              (emit_valid, or the armed flag at position D - 1)
butterfly outputs             emit_valid, the stage emits in the next cycle
twiddle table words           the butterfly ahead of the rotation emits in the
                              next cycle and the twiddle index is not 0
rotator tag pipe              a first flag is at its input or inside it
rotator operands, partial     a valid sample whose twiddle is not W = 1 enters
products and products         the stage (see Bypass for W = 1)
rotator bypass ring entry     a sample with W = 1 enters the rotator and the
                              ring pointer is at the entry
============================= ==================================================

The reason is power. On the workload run the unit's clock gate is open in
81% of the cycles, and 12% of those carry no sample, because of the 128
idle cycles after the PSS block and the drain after the last block. The
shift registers loaded all 1,250 line flip-flops on every clocked edge. Now
at most 366 load (the entries being written and the output registers), and
no entry loads in a cycle without a sample. Over the workload run the
unit's flip-flops load 132.0 million times instead of 183.2 million.

The twiddle words keep a free clock, because they start the rotator's
latest paths. While the table words hold they reload the same value, so
the multipliers' twiddle inputs are still between blocks. We left the
rotator's output registers, the macro lines' registers and the unit's
input and output registers without enables. Each gate takes about 14 of
these bits, and at 88% of clocked cycles in use a gate costs about as much
as it saves. The rotators' other data registers got enables only with the
bypass below, which takes a further quarter to half of their loads away.

Between blocks the stage outputs hold, so out_re and out_im differ from
those of a free-running pipeline in cycles without out_valid. They carry no
meaning there.

Bypass for W = 1
~~~~~~~~~~~~~~~~

A sample whose exponent is 0 is rotated by W = 1. At each rotation this is
every sample of the first quarter of a span and the first sample of each
other quarter, so 67 of 256 samples at the first rotation, 19 of 64 at the
second and 7 of 16 at the third. Their products need no multiplier, so
the rotator leaves its multipliers alone for them:

- The twiddle unit registers a flag, trivial, from the index, one cycle
  after the index and with the sample at the rotator's input.
- The table words do not load for index 0, so the twiddle words keep the
  previous sample's value.
- The operand, partial product and product registers load only for a
  valid sample whose twiddle is not W = 1. They hold for the others and in
  cycles without a sample, and the multipliers' inputs do not change.

The table gives W = 1 as wr = 4096 and wi = 0, so the product is 4096 x,
and the rotation's rounding (half an LSB added, then the shift by 12 plus
the scaling shift) gives the same bits as rounding x by the scaling shift
alone. The rotator rounds the input sample that way as it arrives and
keeps the result in a ring of three words, written only for bypassed
samples, with a pointer that steps on every clock edge. Three cycles later
the word at the pointer is the sample's result, and the output register
takes it in place of the rounded sum. The read multiplexer gives zero
except for a bypassed sample, so the rounded sum passes one AND-OR gate
before the output register instead of a multiplexer. Every valid output,
its position and its latency are the same as with the multiply.

============================ =========== =========== ===========
Registers, flip-flops        Rotation 1  Rotation 2  Rotation 3
============================ =========== =========== ===========
held for W = 1               355         379         394
bypass ring                  108         114         114
bypass flags and pointer     5           5           5
all, in synthesis            522         556         571
============================ =========== =========== ===========

The reason is power. On the workload run 26.2%, 29.7% and 43.8% of the
valid samples at rotations 1 to 3 have W = 1, as counted by
tests/power/fft_rotate_counts.sh. The held registers load 35%, 38% and 51%
less often than on every clocked edge, as they did before, and the toggles
at the multipliers' inputs fall by 19%, 23% and 40%. From these counts and
the release 1.0 power table, with the rotators' logic taken as 55% of the
unit's other cells (their share of its cells in the trial synthesis), we
estimate the saving at about 0.8 mW after the cost of the ring and of the
101 added register gates. Synthesis of the whole design still meets the
clock by its estimate of the layout.

Latency, tag and busy
~~~~~~~~~~~~~~~~~~~~~

The first out_valid of a block comes exactly 277 cycles after the cycle in
which its in_first is at the input, and the block's output t comes t cycles
later. This is the model's LATENCY. It is made of:

- the input register, 1 cycle
- the line delays, 128 + 64 + ... + 1 = 255 cycles
- a register after each butterfly, 8 cycles
- four cycles in each rotation (pre-add, partial products, products, sums
  and rounding), 12 cycles
- the output rounding register, 1 cycle

Each stage takes the tag with in_first and passes it on with its first
output, so the tag travels with its block through every stage.

busy rises in the cycle after the first valid input and falls in the cycle
after the last output of the last block. It is held by a counter that
restarts at 277 on every valid input. The top level opens the unit's clock
gate with busy or the capture unit's fft_valid (and during reset), so the
clock runs from a block's first sample to the edge that clears out_valid after
its last bin, and the last block always leaves. When the gate closes, every
stage has finished, and the next block finds at least 128 idle cycles behind
it as the unit counts them.

The twiddle index is formed three cycles before its sample reaches the
multipliers, from the stage counter one position ahead. The prediction is
wrong only for the sample at a counter restart, which is never valid, so
the W = 1 flag taken from the index is right for every valid sample. A
bypassed sample takes the same four cycles as a multiplied one.

Reset
~~~~~

rst_n clears every valid flag, counter, line pointer and busy. Samples inside the pipeline
are lost, and a block whose input or output was under way gives no more
outputs. A block may start in the first cycle after rst_n rises. Line
contents left from before the reset reach only outputs that are not valid.

Checks
~~~~~~

The RTL holds these assertions:

- the line word entering a sum is a sign extension of the stage input, so the
  sum cannot wrap
- every rounded rotation result, bypassed or multiplied, and every output
  fits its word
- in_first comes only with in_valid, and no stage starts a block before the
  previous one has left it
- no gap between blocks is shorter than a stage's line
- no output block starts inside another
- a line macro never reads the address that it writes

Trial synthesis
~~~~~~~~~~~~~~~

The unit alone was synthesized at the SS corner (RVT, LVT and SLVT libraries,
the project's barred cells, registers kept by name) for a 1.0 GHz clock with
30 ps of setup uncertainty and 150 ps of input and output delay. The clock is
met by the synthesis estimate of the layout. The macros' timing comes from
their single-corner models, so the figures are estimates.

=========================== ======== ==========
Part                        Cells    Registers
=========================== ======== ==========
rotation 1 (18-bit)         2,256    259
rotation 2 (20-bit)         2,425    276
rotation 3 (21-bit)         2,522    285
twiddle table, rotation 1   746      108
twiddle table, rotation 2   503      106
twiddle table, rotation 3   393      104
whole unit                  14,794   3,144
=========================== ======== ==========

The whole unit has 14,794 standard cells beside its three macros. The parts
were synthesized alone, with free inputs, so they do not add up to the whole. In the whole unit 7.8% of the cells are SLVT. The flip-flop lines
hold 1,250 of the registers. The worst path runs through a product of the
second rotation.

Verification
~~~~~~~~~~~~

The unit bench (tests/unit/fft) drives the RTL with the macro models and the
clock gate, gated by busy as in the top level, and compares every output, its
bin, its tag and its cycle with the model's vectors in tests/cases/unit_fft.
The blocks are random full-scale samples, tones at bins 0, 1, 37, 64, 127,
128, 200 and 255 and a real tone, impulses, all-maximum and all-minimum
blocks, an alternating block and corner patterns, a frame-grid sequence,
gaps of 128 to 500 cycles, a lone block followed by idle cycles, and two
resets (one during a block's output, one during its input), each followed by
a block in the first cycle after the reset ends. A model check holds the
model to a floating-point transform and runs the corner inputs of every bin.
tests/unit/fft/run.sh runs the model check, confirms that the committed
vectors are those the generator writes, and runs the bench with assertions
on.

An enable that only saves power changes no output, so the comparison with
the model cannot see one that is lost. The script therefore runs the bench
again with a hold check bound into the unit (tests/unit/fft/hold.sv). For
the line entries and output registers, the butterfly outputs and the
twiddle table words, it asserts that the register keeps its value at every
edge at which the sample it would load is not valid, with qualifiers taken
from the stage inputs, not from the enables. The script then checks that
it fails on a copy of the 16-deep line that writes an entry in every
cycle. The rotator's tag pipe is not checked, because its input does not
change between first flags.

The same check covers the bypass. It takes each sample's exponent from its
position in the block, not from the flag of the RTL, and asserts that the
rotators' operand, partial product and product registers keep their value
unless a valid sample whose twiddle is not W = 1 loads them, that the
bypass ring holds unless a sample with W = 1 arrives, and that the table
words do not load for such a sample. The script runs it on copies of the
rotator and the twiddle unit whose registers also load for W = 1. Their
outputs still match the model, and the check must fail on the operands,
partial products, products and table words.
