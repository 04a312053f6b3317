Design review
=============

The plan was reviewed before design work by reading it against the
requirements and the locked limits, in three passes: normal operation, limits
and mode changes, and budgets. A second reading of the plan added six cases
(S1 to S6). Each row gives the failing case, its severity, the fix or the
reason for none, and the run or check that covers it. Bench runs are named as
in doc/verification.rst; assertions live in the RTL.

Budgets that were recomputed and held: macro area (5,207 um2) and the first
outline (191 x 128 um at 52%, 1.5:1), capture capacity (768 words of two
samples), the tone-buffer half (240 of 256 words), the back-end schedule (696
cycles with eight correlators, 846 with four, of 1,152), the result and sample
port budgets, and the combiner loop (6 or 7 stages against 8).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last symbol of a candidate leaves the FFT in the next frame, so a
       tone-buffer half swapped at the frame boundary, a gated FFT or a result
       stall loses the symbol-3 DMRS tones (N_ID mod 4 = 1 or 3).
     - serious
     - The half is chosen per candidate and travels with each sample as a tag.
       Bank A of a half holds SSS and symbol 1, bank B symbols 2 and 3. The
       FFT's gate stays open while a tagged sample is inside.
     - bench run nid_mod4 (back-to-back candidates with N_ID mod 4 = 1 and 3,
       a lone candidate then idle), run backpressure (stall across a frame
       boundary)
   * - R2
     - The phasor compared occasions that are each equalized by their own PSS
       estimate, so the residual CFO read 0 Hz.
     - serious
     - The phase step per symbol comes from half the SSS peak phase. Each bank
       is rotated by the change of its phasor since its last update.
     - bench run cfo (+300 Hz and -5 kHz), model check
   * - R3
     - A one-shot candidate of another cell overwrote the track.
     - serious
     - A detect-only flag: the candidate detects on its own tones, and nothing
       is written back. One track combines at a time.
     - bench run track_oneshot
   * - R4
     - The 32-deep transform line wrapped at full scale with saturated
       accumulators.
     - serious
     - The transform input is rounded to 21 bits, so the lines hold 22 and 23
       bits.
     - bench run levels (full scale, many occasions), assertion in the SSS
       detector that no transform stage wraps
   * - R5
     - Clock gates stayed closed through the synchronous reset, so a valid
       flag stayed unknown after reset.
     - serious
     - The synchronized reset forces every gate open (rtl/ssbd.sv).
     - four-state reset run (no control output unknown after reset), bench
       runs rst_mid and fe_rst_mid
   * - R6
     - Equalized tones scale with the square of the input level, so small
       inputs rounded to zero.
     - serious
     - A per-candidate exponent from the PSS estimate's power, held for the
       whole combination.
     - bench run levels (full scale and -24 dBFS)
   * - R7
     - A window number alone cannot show that a queued candidate's window was
       overwritten after the count wrapped.
     - serious
     - A lost bit per queued candidate, set when the synchronized pointer
       leaves its window or a front-end reset is seen.
     - bench run backpressure (res_ready low across more than 16 windows),
       run fe_rst_mid
   * - R8
     - The cell estimate was about half of what the arithmetic needs.
     - serious
     - Three-multiplier complex products, narrow twiddles and phasors, each
       multiplier trial-synthesized, the planned size corrected from the first
       synthesis with DMRS_CORRELATORS set.
     - cells per unit at the first synthesis, runs/
   * - R9
     - The locked size limit (100,000 cells) lets a far larger netlist pass.
     - serious
     - None to the limit, which is a ceiling. The placed-cell count is held
       against the planned 50,000 by our own count.
     - placed-cell count in the README's target table
   * - R10
     - The drop budget did not hold as sign-off counts it, because the
       platform's macro views state about 5.5 mW of their own.
     - serious
     - Macro views with the power groups removed and timing unchanged, built
       by the flow. Feed points on M9 25 um apart or closer. A drop estimate
       on the grid alone sets the strap pitch.
     - floorplan drop estimate, sign-off ir
   * - R11
     - The candidate link's early clock branch fails the port-skew check.
     - minor
     - The ``cand_`` registers sit on two early branches (pin registers about
       140 ps, cand_credit about 240 ps at SS) and are listed under timing
       offsets with the reason. Hold into the pin registers is padded.
     - sign-off clocks and slack (r03: port-register skew 18.6 ps,
       cand_credit +21.5 ps setup in func and +10.1 ps hold in shift)
   * - R12
     - Capture macros facing away from the write side sent 140 nets over both
       columns.
     - minor
     - The two columns face each other across one channel.
     - congestion at global route of the first floorplan
   * - R13
     - DMRS tones outside the PSS span lost 2 dB with a one-sample timing
       error.
     - minor
     - The phase slope across the sub-bands is fitted and extended.
     - model case with one and two samples of timing error
   * - R14
     - Occasions alternating the half-frame bit add two hypotheses together.
     - minor
     - Occasions of one track share a half frame, and a change restarts the
       DMRS banks.
     - bench run halfframe
   * - R15
     - A window marker in the first cycles after fe_rst_n is dropped without
       notice.
     - minor
     - The first beat taken after release is specified, and smp_accept shows
       every accepted marker.
     - bench run fe_rst_mid
   * - R16
     - Short reset pulses gave five credits for four slots, or ended the
       core's invalidation early.
     - minor
     - Resets of at least four fe_clk cycles. The invalidation holds until the
       synchronized pointer shows its reset value.
     - bench runs rst_mid and fe_rst_mid (minimum-width resets)
   * - R17
     - rst_n during a combine left acc_ram0 partly updated.
     - minor
     - The first candidate after a reset starts a new combination.
     - bench run rst_mid
   * - R18
     - A configuration packet changed registers under the candidate ahead of
       it.
     - minor
     - Each candidate carries the configuration in force when it entered the
       FIFO.
     - bench run config
   * - S1
     - The pointer's 256th idle step reached the next window's count, so
       intact windows were declared lost 1.04 us after they filled.
     - serious
     - The pointer stops after 255 idle steps and takes the last step only
       when the next marker is accepted. That window's first word is written
       one fe_clk cycle later.
     - bench run markers (a candidate more than 1.04 us after its window)
   * - S2
     - Detect-only candidates were searched against the old track in the
       second and third m0 passes.
     - serious
     - Every pass and every sweep recomputes the combine from the tone buffer.
       Write-back happens in the last pass and sweep only, and never for
       detect-only or lost candidates.
     - bench run track_oneshot (one-shot cell with N_ID(1) of 112 or more)
   * - S3
     - The CFO tracker settled at half the true offset and ignored changes of
       the packet CFO.
     - serious
     - The tracker keeps the total offset and corrects it by half the SSS peak
       phase. Banks rotate by the change of the total, and each candidate's
       tones are derotated by the total less its own packet CFO.
     - bench run cfo (settling over several occasions, a packet CFO change)
   * - S4
     - A candidate started in a partly filled window starves the FFT, which
       cannot stall.
     - serious
     - A frame starts only when the synchronized pointer has passed the last
       word of the candidate's four symbols.
     - bench run markers (a candidate for a window that is still filling)
   * - S5
     - The block and the searcher disagreed on window numbers after an
       ignored marker or a front-end reset.
     - serious
     - smp_accept on the west edge pulses for each accepted marker, windows
       are numbered by accepted markers, and both sides restart at zero after
       fe_rst_n.
     - bench runs markers and fe_rst_mid
   * - S6
     - Symbol 1 reached the equalizer before the PSS estimate existed.
     - serious
     - The 128 spare cycles of the frame sit between symbols 0 and 1, and the
       SSS combine starts only after the SSS words are written.
     - frame schedule in the specification, unit test of the channel
       estimate, every bench run

Tall derivative
---------------

The floorplan plan of ssbd_tall (the floorplan section, under Tall
derivative) was reviewed before it was laid out, with only the requirements,
the derivative's requirement and the plan. The review recomputed the
outline (52.03% at the start, 52.45% with the spares, 31,267 um2, width over
height 0.667), the macro groups against their masters, the pin counts per
edge against the track pitch, the tree's span, the M9 straps and feed
points, the tone buffer channel's mouth (about 40% of its tracks), the scan
return wires and the spare grid, and found them right. Its six findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The credit register's window at the targets is narrower than the
       plan said. Setup is 39 - dc ps and FF shift hold 17 + 0.6 (dc - dm)
       ps, so +30 and +10 ps hold only while the mean arrival rises by at
       most about 19 ps. The plan allowed 10 ps for the geometry, and the
       raised capacitance adds about 9 ps. A branch that follows the mean
       gives +18 ps of setup, and one kept at 240 ps gives +5.6 ps of hold
       at FF.
     - high
     - The branch no longer follows the mean. The first layout keeps the
       base's latencies, and CTS_CREDIT_LATENCY is set between the two
       bounds from the measured mean arrival if either slack is short.
     - sign-off slack of ssbd_tall (cand_credit, func SS and shift FF)
   * - T2
     - The only layout on the updated kit, the base's ECO, reached +23.2 ps
       and 21.88 mW. The derivative needs +30 ps at no more than 21.9 mW,
       and its longer scan returns and trunk take about 7 uW before repair.
     - high
     - The layout is built on the scaled RC from synthesis on, so repair
       sizes for it at every stage. The margins and the power are judged at
       global route. Where three attempts miss either, the best layout is
       kept and the miss listed.
     - sign-off slack and logic power of ssbd_tall
   * - T3
     - The plan gave no budget for the 5,000 hold buffers. At five buffers on
       each of the 1,444 macro inputs, the base's method needs about 7,200,
       and the early pin registers about 250 more.
     - high
     - None needed. The same hold repair placed 3,206 buffers on the base
       (897 of them at macro pins, run r14), because most macro inputs need
       none. The HB delay cells stay barred, as in the base.
     - hold buffers by class on ssbd_tall (make tall-own)
   * - T4
     - The band between the rows, 18.3 um high at a second row 64.8 um
       above the core's corner, had 869 um2 of rows over the tone buffer,
       against about 1,284 um2 for the channel estimate alone.
     - medium
     - The second row moves up by 21.6 um more (86.4 um above the corner,
       +86.4 um from its place in the base). The band is then 42.1 um high,
       1,891 um2 over the tone buffer, and the north band keeps about
       7,900 um2.
     - placement picture by unit and congestion at global route of
       ssbd_tall
   * - T5
     - The plan did not say whether the average wire RC that placement and
       the tree use before routing is scaled. Unscaled, the branches would be
       built on the old capacitance.
     - low
     - None needed. The derived RC file scales the signal and clock averages
       by 1.15 as well as every layer's capacitance, and the tree estimates
       with M5's scaled values.
     - the kit-update self-check (make eco-cases)
   * - T6
     - The plan called the second row's offset a whole multiple of 10.8 um,
       which 75.2 um is not, gave M4's pitch as 0.036 um, and put a band
       above the FFT lines that no second-row macro faces.
     - low
     - The text states the shift from the base's place (-43.2, +86.4 um) and
       the pitches that cross each pin edge, and drops the FFT band.
     - the floorplan section

Speed grade
-----------

The timing plan of ssbd_fast (the specification, Timing plan of the speed
grade) was reviewed with only the requirements, the grade's requirement,
the plan and the kit's Liberty and wire tables. The review recomputed the
period budget (852 ps for a register path at +27 ps), the credit window
(229 ps), the outline (52.1% of the base's core, 31,303 um2, width over
height 1.500), the scaled power goal (24.09 mW) and the run's length
(64,496 cycles), the credit path at SS, TT and FF (+40 ps at SS with the
derates, about +95 and +120 ps at TT and FF, hold about +93 ps in both
modes), the threshold swaps that the twiddle paths need (about 40% of their
gates in SLVT or 60% in LVT recover 90 ps, so no RTL change), the IR drop
(2.37% to 2.47%) and the hold buffers (well under 5,000), and found them
right. Its findings, with what we did:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Trial a4 drew 24.180 mW against the 24.1 mW goal, and the plan set
       its cells against ssbd_meco times 1.1. The workload run at 0.909 ns
       lasts 7.9% less time than at 1.0 ns, not 9.1% less, so the activity
       grows by 7.9% and the flip-flops' "163 uW less" is the run's length.
       The faster clock's logic and clock buffers cost about 330 uW.
       (The review also took leakage as missing from the total, which it is
       not: sign-off's clock, sequential and combinational figures include
       it and add up to 24.180 mW.)
     - high
     - The plan states the run's length and the cost of the added cells
       plainly, and the remedies aim at 0.2 mW or more.
     - sign-off power of each trial (a4, a6, a7, the kept layout)
   * - G2
     - The plan took the threshold mix to cost leakage alone. At TT an SLVT
       cell draws 22% to 34% more internal energy per transition than an
       RVT one and loads its driver 8% to 11% more. Synthesis at 1.0 ns
       leaves about 86 ps for repair to recover with threshold swaps, which
       can eat what it saves. An LVT tree draws 17% to 20% less internal
       energy than the SLVT one.
     - high
     - Synthesis at 1.0 ns was tried (a6) and drew 24.492 mW, 0.31 mW more
       than a4, with 1,752 fewer logic cells but 281 uW more in the clock
       gates and 111 uW more in hold buffers, so it was dropped. The tree
       went LVT, with the link's branches SLVT (a7): the clock buffers fell
       from 4.258 to 3.878 mW and the logic to 23.926 mW. The base kept an
       SLVT trunk only for the credit register's window between func setup
       and shift hold, which the grade no longer has.
     - sign-off power of a6, a7 and the kept layout
   * - G3
     - No trial in the plan met +27 ps at sign-off (a1 read +22.2 ps), and
       its a4 column was empty.
     - high
     - The class table gives sign-off's figures for the kept layout, and
       the layout is kept only at +27 ps of setup and +10 ps of hold or
       better.
     - sign-off of the kept layout (runs/r19_fast.rst)
   * - G4
     - The plan's credit path ignored the 5% derate. a3's 192.5 ps becomes
       202 ps late, +26.9 ps. The branch that keeps +27 ps with the derate
       is at most about 103 ps.
     - medium
     - All slacks in the plan are the timer's, with the derates of the
       constraints. On the LVT trunk the credit branch is one SLVT buffer
       from the tree's first net (CTS_CREDIT_LATENCY = 70 ps).
     - sign-off setup on cand_credit at SS
   * - G5
     - The plan counted 43 cand_data endpoints and padded 44 paths, against
       48 data bits and cand_valid.
     - medium
     - None needed in the design. Bits 12:8 of cand_data are reserved, read
       by nothing and listed as unread inputs in the sign-off
       configuration, so synthesis keeps 43 data registers and the valid
       register: 44 pin registers. The plan now says so.
     - sign-off structure check (unread inputs listed: 5)
   * - G6
     - The link's padding exceeded its need: about 98 ps at FF where about
       70 to 76 ps would do. The plan's 2.0 ratio belongs to the larger RVT
       hold cells.
     - medium
     - Partly taken. The HB hold cells and every fractional drive stay
       barred by the base's cell set, so the padding takes SLVT BUFx2 and
       BUFx4. The link's hold at FF on the kept layout is given in the run
       record, and the over-padding is listed where it costs setup.
     - sign-off hold at FF on the pin registers
   * - G7
     - The plan did not say that the link's early registers are listed as
       offsets from the mean arrival, and its tree skew (158 ps) was
       measured with the base's branches.
     - medium
     - None needed in the configuration: [[timing.offset]] of
       signoff/ssbd_fast.toml lists the pin and credit registers with the
       reason. The skew of the kept layout is in the run record.
     - sign-off clocks check
   * - G8
     - The plan gave no routing layers. The requirement is signals on M2 to
       M7.
     - medium
     - None needed: the grade keeps the base's M2 to M7 for signals
       (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER). The plan now says so.
     - sign-off routing check
   * - G9
     - Paths into the credit register launch at up to about 276 ps and lose
       about 199 ps of skew with the derates, and its own scan output
       launches early in shift.
     - low
     - None needed: both are timed, and the kept layout meets them (func
       setup into the register and shift hold at FF in the run record).
     - sign-off setup and shift hold at FF
   * - G10
     - The plan compared hold buffers after clock repair with the base's at
       the final stage.
     - low
     - The plan and the run record give final-stage counts by class.
     - make fast-own (hold buffers by class)
   * - G11
     - The banned cells were said to be left out of synthesis only.
     - low
     - None needed: the banned list is in the cell exclusion list of every
       stage. The plan now says so.
     - banned-cell count on the final netlist
   * - G12
     - The class table had no clock gate enable class, and synthesis named
       an enable among its latest paths.
     - low
     - Gating checks are part of sign-off's setup figures, and the run
       record gives the worst enable path.
     - sign-off setup at SS
   * - G13
     - Smaller slips: the base's power given as 21.5 and 21.9 mW, ssbd_tall
       as 66,468 and 66,449 cells, "+35 ps and better" against a1's
       +34.7 ps, and a3's credit path 2.1 ps off its parts.
     - low
     - The text is corrected. 21.5 mW is release 1.1's run r09 and 21.9 mW
       the goal. Synthesis's own count includes the 19 macros, so ssbd_tall
       has 66,449 cells (66,468 with the macros) and the grade 68,773.
     - the specification

Full-layer change
-----------------

The plan of ssbd_feco (the specification, Full-layer change CR-2) was
reviewed with the requirements, the interface's change CR-2 and the plan,
and the trial folders of t2 and t3. The review worked the concrete cases
and recomputed these, and found them right: seq at the wrap (0xFFFF is
carried and the counter goes to 0) and at rst_n (a result queued in the
reset cycle is neither queued nor numbered, and results held at the port
are dropped); the stalled port (the number is taken with result_queued,
once per result, and a numbered result always has a slot); the new scan
hops' hold in shift at FF from the Liberty (CLK to QN 42 to 47 ps, SI hold
-6 to +10 ps, the gate 18.5 ps, so about +23 to +32 ps between new
flip-flops against the layout tool's +28.0 to +32.7 ps); the room (the
region's boxes hold 332 um2 of fill and decap, of which the 120 new cells
take 15.4 um2); the derived incrementer, bit by bit; and sign-off's equiv
and rtl on t3. Its findings, with what we did:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan quoted t3's figures, but the only whole sign-off run was
       t2's, which failed equiv and rtl on the 16 counter bits.
     - medium
     - The figures of the kept layout come from its own whole sign-off
       runs (the README and the run record name them); the plan says that
       t2 failed and why.
     - whole sign-off of ssbd_feco in make signoff
   * - F2
     - Both proofs hold scan_en at 0, so a wrong scan enable on the gate or
       a new flip-flop, or a broken stitch, passes them. The derivation's
       own comparison is no evidence: it passed t2.
     - medium
     - The plan lists the two proofs and their assumptions, and shift is
       covered by the scan shift run through chain 5. The comparison stays
       as a screen and is named as one, not as a proof.
     - make scan-shift on the final netlist (feco-own)
   * - F3
     - The plan's +0.8 uW was rounded (t2: +1.23 uW), and the removed
       cells did not feed constant fields: result_beat0[23:8] carried
       lost_count[1:0] and overflow_count[15:2] in status results, and
       result_beat1[53:38] the metrics' top bits in candidate results.
       The Liberty gives +1.7 to +2.3 uW (the gate's clock pin 1.15 uW).
     - low
     - The plan gives the exact figure, the estimate and the old fields.
     - sign-off power of the kept layout
   * - F4
     - The enable's OR2 was placed 20 um from the gate, pulled by the
       reset branch, and stretched the region to x = 137 um.
     - low
     - New cells and changed registers weigh three times as much as other
       cells in a new cell's target. The OR2 now sits 8 um from the gate.
     - placed.txt of the patch stage
   * - F5
     - The stage's exception for cand_credit (-7.1 ps in shift at FF by
       the layout tool, +12.2 ps by sign-off on ssbd_meco) hides any change
       on that port, whose leaf-mates share the gate's leaf.
     - low
     - The README gives sign-off's figure for ssbd_feco beside
       ssbd_meco's.
     - sign-off timing, make slack-moves
   * - F6
     - The gate adds 2.35 fF at TT to a leaf with about 8.1 fF of clock
       pins (+29%), about 1 to 2 ps on its 17 flip-flops.
     - low
     - The plan states it.
     - sign-off clocks, make slack-moves
   * - F7
     - Chain 5 grows to 2,277 flip-flops, 0.66% more shift cycles a
       pattern.
     - low
     - The plan states the cost; no change.
     - make scan-shift
   * - F8
     - CR-1's flag is paired with its spare flip-flop on random states
       alone, the kind of match that failed in t2.
     - low
     - The derivation stops when more than one register of the layout
       matches; sign-off's equiv decides the pairing.
     - sign-off equiv
   * - F9
     - The plan's touched nets (181) and t2's rerouted nets by sign-off
       (218) were not reconciled.
     - low
     - The README gives the layout-change check's count with the nets of
       the repair.
     - make layout-changes
   * - F10
     - The plan did not name the endpoint that took the hold buffer.
     - low
     - The repair stage writes the change's slack before and after. It is
       the predecessor's hop into result_seq[9]/SI: +9.1 ps at FF in both
       modes before, +27.6 ps or more after.
     - change_slack_start.txt and change_slack_final.txt
