ssbd specification
==================

ssbd is the SSS and PBCH-DMRS hypothesis detector of a 5G handset modem. The
PSS searcher hands it a candidate timing, CFO and PSS sector N_ID(2) inside a
captured window of samples. For each candidate the block returns the cell-ID
group N_ID(1), the SSB index, their metrics and the residual CFO. The block is
one flat ASAP7 macro, closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

The ports, packet formats and reset behaviour seen from outside are in
doc/interface.rst. This document covers the inside: the frame schedule, each
unit's pipeline and word widths, the clocks and resets, and the floorplan.

Sequences and cell-ID mapping follow 3GPP TS 38.211, "NR; Physical channels
and modulation": the PSS in section 7.4.2.2, the SSS in section 7.4.2.3, the
PBCH DMRS in section 7.4.1.4 and the SS/PBCH block's resource mapping in
section 7.4.3.1. The SSS correlator replaces the matched filter of the
reference design ("Implementation of 5G NR Secondary Synchronization on FPGA")
with a fast Hadamard transform.

Units
-----

============================ =================== ===========================================
Unit (instance)              Clock               Macros
============================ =================== ===========================================
capture (u_capture)          fe_clk, clk         cap_ram0 to cap_ram5 (fakeregfile_128x64)
FFT (u_fft)                  clk, gated          fft_line128, fft_line64, fft_line32
channel estimate (u_chest)   clk, gated          tone_ram0 to tone_ram3 (fakeram7_128x64)
combiner (u_combiner)        clk, gated          acc_ram0 to acc_ram3 (fakeregfile_128x64)
SSS detector (u_sss)         clk, gated          wht_line64, wht_line32
DMRS tester (u_dmrs)         clk, gated          none
control (u_ctrl)             clk                 none
============================ =================== ===========================================

Frame schedule
--------------

The core runs a free-running frame counter of 1,152 cycles. A candidate is
started only at frame cycle 0, so every unit sees the same fixed grid. The
capture read feeds the FFT one sample a cycle:

============ ===================== ===========================
Frame cycle  FFT input             Note
============ ===================== ===========================
0 to 255     symbol 0 (PSS)
256 to 383   none                  channel estimate is formed
384 to 639   symbol 1 (PBCH)
640 to 895   symbol 2 (SSS, PBCH)
896 to 1151  symbol 3 (PBCH)
============ ===================== ===========================

The 128 idle cycles after symbol 0 let the channel estimate finish before the
first PBCH tone reaches the equalizer. The FFT therefore sees 256-sample blocks
that either follow each other directly or are separated by 128 cycles or more.
It runs on every enabled cycle, and its output lags its input by a fixed
latency, so the symbol-3 tones of candidate n leave it during frame n+1. The
tone-buffer half travels with each sample as a tag, and the FFT's clock gate
stays open while any tagged sample is inside it.

A candidate takes the frame counter's next cycle 0 when it is at the FIFO head,
its window holds every word that its four symbols need, a tone-buffer half is
free and the result FIFO can take its result. The back end of candidate n runs
during frame n+1 on the half that candidate n wrote, and releases the half when
it finishes. One candidate is therefore accepted every 1,152 cycles in steady
state.

Unit interfaces
---------------

The units are joined at the top level only. A stream is qualified by its valid
signal, and a tag of {half, symbol} travels with samples and tones.

===================== ========================= ===================================================
From, to              Signals                   Meaning
===================== ========================= ===================================================
capture, control      ptr_valid, ptr_window,    the write pointer in the core domain: window
                      ptr_count                 number and words written (768 and above: idle)
control, capture      frame_start, frame_half,  start the window read at frame cycle 0
                      frame_timing, frame_cfo
capture, FFT          fft_valid, fft_first,     derotated samples, 16-bit I and Q, on the frame
                      fft_tag, fft_re, fft_im   grid above
FFT, channel estimate out_valid, out_bin,       bins in bit-reversed order, 18-bit I and Q
                      out_tag, out_re, out_im
control, estimate     desc0, desc1              the candidate descriptor of each half
estimate, combiner    sss_ready, pbch_ready,    tone words of a half are written; the half is
                      half_release              released by the back end
combiner, estimate    tb_rd_*                   tone-buffer read port
control, combiner     be_start, be_half,        start the back end of one candidate; be_lost
                      be_lost, be_cand          disables write-back
combiner, control     be_done and result fields the candidate's decisions
combiner, SSS         sss_*                     combined SSS tones in transform input order,
                                                21-bit I and Q, one pass for each m0
SSS, combiner         sss_done, sss_nid1,       decision, metric and the complex peak
                      sss_metric, sss_peak_*
combiner, DMRS        dmrs_*                    combined DMRS tones m = 0 to 143, 16-bit I and Q
DMRS, combiner        dmrs_done, dmrs_hyp,      best hypothesis i_SSB-bar and its metric
                      dmrs_metric
===================== ========================= ===================================================

.. include:: spec/capture.rst
.. include:: spec/fft.rst
.. include:: spec/chest.rst
.. include:: spec/combiner.rst
.. include:: spec/sss.rst
.. include:: spec/dmrs.rst
.. include:: spec/ctrl.rst
.. include:: spec/floorplan.rst
.. include:: spec/power.rst
.. include:: spec/eco.rst
.. include:: spec/feco.rst

Clocks and resets
-----------------

clk (1.0 GHz) and fe_clk (245.76 MHz) are asynchronous. The only signals that
cross are the capture macros' read data, the write pointer as a Gray count
through a two-flop synchronizer, and the two resets. Every flip-flop has a
synchronous reset or none, because the kit's scan flip-flops have no
asynchronous reset. Each reset goes through a two-flop synchronizer in each
domain that uses it: fe_rst_n into fe_clk and clk, rst_n into clk.

Each gated unit has one integrated clock gate (ICGx1 in the RTL, test enable
on scan_en). Its enable is the unit's own busy flag, or the start pulse that
wakes it, or the synchronized reset, so gated registers see clock edges
during reset. Below these, synthesis gives every register enable a clock
gate of its own (938 gates for 13,016 of the 15,972 flip-flops), also with its test enable
on scan_en, so a register that holds sees no clock edge. The scheme and its
exceptions are in the floorplan section under Register clock gating.

In scan shift mode both clocks run at 100 MHz from the tester and scan_en is
high. There is one chain on fe_clk and seven on clk, stitched by location, with
no chain ending on a synchronizer's first stage. Functional operation after
scan shift begins with both resets.

RTL freeze
----------

The RTL was first frozen at commit beb0262. The power recovery of release
1.1 changed it for reasons from the power table (the power section): register
enables, ring buffers for the flip-flop lines and the FFT rotators' bypass,
with function, latency, memories and the frame schedule unchanged. The RTL is
frozen again at commit f65191b. From then on an RTL change needs a reason from
a report, a review or a failing test, and the bench's coverage runs in CI.

The frozen netlist, with four DMRS correlators, synthesized to 72,554 cells
(15,577 flip-flops), 10,575 um2 of cells beside 5,207 um2 of macros, and gave
the first outline (die 218.808 x 145.800 um, 31,902 um2), which the sign-off
limits hold as the largest die. With register clock gates the same RTL
synthesizes to 65,786 cells and 9,878 um2, and the outline derived again at
52% and 1.5:1 is a die of 214.002 x 142.560 um (30,508 um2), which the
sign-off configuration holds as a goal. The design exceeds its planned size
of about 50,000 placed cells: 74,692 cells are placed in the routed layout,
with the clock tree, hold and repair buffers. The corrected planned size is
therefore 65,800 cells at synthesis and about 75,000 placed cells. The
excess comes from the channel estimate, the combiner and the SSS detector,
each about twice the first estimate, in the split multipliers and the
registers of their pipelines. Four DMRS correlators come nearest the planned
size (70,956 cells at the first synthesis, against 73,790 with eight). The
cells by unit are in the floorplan section.

Derivative on a tall outline
----------------------------

ssbd_tall is the same block for a modem top level whose slot is taller than
wide. It is laid out afresh from the same flow and has these requirements
beside the base's:

* Function, clocks, modes, interfaces, port budgets and every other target
  are the base's, with change CR-1 included. It is built from the patched RTL
  that make cr1 writes into build/cr1 (the released rtl/ with
  eco/cr1/rtl.patch), so rtl/ stays as released.
* The die is a rectangle 1.5 times as high as wide (width over height 0.660
  to 0.673), at 52 +/- 1% starting utilization of its own netlist, on the
  site and row grid, and at most 31,903 um2.
* The interfaces stay on their edges (smp_ west, cand_ north, res_ east,
  scan_ south), and each edge holds its pins in the base's order.
* It is built on the updated kit from the start. No stage uses a cell that
  the kit update bans, the layout's wire estimates use the raised
  capacitance, and every sign-off corner extracts with the scaled rules. Its
  final netlist holds no banned instance.
* Its targets are those of the base at the updated kit's conditions, in both
  modes and at every corner: setup at least +30 ps at SS in func, hold at
  least +10 ps at FF in both modes, logic power at most 21.9 mW on the
  workload run at the base's conditions, at most 5,000 hold buffers, spare
  cells of about 1% of the cell area within reach of the logic, and one
  candidate per 1,152 cycles on the CR-1 workload run.

Its sign-off configuration is signoff/ssbd_tall.toml, with the locked limits
in signoff/ssbd_tall.limits.toml. The floorplan is described in the floorplan
section under Tall derivative.

Faster speed grade
------------------

ssbd_fast is the same block for a higher-tier modem: it goes into the base's
slot of the top level and runs its core clock at 1.1 GHz. It is laid out
afresh from the same flow and has these requirements beside the base's:

* Function, modes, interfaces, port budgets, uncertainty, OCV and every other
  target are the base's, with change CR-1 included. It is built from the
  patched RTL that make cr1 writes into build/fast/cr1, so rtl/ stays as
  released.
* The core clock clk is 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, with setup
  uncertainty 30 ps and hold 10 ps; fe_clk stays at 245.76 MHz. The
  candidate link's 650 ps and the result port's 400 ps stay as they are,
  because the channels outside set them, not the period. The longest
  set_max_delay (the reset inputs and the capture pointer's crossing) is one
  core period.
* The candidate link counts from the clock pin in both modes (the interface
  note, Timing reference by mode), so cand_credit must leave the block within
  909 - 650 - 30 = 229 ps of the clock edge at the pin, its clock insertion
  delay included.
* The base's slot: width over height 1.485 to 1.515, 52 +/- 1% starting
  utilization of the grade's own netlist, die at most 31,903 um2, every
  interface on its edge in the base's pin order, the macros in the base's
  row. Where the grade's netlist fills the base's die to 52 +/- 1%, that die
  is kept.
* It is built on the updated kit from the start: no banned cell at any stage,
  the raised layer capacitance in the layout's estimates, the scaled
  extraction rules at every sign-off corner.
* Macro power at full rate scales with the clock: 2.2 mW for each two-clock
  and 1.65 mW for each single-port macro, for power and IR drop.
* Targets at 1.1 GHz and the updated kit's conditions, in both modes and at
  every corner: setup at least +27 ps at SS in func (3% of the period), hold
  at least +10 ps at FF in both modes; logic power at most 24.1 mW on the
  workload run at the base's mode and corner (the base's 21.9 mW scaled with
  the clock, the same energy per cycle); IR drop at most 3% per rail; SLVT
  at most 35% of the cells; at most 5,000 hold buffers; signals on M2 to M7
  and power on M8 and M9; 0 deck markers and LVS clean; one candidate per
  1,152 cycles on the CR-1 workload run; scan shift through every chain; the
  four-state reset run on its netlist; no banned instance; spare cells of
  about 1% of the cell area within reach of the logic.
* An RTL change for speed needs a reason from a placed or routed timing
  report that Vt, sizing, placement and useful skew cannot close, leaves the
  released designs' netlists as they are, passes the bench and the CR-1 runs,
  keeps the combiner loop at 8 cycles or fewer and one candidate per 1,152
  cycles.

Its differences from the base live in flow/fast_settings.mk and in two
constraint variables that the released designs leave unset:
SSBD_CLK_PERIOD (the core period in ps, which also sets the longest max
delays) and SSBD_CAND_SHIFT_REFERENCE (pin: the candidate link counts from
the clock pin in scan shift). Its sign-off configuration is
signoff/ssbd_fast.toml, with the locked limits in
signoff/ssbd_fast.limits.toml. The timing plan follows; the floorplan is
described in the floorplan section under Faster speed grade.

.. include:: spec/fast_timing.rst
