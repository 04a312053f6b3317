ssbd verification
=================

The top-level testbench (``ssbd_tb``) drives the block only through its ports
and checks only what the interface note defines at them. It was written from
the interface note and the specification, not from the RTL. Every run reads
one folder of vectors made by the reference model, so the bench itself holds no
arithmetic: it sends samples and packets as a script says, keeps the searcher's
credit count, checks the port protocols cycle by cycle, and compares each
result with the model's under a mask.

Structure
---------

=========================== ===========================================================
File                        Contents
=========================== ===========================================================
tb/ssbd_tb.sv               clocks, resets, the block (``dut``), the script reader,
                            the sample and candidate drivers, the watchdog and the
                            verdict
tb/ssbd_tb_credits.sv       the searcher's credit count and the credit checks
tb/ssbd_tb_markers.sv       the smp_accept check
tb/ssbd_tb_results.sv       res_ready, the result port checks and the comparison
                            with the expected results
tests/bench.f               bench and behavioural macro files for our own builds
=========================== ===========================================================

The bench sets no parameter of the block. The block's default is four DMRS
correlators, and the eight-correlator variant is the same bench built with
``+define+SSBD_DMRS_CORRELATORS=8``.

Clocks and stimulus
-------------------

clk runs at the period given by ``+period_ns`` (1.0 ns by default) and fe_clk
at 4.069 ns, started 0.7 ns after clk so that their edges do not line up.
Inputs change at the falling edge of their own clock, and the checkers read the
ports at the rising edge, so every check sees the values that the block's pin
registers sample. scan_en and scan_in are held low.

At the start both resets are held low for eight fe_clk cycles. fe_rst_n is
released first, and rst_n at the next falling edge of clk after the first
rising edge of fe_clk with fe_rst_n high.

Vectors
-------

A run is chosen with ``+test=NAME`` and reads ``tests/cases/NAME/`` (another
root can be given with ``+cases=DIR``):

=============== ==============================================================
File            Contents
=============== ==============================================================
windows.hex     768 lines per window, one 16-digit hex sample beat a line,
                windows in index order, at most 64 windows
script.txt      one command a line, ``#`` starts a comment
expected.txt    one line per result in order: beat 0, beat 1, mask 0, mask 1
                as 16-digit hex words, a mask bit of 1 meaning the bit is
                compared
=============== ==============================================================

The script runs in order, and each command finishes before the next starts:

=============================== ===================================================
Command                         Action
=============================== ===================================================
``window I GAP ACCEPT``         send window I as 768 beats, smp_window with the
                                first, GAP idle fe_clk cycles after each beat and
                                one after the window; ACCEPT 1 means the marker
                                must give one smp_accept pulse, 0 that it must
                                give none
``window I GAP ACCEPT nowait``  as above, but the script goes on once the marker
                                has been sampled; the next window, ``fe_rst`` or
                                ``end`` waits for the window to finish
``cand HEX``                    wait for a credit, then send the 48-bit packet for
                                one cycle; consecutive ``cand`` lines give packets
                                on consecutive cycles while credits last
``cand_force HEX``              send the packet at the next falling edge of clk
                                without waiting for a credit; with the count at
                                zero the block must drop it and return no credit
``idle N``                      wait N clk cycles
``ready P``                     from now on res_ready is high with probability P
                                percent in each cycle
``wait_results N``              wait until N results have arrived in all
``rst N``                       rst_n low for N clk cycles
``fe_rst N``                    fe_rst_n low for N fe_clk cycles; the command
                                ends after the first rising edge with fe_rst_n
                                high, so a window that follows puts its marker on
                                the first beat that the write side takes
``fe_rst N marker``             as above, but a marker beat is sampled at the first
                                rising edge with fe_rst_n high and must give no
                                smp_accept; the command ends at the next falling
                                edge, so a window that follows puts its marker on
                                the third edge
``measure start``, ``stop``     print the mean number of clk cycles between the
                                candidate packets (type 0) sent between the marks
``end``                         wait for every expected result, then 2,500 cycles
                                more, and check that none is missing, that no other
                                came, and that all four credits have come back
=============================== ===================================================

A script without ``end`` ends as if it had one. A script, sample or expected
file that cannot be read fails the run before the resets are released.

Checks
------

All checks start only once the reset of their domain has been low for six
edges, because gate-level runs start from random states.

=================== ======================================================================
Port                Check
=================== ======================================================================
smp_accept          A marker sent with ACCEPT 1 and sampled at rising edge k gives
                    smp_accept high at edge k+2 (set by edge k+1, cleared by edge k+2).
                    smp_accept is never high at any other edge, including markers sent
                    with ACCEPT 0. It must be low from the sixth edge of fe_rst_n low.
cand_credit         The searcher's count is zero while rst_n is low, and cand_credit must
                    be low from the sixth edge of rst_n low. After rst_n rises the first
                    credit must be seen within four cycles (by the fifth rising edge, as
                    seen from a register at the pin), and the next three on the
                    following cycles. The count, credits received less packets sent,
                    must never exceed four. A packet sent with the count at zero is an
                    error, unless ``cand_force`` sent it. Such a packet is dropped by the
                    block and spends nothing, so a credit returned for it takes the
                    count above four.
res_valid, res_data A beat is an edge with res_valid and res_ready high. While res_valid
                    is high and res_ready low, both must hold to the next edge.
                    res_valid must be low from the sixth edge of rst_n low. Beats pair
                    up as beat 0 and beat 1; a reset between them drops the half result
                    with a note.
results             Each result is compared with the next expected line under its mask.
                    A mismatch prints the result number, the beat and every differing
                    field by the interface note's name, with the value seen and the
                    value expected. A result beyond the expected list is an error.
run                 Each wait has a time-out: 30,000 cycles for a credit, and 10,000
                    cycles plus 3,000 for each missing result in ``wait_results`` and
                    ``end``. The watchdog fails any run that passes 1,500,000 cycles.
=================== ======================================================================

A run stops after ten errors. It prints ``BENCH PASS`` as its last line only
when no check failed, and ``BENCH FAIL`` otherwise.

Runs
----

Each run is one folder of the model's vectors, described in full in the note
on the top-level bench runs that is kept with them. The design review's
findings that a bench run covers are listed against it.

=============== =========================================================== ===============
Run             Contents                                                    Findings
=============== =========================================================== ===============
workload        sustained candidates on one window, with the throughput     R1, S6
                figure; also the activity for power
rst_mid         rst_n of minimum width in mid-traffic and during a          R5, R16, R17
                combine, a packet on the first credit afterwards, rst_n
                with results held by res_ready
fe_rst_mid      fe_rst_n of minimum width with candidates queued and in     R5, R7, R15,
                flight, a marker on the first beat taken after it, and one  R16, S5
                on the edge before that beat, which is ignored
backpressure    res_ready low across a frame boundary and across more than  R1, R7
                16 windows, random res_ready
config          a configuration write between two queued candidates,        R18
                status reads, tracker gains 2^-4 to 2^-7, and a packet
                without a credit into a FIFO held full by status reads,
                dropped and counted
track_oneshot   a three-occasion track interleaved with detect-only         R3, S2
                candidates of another sector
nid_mod4        back-to-back candidates with N_ID mod 4 of 1 and 3 and      R1, R13
                timing off by one sample, a lone candidate followed by
                idle, and timing 10 to 17 samples early, which puts the
                phase-slope sum in the left half-plane
cfo             residual CFO of +300 Hz and -5 kHz, settling over           R2, S3
                occasions, a change of the packet CFO
levels          full scale with many combined occasions, and -24 dBFS       R4, R6
halfframe       a change of the half-frame bit within a track               R14
markers         markers before the idle steps end, a candidate more than    S1, S4, S5
                1.04 us after its window, a candidate for a window that is
                still filling (``nowait``)
=============== =========================================================== ===============

The sign-off configuration also runs workload, track_oneshot, cfo and
halfframe with the eight-correlator build as an extra bench. The runs together
must stay under 40 s in Verilator.

Figure
------

``measure stop`` prints ``FIGURE cycles_per_candidate N``, the rounded mean
spacing of the candidate packets sent since ``measure start``. Because a packet
is sent as soon as a credit arrives and a credit returns when a packet leaves
the FIFO, the spacing in steady state is the block's rate of taking
candidates. The goal is at most 1,152 cycles. The workload script should start
the measurement only after the four credits of the reset are spent, or the
first packets lower the mean.

Results
-------

All eleven runs pass on the RTL at commit beb0262 with the vectors of commit
c102470, in both builds. Times are wall-clock seconds of the simulator on one
thread, and cycles are clk cycles to the verdict in the four-correlator build.

=============== ========= ======= ============ =========== ===========
Run             Cycles    Results Packets sent 4 corr. (s) 8 corr. (s)
=============== ========= ======= ============ =========== ===========
workload        63,270    44      44           0.38        0.34
rst_mid         41,207    8       16           0.19        0.18
fe_rst_mid      28,406    10      10           0.11        0.12
backpressure    95,526    12      12           0.36        0.33
config          29,870    23      33           0.19        0.16
track_oneshot   60,966    11      12           0.31        0.25
nid_mod4        72,486    20      20           0.37        0.31
cfo             79,398    18      19           0.33        0.33
levels          335,142   15      265          1.53        1.69
halfframe       42,700    6       7            0.21        0.10
markers         31,014    5       5            0.15        0.15
total           879,985                        4.1         3.9
=============== ========= ======= ============ =========== ===========

The workload run gives ``FIGURE cycles_per_candidate 1152`` in both builds.
The config run sends one packet more than it has credits for, and the block
drops it. A build of the bench with the RTL takes 17 to 23 s on two threads.

Sign-off's bench check passed all eleven runs (5.0 s of simulation). Its
gate-level check passed all eleven on the first synthesized netlist from three
random starts and from all ones, with the runs as they stood at commit
a95080d. It has not been repeated with the present runs, and the gate-level
check of the final netlist has not run, because no routed netlist exists yet.

Mutants and coverage
--------------------

==================== =============== ===============
Figure               Runs at a95080d Runs at c102470
==================== =============== ===============
mutants, all         28 of 30        29 of 30
mutants, control     15 of 20        15 of 20
lines reached        98.7%           99.4%
branches reached     98.2%           98.8%
==================== =============== ===============

The bars are 26 of 30 and 14 of 20 mutants, and 90% of lines and branches.
Both columns were measured with sign-off's mutant and coverage checks, the
second on the RTL at commit beb0262.

Before, no run turned the phase slope between PSS sub-bands past 90 degrees,
so the channel estimate's CORDIC never started from the left half-plane, and
bit 14 of its negated start value (ssbd_chest_cordic.sv, line 39) could be
stuck without effect. The early-timing candidates of nid_mod4 start it from
the second and the third quadrant. With the bit stuck, two of them return the
wrong SSB index and DMRS metric. The overflow, the fourth to seventh tracker
gains and both CORDIC branches account for the new lines and branches.

Six mutants survive in the draw of run r09. Five of them also survived
release 1.0's draw, and we simulated each of those in a copy of the RTL on all
eleven runs in both builds, and none failed. The sixth is new with the FFT
rotators' bypass; its copy passes the FFT unit bench's model comparison and
fails its hold check, and it was not run on the top-level bench. For the two reset mutants we also
moved a 17-cycle rst_n over 25 consecutive cycles around the first transform
output of a candidate. Six of these positions hold a start pulse through the
reset, every one leaves a stray valid, and the results of the candidates after
the reset still matched the model. Each survivor changes a register only in
cycles in which nothing reads it, so we take them as equivalent. The sign-off
proof stops at its time limit on them, because each needs an argument over
several cycles of the schedule and the clock gates.

- u_combiner.scratch with its load condition inverted (ssbd_combiner.sv, line
  95). The register then loads in every clocked cycle but the one of be_start,
  so it takes the new candidate's flags one cycle late. be_lost and be_cand
  hold from the dispatch to the next one, and in the cycle after be_start the
  combiner is in SSS_PHASOR, where no step is issued. scratch only matters
  once the SSS stream issues steps.
- u_combiner.be_ssb with its load condition inverted (line 432). It loads on
  the edge that enters FINISH instead of the one that leaves it. hyp is loaded
  with dmrs_done, which comes at least one edge before that, and lost and
  lmax8 are fixed for the candidate, so the value is the same. The sequencer
  reads be_ssb only with be_done, after FINISH.
- u_sss.u_stage4.count advancing without a valid sample
  (ssbd_sss_stage_flop.sv, line 34). The count can only differ after a gap in
  the stage's input inside a transform. The combiner sends the three passes
  from SSS_STREAM without a pause, the flush follows the last pass directly,
  and every transform start clears the count.
- u_sss.despread_valid high in reset (ssbd_sss.sv, line 179) and
  u_sss.candidate_start without its reset (line 392). After rst_n the unit's
  clock gate closes, so each can leave one stray valid or start pulse, which
  moves on when the next SSS stream opens the gate. Both pass before that
  stream's first transform start, which clears every stage count and the peak
  search. The stray sample is overwritten in the delay lines before it is
  read, and its outputs fall in the first 128 transform slots, which hold no
  group.
- u_fft.u_rotate1.k1 loading for a bypassed sample (ssbd_fft_rotate.sv, line
  141). The product register then loads while the twiddle is W = 1, and the
  output register takes the bypass in exactly those cycles, so the value is
  never read and the outputs stay the same. Only power changes. The FFT unit
  bench's hold check (tests/unit/fft/hold.sv) asserts that the product
  registers hold for W = 1 and fails on this mutant; the top-level bench
  cannot see it.

The draw changes with the RTL. Release 1.0's draw had u_sss.sss_metric with
its load condition inverted (ssbd_sss.sv) in place of the rotator's mutant;
release 1.1's draw (run r09) kills it or leaves it out.

We checked that the bench fails when it should by running it against the RTL
with one bit of an expected result changed (the field is named in the error)
and with a rejected marker marked as accepted, and against a stand-in block
with five credits after reset, three credits after reset, a changed metric,
res_data changing while stalled and an extra result. For the new commands we
ran it against copies of the RTL that return a credit for a dropped packet
(config fails, the count exceeds four) and whose write side leaves reset one
fe_clk cycle early (fe_rst_mid fails, the marker on the first edge is taken).
Each of these failed the run.

Readings of the interface note
------------------------------

Where the note leaves room, the bench takes these readings:

- smp_accept is high in the cycle that starts at the edge after the one at
  which the block's pin register samples the marker.
- res_valid and cand_credit are low from the third rising edge of clk at which
  rst_n is low, and smp_accept from the third of fe_clk at which fe_rst_n is
  low. The bench checks this from the sixth edge, as it starts every check,
  so the third to fifth edges are not checked.
- The credit count is a register on the searcher's side. A credit that
  cand_credit shows after edge k is counted at edge k+1, and the first packet
  that uses it is sampled at edge k+2.
- "The first within four clk cycles after rst_n rises" allows a cand_credit
  register that rises at the fourth edge with rst_n high, so the bench must
  see the first credit by the fifth edge.
- res_ready is held low while rst_n is low, as the search controller is reset
  with the block.
- A packet sent while the searcher's count is zero is the case "sent without a
  credit". The block drops it, so it does not lower the count, and no credit
  may return for it.
- The bench releases fe_rst_n at a falling edge of fe_clk, clear of the setup
  and hold window, so the first beat that the write side takes is the one
  sampled at the second rising edge, and a window that follows puts its
  marker on exactly that beat. A marker sampled at the first edge is not seen
  at all, and the next marker is then the first after fe_rst_n and is
  accepted.

Not checked
-----------

- The bench reads no internal signal, so the combiner loop bound (8 cycles) and
  the transform overflow are left to assertions in the RTL and the unit benches.
- scan_out is not checked in functional mode, and scan shift is checked by its
  own run.
- An overflow is only made with the FIFO held full. A packet that finds the
  FIFO with room but the credit balance at zero is not sent.
- Verilator runs two-state, so an unknown output after reset is left to the
  four-state reset run.
- Results are checked in order and under the model's masks only. A field that
  the model masks out is not checked.

Change CR-1
-----------

Change CR-1 counts bad results with the lost ones in the status result and
adds discard_seen in bit 54 of its beat 1, as the interface note defines. The
released design and its kit-update ECO do not have it. The patched RTL and
the metal-only change ssbd_meco do. The bench is the same, unchanged, and
runs on the patched RTL with the twelve runs tests/cases/cr1_*: each
released run again with the patched model's results, and cr1_discard for the
corner cases. The note on the runs kept with them describes cr1_discard.
Only cr1_config and cr1_discard expect results that differ from the released
design's.

=================== ================================================================
Target              Does
=================== ================================================================
make cr1            patched copies build/cr1/rtl and build/cr1/model, and
                    build/cr1/design.json with the CR-1 runs
make cr1-model      the CR-1 run folders from the patched generator, and the
                    patched check on them
make cr1-sim        the CR-1 runs on the patched RTL in both builds, or with
                    NETLIST= on a netlist, from a random start state
make cr1-sim-case   the CR-1 runs on the released RTL; passes only if exactly the
                    runs whose results CR-1 changes fail, each on a result
make cr1-mutants    the mutants of the CR-1 logic below, each run against the
                    CR-1 runs until one fails
=================== ================================================================

cr1_discard checks each corner case of the interface note with a status
read, and each status result isolates one way in which a discarded result
arises:

=========================================== ==================================================
Status read                                 Lost count and bit 54
=========================================== ==================================================
first after rst_n                           0, 0
after a normal result                       0, 0
after a bad candidate, then one back to     1, 1, then 1, 0
back
after a bad candidate and a normal result   2, 1
after a lost candidate for another window   3, 1
behind a candidate under its read watch     4, 1 (the back end's lost result alone)
when fe_rst_n arrives
after fe_rst_n, behind two queued           6, 1
candidates that it made lost
behind five discards held by res_ready      11, 1
low, a bad candidate, and back to back      12, 1, then 12, 0
first after an rst_n with bit 54 set        0, 0
after a lost candidate for the window in    1, 1
progress at that reset
=========================================== ==================================================

The lost counter's wrap at 2^16 is not reached, because each discarded result
takes a packet and a result line of its own, and the bench reads at most
4,096 of each in a run.

Results of CR-1
~~~~~~~~~~~~~~~

All twelve CR-1 runs pass on the patched RTL in both builds, in 5.9 s of
simulation for the four-correlator build. The released runs still pass on
the released RTL in both builds (5.4 s), and ``make model`` leaves their
folders as they are. On the released RTL, cr1_config and cr1_discard fail on
the lost count and on bit 54, and the other ten pass (run r13). In make signoff the twelve
CR-1 runs also ran on the final netlist of ssbd_meco, the metal-only
change, and all passed (run r14), as did sign-off's gate-level runs of the
CR-1 bench on that netlist.

The lines that the patch adds are reached by the CR-1 runs (Verilator's line
and toggle coverage, ``scripts/cr1_coverage.py``):

=================================================== ===========
Line                                                Count
=================================================== ===========
discard_queued, discard_seen (toggles, fewest of    15, 15
a signal's bits)
discard_seen reset                                  547
discard_seen set                                    28
discard_seen clear                                  19
status beat 1 with bit 54                           27,026
=================================================== ===========

The 28 sets are the 14 lost and bad results of cr1_discard and the 14 of the
other runs. The 19 clears are the 13 status results of cr1_discard and the 6
of cr1_config. The assignment of discard_queued has no line count of its own.

``make cr1-mutants`` runs 25 mutants of the CR-1 logic, of the kinds that
sign-off draws: each condition of discard_queued, the set, the clear and the
lost counter's enable stuck at 0, stuck at 1 or inverted, the set and clear
values stuck, the reset value inverted and the reset lost, and bit 54 stuck
or inverted. cr1_discard kills 24 of them. The one left, the clear's
``head_kind == KIND_STATUS`` stuck at 1, is equivalent: a retire whose head
is not a status read is a lost or bad candidate, for which discard_queued is
high and the set wins. Yosys proves the mutant's sequencer equal to the
patched one register by register (equiv_simple), and the script takes only
such a proof in place of a kill. The lost reset of discard_seen is killed by
the status read after the second rst_n alone, and the clear that ignores
retire by the status reads that wait at the FIFO head.

The tall derivative
~~~~~~~~~~~~~~~~~~~

ssbd_tall is built from the same patched RTL, so its function is checked by
the same runs: sign-off's bench, coverage, mutants and gate-level runs of
the CR-1 bench on its netlist, and its equivalence checks against the
patched RTL. make tall-own also runs the twelve CR-1 runs on its final
netlist, the scan shift through its eight chains and the four-state reset
run on its netlist. All of these passed on layout A3 (run r16) and in the
record of release 1.3.

The speed grade
~~~~~~~~~~~~~~~

ssbd_fast is built from the same patched RTL and checked by the same runs
(make fast-own). Sign-off's power run takes the CR-1 workload with clk at
the grade's period (``+period_ns=0.909``), whose activity covers the same
commands in 64,496 clk cycles. All of these passed on layout a9 (run r19).
The released bench runs its other runs at 1.0 ns, which checks function,
not speed: the grade's speed is sign-off's timing.

Change CR-2
-----------

Change CR-2 numbers every result (seq in bits 23:8 of a candidate result's
beat 0 and in bits 53:38 of a status result's beat 1), on top of CR-1, as the
interface note defines. No released design has it. The patched RTL is
checked by the thirteen runs tests/cases/cr2_*: the twelve CR-1 runs again
with the numbers in their results, and cr2_sequence, which reaches the wrap.
The note on the runs kept with them describes cr2_sequence. Every result of
every CR-2 run has a number, so every CR-2 run expects results that differ
from its CR-1 twin's, and in nothing but the number.

The twelve twins run on the released bench in tb/, unchanged. They are the
runs of build/cr2/design.json, the design file of the CR-2 designs that
sign-off reads, and they fill its twelve bench runs.

The wrap needs 65,536 results after one rst_n, and each takes a packet and a
line of expected results, while the released bench holds 4,096 commands and
4,096 results. The wrap is therefore checked only on a copy of the bench
(build/cr2/tb_wrap, from eco/cr2/bench.patch) whose command and result tables
are raised to 131,072 entries. Every check, time-out and the watchdog are
unchanged in the copy. cr2_sequence runs alone on it, from a second design
file, build/cr2/design_wrap.json, which sign-off does not read, so sign-off
never sees the wrap. cr2_sequence ends at cycle 164,634, well inside the
watchdog's 1,500,000.

=================== ================================================================
Target              Does
=================== ================================================================
make cr2            patched copies build/cr2/rtl and build/cr2/model (CR-1's
                    patches, then CR-2's) and the bench copy build/cr2/tb_wrap,
                    made aside and moved in at the end; build/cr2/design.json
                    with the twelve twins on the released bench, and
                    build/cr2/design_wrap.json with cr2_sequence on the copy
make cr2-model      the CR-2 run folders from the patched generator, and the
                    patched check on them
make cr2-sim        the twelve twins on the released bench, then cr2_sequence on
                    the copy, both on the patched RTL in both builds, or with
                    NETLIST= on a netlist from a random start state; fails if
                    either part fails
make cr2-sim-case   all thirteen runs, each on its own bench, on the CR-1 RTL;
                    passes only if each run fails at its first numbered results
                    and at nothing else, and passes to its end with the numbers
                    masked
make cr2-mutants    the mutants of the CR-2 logic below, each run against the
                    twelve twins until one fails, and against cr2_sequence if
                    none does
make cr2-coverage   line and toggle coverage of the lines that the CR-2 patch
                    adds, summed over all thirteen runs
=================== ================================================================

CR2= names another build folder for all of these, as in ``make cr2-sim
NETLIST=build/feco/final/ssbd.v CR2=build/cr2``.

Every case in the interface note's table under "Change CR-2: result sequence
numbers", the wrap aside, is covered by the twins on the released bench. cr2_discard needed no runs beyond its CR-1
twin's. Numbers below are those that the expected results of each run give:

=========================== =====================================================
Case                        Twin runs
=========================== =====================================================
first result after rst_n    the first result of every run carries 0, among them
                            a status result (cr2_discard), a normal result
                            (cr2_workload) and a detect-only result
                            (cr2_nid_mod4); after an rst_n inside a run, a lost
                            candidate (cr2_rst_mid, cr2_fe_rst_mid) and a status
                            read (cr2_discard)
packets that return no      cr2_config, whose configuration writes, packet of
result                      type 2, commands 2 and 3 and packet dropped for lack
                            of a credit take no number (its 23 results carry 0
                            to 22); candidates without want_result in
                            cr2_track_oneshot, cr2_cfo, cr2_levels and
                            cr2_halfframe
lost and bad results        cr2_discard, 7 lost and 7 bad results, with the
                            candidate lost at the FIFO head without want_result
                            at 9; lost results of the back end in
                            cr2_fe_rst_mid (1) and cr2_discard (12)
status reads back to back   cr2_discard (4 and 5, 24 and 25); cr2_config's four
                            status reads behind five held results (19 to 22)
stalled result port         cr2_discard, five discards held by res_ready low and
                            four packets behind them (17 to 25); cr2_backpressure
                            and cr2_config
front-end reset             cr2_fe_rst_mid (one candidate in its read and three
                            queued, 1 to 4, then 5 and 6); cr2_discard (12, a
                            status read at 13, then 14 and 15)
rst_n in traffic            cr2_rst_mid, whose second rst_n drops the results of
                            tags 9 and 10 (numbers 3 and 4), queued with
                            res_ready low, and three candidates behind them; the
                            next result carries 0. Also the first rst_n of
                            cr2_rst_mid, in mid-combine after number 2, and the
                            rst_n of cr2_fe_rst_mid after number 6
65,536 results since rst_n  cr2_sequence alone, on the bench copy
=========================== =====================================================

The bench sees only the port. That tags 9 and 10 of cr2_rst_mid were queued
before its second rst_n was read from result_seq in a build of the twelve
twins with a monitor bound into the sequencer, which the project does not
keep. The bench itself fails if a dropped result leaves the port, or if the
next one carries a number other than 0.

The model's check compares the number in every result of every run with the
count of results before it since the script's last rst_n. In cr2_sequence the
generator also gives each result its number by hand, following the interface
note's case table:

=========================================== ==================================================
Part of cr2_sequence                        Numbers
=========================================== ==================================================
status read straight after rst_n            0
normal result, a candidate without          1, none, none, 2
want_result, a configuration write, a
detect-only result
three status reads back to back             3, 4, 5
two bad and two lost candidates (one        6 to 9, status 10
without want_result), a status read
res_ready low: five discards held, then a   11 to 19, in order, after 5,000 cycles of stall
status read, a bad candidate and two        and res_ready at 5%
status reads behind them
a normal result, then fe_rst_n with one     20 to 25, the numbering goes on
candidate in its read, a status read and
two candidates queued, a status read after
rst_n with five bad results held by         those five dropped; the status read after it 0,
res_ready                                   the lost candidate after that 1
65,539 lost and bad results with 19 status  2 to 65,535, then 0 to 23; the four status reads
reads among them                            back to back read 65,534, 65,535, 0 and 1
two status reads and a normal result        24, 25 and 26
after the wrap
=========================================== ==================================================

The lost counter and the accepted counter pass 2^16 in the same part, so
their wrap, which the CR-1 runs do not reach, is checked as well: the last
two status reads show 4 for both. These too are checked on the bench copy
alone.

Results of CR-2
~~~~~~~~~~~~~~~

The figures below come from the uncommitted working tree on top of commit
54e75c1, with ``make cr2``, ``make cr2-model``, ``make cr2-sim``, ``make
cr2-sim-case``, ``make cr2-coverage``, ``make cr2-mutants``, ``make cr1-sim``
and ``make cr1-sim-case``, run one after another on two threads each. Times
include the bench builds, which started from empty CR-2 build folders.

``make cr2`` wrote build/cr2/design.json with the twelve twins on the released
bench and build/cr2/design_wrap.json with cr2_sequence on the copy.
``make cr2-model`` (25 s) wrote the thirteen folders and its check passed on
all of them. ``make cr2-sim-case`` checks that each twin's expected results
equal its CR-1 run's once the numbers are cleared, and they do.

=========================== ============ ========= ==================================
Run                         Bench        Result    Figures (four correlators)
=========================== ============ ========= ==================================
twelve twins, make cr2-sim  released     all pass  202 results, 4.0 s of simulation;
                                                   cr2_workload gives ``FIGURE
                                                   cycles_per_candidate 1152``; at
                                                   most 286 commands a run
cr2_sequence, make cr2-sim  copy         pass      65,589 results from 65,596
                                                   packets (65,641 commands), cycle
                                                   164,634, 0.8 s
=========================== ============ ========= ==================================

Both builds pass every run. ``make cr2-sim`` took 72 s in all, with a bench
build of its own beside it for part of the time. ``make cr2-sim-case`` took
40 s and passed: on the CR-1 RTL every CR-2 run fails, and the results that
the bench reports are exactly the first numbered ones, up to its limit of ten
errors (all of them in cr2_rst_mid (5), cr2_fe_rst_mid (8), cr2_halfframe (5)
and cr2_markers (4), and the first ten elsewhere). With the numbers taken out
of the compare masks, all thirteen pass to their end on the CR-1 RTL,
cr2_sequence with its 65,589 results among them.

Sign-off's own design and bench checks were run on the CR-2 change's
configuration alone (``signoff run signoff/ssbd_feco.toml --only
design,bench``), which reads build/cr2/design.json. Both passed, with 14 of
14 and 16 of 16 items, on the twelve twins and the released bench, and gave
bench_cycles_per_candidate = 1152.

The CR-1 runs still pass on the CR-1 RTL in both builds (``make cr1-sim``,
all 24 runs, 4.1 s of simulation for the four-correlator build), and ``make
cr1-sim-case`` still passes: on the released RTL only cr1_config and
cr1_discard fail.

The lines that the patch adds are reached by the CR-2 runs (``make
cr2-coverage``, 84 s, line and toggle coverage of the simulator, counts summed
over the twelve twins on the released bench and cr2_sequence on the copy, in
the four-correlator build). All ten counted lines are reached:

=================================================== ===========
Line                                                Count
=================================================== ===========
result_queued (toggles, fewest of both directions)  65,683
result_seq (toggles, fewest of any bit)             1
result_seq reset                                    625
result_seq enable, increment                        1,001,630, 65,798
result_write from result_queued                     1,067,428
lost result from the back end, with seq             4
normal result, with seq                             413
status beat 1, with seq                             37,545
lost or bad result at the FIFO head, with seq       1,030,091
=================================================== ===========

The lines that load the result registers run in every cycle in which their
branch is taken, not only when a result is queued. Bit 15 of result_seq rises
and falls once, in cr2_sequence's wrap. The twelve twins alone leave it
untoggled, and the coverage script then fails on that line.

``make cr2-mutants`` (545 s) runs 36 mutants of the CR-2 logic, of the kinds
that sign-off draws: each term of result_queued stuck at 0, stuck at 1 or
inverted, and its OR as AND; result_write inverted and stuck at 0; the reset
value of result_seq at 1 and with bit 15 set, and its reset lost; the count
enable inverted and stuck, the increment stuck at 0 and turned into a
decrement, bit 0 of the count stuck at 1 and bit 15 stuck at 0; and in each
of the four result words, the number stuck at 0, its bit 0 inverted and the
lowest reserved bit below it stuck at 1, and in the status word also bit 15
of the number stuck at 0. All 36 are killed and none is equivalent:

=========================== =========== ======================================
Killed by                   Mutants     Bench
=========================== =========== ======================================
cr2_discard                 33          released
cr2_track_oneshot           1           released (done_result stuck at 1)
cr2_sequence                2           copy (count bit 15 stuck at 0, status
                                        number bit 15 stuck at 0)
=========================== =========== ======================================

The two bit-15 mutants survive the twelve twins, and the proof of
equivalence fails on both, so only the wrap on the bench copy kills them.

Each check still fails on its bad input. These were run once, by hand, into
build/cr2/bad:

=================================================== ==================================================
Bad input                                           Outcome
=================================================== ==================================================
cr2_sequence on the released bench                  ``script.txt holds more than 4096 commands``,
                                                    ``expected.txt holds more than 4096 results``,
                                                    BENCH FAIL
design files from a CR-2 copy without its RTL       ``CR-2 DESIGN FAIL: missing build/cr2/no_rtl/...``
model whose count survives rst_n                    cr2_rst_mid, cr2_fe_rst_mid, cr2_discard and
                                                    cr2_sequence fail, ``4 checks failed``
case check with the CR-2 RTL as its base            ``CR-2 CASE FAIL``, all thirteen runs passed
coverage of the twelve twins alone                  ``CR-2 COVERAGE FAIL: not reached
                                                    ssbd_ctrl_sequencer.sv:231`` (bit 15)
mutants 23 and 35 against the twelve twins alone    both survive and their proofs fail, exit 1
=================================================== ==================================================

The CR-2 runs ran on ssbd_feco's final netlist (make cr2-sim
NETLIST=build/feco/final/ssbd.v, in make feco-own of run r22, layout of
commit da733ec): the twelve twins passed in both builds from a random start,
and cr2_sequence passed on the bench copy, the wrap at 2^16 included.
Sign-off's gate-level check of ssbd_feco passed in the same run. make cr2
was also run with a build folder outside the repository (CR2=/tmp/cr2x),
twice, and wrote both design files there.

Running
-------

The bench is built and run from the project's root. For our own builds:

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal --top-module ssbd_tb \
       -Mdir build/bench/dmrs4 -o ssbd_tb \
       rtl/ssbd_pkg.sv rtl/lib/*.sv $(ls rtl/*.sv | grep -v ssbd_pkg) -f tests/bench.f
   build/bench/dmrs4/ssbd_tb +test=workload +period_ns=1

``make sim`` builds both correlator counts and runs every listed run.
