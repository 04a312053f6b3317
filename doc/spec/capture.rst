Capture and derotation
----------------------

The capture unit (u_capture) writes the sample bus into six two-clock macros on
fe_clk and reads a candidate's four symbols out of them on the core clock,
through the CFO rotator, on the frame grid. The only signal that crosses from
fe_clk to clk is the write pointer, as a Gray code. The macros' read data is
the other crossing, and it is read only where the pointer shows it written.

============================ ========== ==================================================
Module                       Clock      Function
============================ ========== ==================================================
ssbd_capture_write           fe_clk     pin registers, marker rules, write register,
                                        binary and Gray pointer, smp_accept
ssbd_capture_pointer         clk        pointer synchronizer, Gray decode, ptr_valid
ssbd_capture_read            clk_read   frame-grid addresses, CP removal, read mux,
                                        rotator phase
ssbd_capture_rotator         clk_read   sine and cosine, three-multiplier complex product,
                                        rounding and saturation
ssbd_capture_sine            none       quarter-wave table (two copies)
============================ ========== ==================================================

Window buffer
~~~~~~~~~~~~~

A window is 768 words of two samples. Word w is held in cap_ram[w / 128] at
address w mod 128, and a word's earlier sample is in its low half, as on the
sample bus. The macros are written on fe_clk and read on clk. Their read
enables come from the gated read registers, which are low whenever the gate is
closed.

Write pointer
~~~~~~~~~~~~~

The pointer is a 14-bit count {window[3:0], count[9:0]}. Counts 0 to 767 give
the number of words written in the window. After the last word, the count takes
255 idle steps, one per fe_clk cycle, up to 1,023, and waits there. The step
from 1,023 to count 0 of the next window is taken only when a marker is
accepted. Every change of the pointer is an increment, so the Gray register
changes one bit at a time, and the synchronized pointer always reads a value
that the write side held.

The reset value is all ones (window 15, count 1,023), so the first marker
accepted after fe_rst_n starts window 0. Windows are therefore numbered by
accepted markers, which is what smp_accept reports.

=========================================== ==============================================
Beat on the pins                            Action
=========================================== ==============================================
smp_window and smp_valid, count 1,023       accepted: pointer to {window + 1, 0}, the beat
                                            is loaded as word 0, smp_accept pulses
smp_window and smp_valid, other counts      ignored with its beat, no smp_accept
smp_valid alone, fewer than 768 words       loaded as the next word
smp_valid alone, 768 words loaded           ignored
smp_window without smp_valid                ignored
=========================================== ==============================================

A loaded word goes to the write register and reaches the macro at the next
fe_clk edge. The count is raised at that same edge, so it never shows a word
before it is written. For word 0 this means that the pointer enters the new
window one fe_clk cycle (4.07 ns) before the old word 0 is overwritten. The
new window number then reaches ptr_window within about 4 ns (1 ns of crossing,
two synchronizer stages and the decode register), so the core can see any
overwrite of a word that it read.

The pin registers have no reset. A beat sampled at the edge at which the
logic behind them leaves reset is therefore taken. With the two-flop reset
synchronizer at the top, that is the beat sampled at the second rising edge
of fe_clk at which fe_rst_n is high, or the third if fe_rst_n rises within the
setup or hold window of an fe_clk edge. smp_accept comes from a register: it is
high for one cycle, from the edge after the one that sampled the marker.

Core pointer
~~~~~~~~~~~~

The Gray pointer passes a two-flop synchronizer (ssbd_sync) on the
free-running clk, is decoded to binary and registered as ptr_window and
ptr_count. The crossing needs set_max_delay 1.0 ns with -ignore_clock_latency
and no hold check.

ptr_valid says that ptr_window names a window that the write side is still
filling or holding:

- fe_reset_seen clears it and sets a wait flag, because a reset of the write
  side moves the pointer by more than one Gray step.
- The wait flag clears when fe_reset_seen is low and the pointer reads the
  reset value.
- With the wait flag clear, ptr_valid rises at the next change of the window
  number, so a window counts only from its first word.
- rst_n clears ptr_valid and the wait flag. ptr_window and ptr_count follow the
  pointer through rst_n, so ptr_valid rises at the first window that starts
  after the core reset.

fe_reset_seen must reach the core before the pointer's reset value does. This
holds when the top synchronizes fe_rst_n from the pin into clk, which takes
about 3 ns, against about 12 ns through the front-end synchronizer, the
pointer register and the Gray synchronizer.

Window read
~~~~~~~~~~~

frame_start is high in frame cycle 0. Sample n of symbol s (n = 0 to 255, s =
0 to 3) is window sample j = timing + 274 s + n, word j / 2, half j mod 2.
Symbol 0 takes frame cycles 0 to 255 and symbols 1 to 3 take cycles 384 to
1,151. The macro is read only when a sample needs a new word, because the
macro holds its read data. Its output goes through the six-way mux and the
half select into a register, with no other logic after the macro.

The derotation angle is theta = 2 pi (cfo j mod 2^20) 2^-20, and the sample is
multiplied by exp(-i theta). The phase is formed as a 14 by 11-bit product,
split on bit 6 of j over two stages, rounded to 10 bits (1/1024 of a turn).
Note that j counts from the start of the window, not from the timing, so the
derotated symbols carry a common phase of 2 pi cfo timing 2^-20, which the
channel estimate removes.

Rotator
~~~~~~~

The table holds round(4096 sin(2 pi k / 1024)) for k = 0 to 256, 13 bits
unsigned. Two copies give sin(k) and sin(256 - k), and the quadrant sets sign
and swap, so the coefficient (c_re, c_im) = (cos theta, -sin theta) has 14-bit
signed parts with 4,096 for one. The product uses three multipliers:

- k1 = c_re (x_re + x_im), 17 by 14 bits
- k2 = x_re (c_im - c_re), 16 by 15 bits
- k3 = x_im (c_re + c_im), 16 by 15 bits
- y_re = k1 - k3 and y_im = k1 + k2

Each product is formed from three partial products, split on bits 5 and 10
of the coefficient operand into two unsigned 5-bit parts and a signed high
part, and added in the next stage. y is rounded half up at
2^-12 and saturated to 16 bits. A full-scale input at 45 degrees (for example
-32,768 - 32,768i) saturates. The error against exact derotation is about
-55 dB of the signal for random full-scale samples, set by the 10-bit angle.

The model ssbd_model.capture (read_window) gives the same 1,024 samples bit for
bit.

Read pipeline
~~~~~~~~~~~~~

Sample c of the frame grid appears on the FFT outputs (fft_valid and the rest) in frame cycle c + 10:

===== ================================================
Stage Registers
===== ================================================
0     sample index, symbol, offset (addresses the macro)
1     macro read data (inside the macro), phase partial products
2     sample from the read mux, 10-bit angle
3     sine and cosine table outputs, quadrant
4     coefficient c_re, c_im
5     x_re + x_im, c_im - c_re, c_re + c_im
6     partial products, three for each product
7     k1, k2, k3
8     sums with rounding constant
9     fft_valid, fft_first, fft_tag, fft_re, fft_im
===== ================================================

The last sample of a frame leaves in frame cycle 1,161, that is cycle 9 of
the next frame. A frame_start in cycle 0 of the next frame starts the next read
without a gap. fft_first marks n = 0 of each symbol, and fft_tag is {frame_half,
s}. busy is high from the cycle after frame_start until fft_valid has fallen
after the last sample, so the gate at the top passes the edge that clears it.

Register enables
~~~~~~~~~~~~~~~~

The read path is valid in 1,024 of the 1,152 cycles of a frame, and in the
gap after symbol 0 its registers load data that does not change. A register
gate on the data stages would therefore cost more than the one edge in nine
that it could stop, so they have no enable. Two groups carry enables, for
power alone:

================================== ================================================
Registers                          Loaded when
================================== ================================================
phase3, sine3, cosine3             in_phase differs from phase3, or rst_n is low
coef_re4, coef_im4                 stage 3 loaded at the edge before, or rst_n is low
out_tag (fft_tag)                  the first sample of a symbol moves into stage 9
================================== ================================================

At the CFO of a typical candidate the 10-bit angle moves once in several
samples (once in six in the workload run), so stages 3 and 4 of the
coefficient hold most of the time. Stage 4 loads whenever stage 3 has
changed, so both always hold what they would have loaded, and fft_re and
fft_im are the same in every cycle as with free registers. The reset term
keeps this true after power-up, when the stages could otherwise start with
unrelated values and keep them until the angle first moves. At a CFO above
1,024 (7.5 kHz) the angle moves every sample and the enables save nothing.

The stage 5 coefficient registers (coef_difference5, coef_sum5, coef_re5)
have no enable, although they could take one in the same way. They launch
the partial products of stage 6, the rotator's latest paths, and a gated
clock reached them about 35 ps later than the free one at the capturing
registers, which cost 7 ps of setup slack at SS in the routed layout.

The rotator's input tag holds for a whole symbol, so out_tag is loaded once,
from in_tag, as the symbol's first sample moves into stage 9, instead of
travelling through seven stages with every sample. Outside fft_valid,
fft_tag keeps the tag of the last symbol until the next symbol's first
sample. The FFT reads the tag only with fft_first.

Synthesis
~~~~~~~~~

Trial synthesis of the unit alone at the SS corner (0.63 V, 100 C) with RVT,
LVT and SLVT cells, 1.0 GHz on clk and clk_read, 245.76 MHz on fe_clk, 30 ps
setup uncertainty and the sample bus input delay of 1.8 ns:

=============================== ===========================================
Figure                          Value
=============================== ===========================================
standard cells                  5,018 (913 registers), and the 6 macros
SLVT share                      11%
clock                           met by the layout estimate, 4 ps to spare
latest path                     stage 5 to stage 6, the k3 partial product
=============================== ===========================================

Synthesis trades spare time for area, so the small margin is expected. The
placed figures will come from the block runs.

Verification
~~~~~~~~~~~~

The unit testbench (tests/unit/capture) compares six reads, bit for bit, with
the model's vectors in tests/cases/unit_capture, written by gen_vectors.py. The
reads cover timing 0, 1, 137, 250, 457 and 458, the extreme CFO values and
saturation, two frames back to back and a read long after its window was
complete. It also checks:

- a marker in the first beat after fe_rst_n, and smp_accept one cycle wide,
  from the edge after the marker's, for each accepted marker and for none else;
- a marker one cycle before the last idle step ignored, and the next cycle's
  accepted;
- a stray marker inside a window ignored with its beat;
- the Gray register changing at most one bit per fe_clk cycle outside reset,
  and the core pointer holding or stepping by one while ptr_valid is high;
- fe_rst_n alone, four fe_clk cycles wide, in mid-window: ptr_valid low, window
  numbering restarts at 0;
- rst_n alone, four fe_clk cycles wide: ptr_valid low until the next window,
  numbering continues, and a read started in the first cycle after the reset;
- out_tag and the gated coefficient stages holding in every cycle without
  their enable (tests/unit/capture/capture_hold.sv).

``tests/unit/capture/run.sh`` builds and runs it in Verilator and prints one
PASS or FAIL line, with a non-zero exit on failure. We also ran it in the
four-state simulator and with random power-up values in the unit (five
seeds), and it passes in both. The netlist of the trial synthesis was proved
equivalent to the RTL, with the six macros compared at their pins and no
check of glitches across the three clocks.
