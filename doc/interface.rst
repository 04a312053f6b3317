ssbd interface
==============

The block takes candidates from the PSS searcher on the north edge, samples
from the front end on the west edge, and returns result packets on the east
edge. This note gives what is seen at every port, closely enough to verify the
block from it. The frame schedule and the arithmetic are in the specification
(doc/spec.rst).

Ports
-----

Every input is sampled by a register at the pin and every output comes from a
register, with no logic between the pin and its flop. The one exception is
res_ready, which drives the load enables of the result port registers directly,
because a registered copy could not hold a beat until it is taken.

============== ===== ===== ======== ===== ==================================================
Port           Dir   Width Clock    Edge  Function
============== ===== ===== ======== ===== ==================================================
fe_clk         in    1              west  front-end clock, 245.76 MHz
fe_rst_n       in    1              west  front-end reset, active low
smp_data       in    64    fe_clk   west  two complex samples
smp_valid      in    1     fe_clk   west  smp_data holds samples
smp_window     in    1     fe_clk   west  first beat of an SSB window
smp_accept     out   1     fe_clk   west  a window marker was accepted
clk            in    1              north core clock, 1.0 GHz
rst_n          in    1              north core reset, active low
cand_data      in    48    clk      north candidate or configuration packet
cand_valid     in    1     clk      north one packet this cycle
cand_credit    out   1     clk      north one packet slot freed
res_data       out   64    clk      east  result beat
res_valid      out   1     clk      east  res_data holds a beat
res_ready      in    1     clk      east  the controller takes the beat
scan_en        in    1              south scan shift when high
scan_in        in    8              south chain inputs (bit 0 fe_clk, bits 1 to 7 clk)
scan_out       out   8              south chain outputs
============== ===== ===== ======== ===== ==================================================

The scan ports are inactive in functional mode (scan_en low). Until the chains
are stitched in the layout, scan_out is tied low in the RTL. In scan shift,
scan_en is timed against clk like res_ready and scan_in[7:1]: it may change up
to 4 ns (40% of the 10 ns shift period) after the mean clock arrival at the
registers and must hold until that arrival, and it reaches every scan
flip-flop's and clock gate's test enable within the cycle.

Timing reference by mode
------------------------

A port budget counts either from the clock edge at the clock pin
(``-clock clk`` in the constraints, against = "pin" in the locked limits) or
from the mean clock arrival at the block's registers (``at_mean_arrival``,
against = "mean", the default). The released designs are ssbd, ssbd_eco,
ssbd_meco and ssbd_tall.

============== ============================ =============== =============== =============== ===============
..                                          Released designs                ssbd_fast
-------------- ---------------------------- ------------------------------- -------------------------------
Interface      Ports                        func            shift           func            shift
============== ============================ =============== =============== =============== ===============
sample bus     smp_data, smp_valid,         mean (fe_clk)   mean (fe_clk)   mean (fe_clk)   mean (fe_clk)
               smp_window, smp_accept
candidate link cand_data, cand_valid,       pin (clk)       mean (clk)      pin (clk)       pin (clk)
               cand_credit
result port    res_data, res_valid,         mean (clk)      mean (clk)      mean (clk)      mean (clk)
               res_ready
scan, clk      scan_en, scan_in[7:1],       mean (clk)      mean (clk)      mean (clk)      mean (clk)
               scan_out[7:1]
scan, fe_clk   scan_in[0], scan_out[0]      mean (fe_clk)   mean (fe_clk)   mean (fe_clk)   mean (fe_clk)
resets         rst_n, fe_rst_n              max delay       max delay       max delay       max delay
============== ============================ =============== =============== =============== ===============

Counting from the mean arrival assumes that the logic outside is clocked in
step with the block's registers, so the insertion delay of the block's clock
tree is charged to neither side. The candidate link is timed from the pin
in func because the searcher's channel has no repeater flop in front of the
block, so its 650 ps are set outside the block. The link's registers must then
absorb their own insertion delay, and cand_credit must leave the block within
320 ps of the clock edge at the pin (229 ps at the 909 ps period of ssbd_fast).

In scan shift the released designs count every core port from clk's mean
arrival, the link included (the "*" entry of their limits). cand_credit's
func setup then counts from the pin and its shift hold from the later mean
arrival, so its delay from the clock edge at clk must exceed the mean
insertion delay and still stay within the 320 ps. On ssbd_tall this window
left cand_credit at +2.1 ps of shift hold at FF against the +10 ps target, a
miss listed as open for release 1.3. The released designs keep these limits
and that miss. ssbd_fast counts the link from the pin in both modes, because
the searcher's clock does not change with the block's mode. Its limits carry
a shift entry for cand_* against "pin", and its constraints select the same
reference with SSBD_CAND_SHIFT_REFERENCE=pin, which the released designs
leave unset.

The reset inputs have no budget against either reference. Each has a max
delay of one core period (1,000 ps, or 909 ps in ssbd_fast) to its
synchronizer in both modes, with clock latency ignored and no hold check.

Sample bus
----------

A beat is a rising edge of fe_clk with smp_valid high. smp_data holds two
consecutive samples, the earlier in the low half:

=========== ==========================================
Bits        Field
=========== ==========================================
15:0        I of sample 2k, two's complement
31:16       Q of sample 2k
47:32       I of sample 2k+1
63:48       Q of sample 2k+1
=========== ==========================================

A window is 768 beats (1,536 samples at 7.68 Msps). It starts at a beat with
smp_window high, and beats are counted from that one. smp_window without
smp_valid is ignored. The block accepts a marker only when it is sampled 257
or more fe_clk edges after the previous window's 768th beat, or when it is the
first marker after fe_rst_n. An accepted marker makes smp_accept high for
exactly one fe_clk cycle: it rises at the first fe_clk edge after the edge that
sampled the marker beat, and falls at the next edge. A marker that is not accepted is ignored
with its beat, and so are beats after the 768th beat of a window until the next
accepted marker.

Windows are numbered by accepted markers, modulo 16. The first window accepted
after fe_rst_n is window 0, and the searcher restarts its own count at zero
when it resets the front end. A searcher that counts smp_accept pulses always
agrees with the block.

Candidate link
--------------

A packet is a rising edge of clk with cand_valid high. The searcher keeps a
credit count, which is zero while rst_n is low, rises by one for each clock
cycle with cand_credit high, and falls by one for each packet sent. The
candidate FIFO holds four packets. After rst_n rises, the block raises
cand_credit for four consecutive cycles, then once for each packet that leaves
the FIFO. A packet sent without a credit is dropped and counted as an overflow. A
packet that arrives while the synchronized rst_n is low is dropped without
being counted. A candidate that reaches the pins less than six clk cycles
after its window's smp_accept rises may be lost, because the new window
number has not yet crossed to the core.

Candidate packet (cand_data[47:46] = 0):

=========== ================= =====================================================
Bits        Field             Meaning
=========== ================= =====================================================
47:46       type              0
45:42       window            window number, as counted by accepted markers
41:33       timing            first sample of symbol 0's FFT window (after the CP),
                              0 to 458 within the window
32:19       cfo               signed CFO, in units of 2 pi 2^-20 rad per sample
                              (7.324 Hz), applied by the block's rotator
18:17       sector            N_ID(2), 0 to 2 (3 is treated as bad timing)
16          new_combination   start a new combination with this candidate
15          want_result       return a result for this candidate
14          detect_only       detect on this candidate's own tones; the track is
                              neither read nor written
13          half_frame        half-frame bit n_hf of this SSB
12:8        reserved          zero
7:0         tag               returned in the result
=========== ================= =====================================================

Configuration packet (cand_data[47:46] = 1):

=========== ================= =====================================================
Bits        Field             Meaning
=========== ================= =====================================================
47:46       type              1
45:44       command           0: write, 1: read status, 2 and 3: no effect
43          lmax8             1: L_max = 8; 0: L_max = 4 (reset value 0)
42:40       track_shift       residual-CFO tracker gain 2^-track_shift (reset 2)
39:8        reserved          zero
7:0         tag               returned in a status result
=========== ================= =====================================================

A write takes effect for every candidate that enters the FIFO after it. Each
candidate carries the configuration in force when it entered, so a write never
changes a candidate already queued or in flight. Packets of type 2 and 3 are
ignored. Every packet, of any type, takes a FIFO slot and returns its credit
when it leaves the FIFO head. A configuration write leaves as soon as it
reaches the head. A status read leaves the head only when no candidate is in
flight and the result FIFO has room, so results stay in order. Its counters are
read when the status result is queued, so packets already behind it in the
FIFO are counted.

Results
-------

A result is two beats on res_data, beat 0 first. A beat is an edge of clk with
res_valid and res_ready both high. res_data and res_valid hold until the beat
is taken, and the two beats of a result are never separated by a beat of
another result. res_valid and cand_credit are low from the third rising edge
of clk at which rst_n is low until the reset ends, and smp_accept is low from
the third rising edge of fe_clk at which fe_rst_n is low until that reset
ends. A reset that falls within the setup or hold window of a clock edge can
take effect one edge later.

Candidate result, beat 0:

=========== ================= =====================================================
Bits        Field             Meaning
=========== ================= =====================================================
63:62       kind              0
61:54       tag               the candidate's tag
53:45       nid1              decided N_ID(1), 0 to 335
44:42       ssb_index         decided SSB index: i_SSB with L_max = 8; with L_max =
                              4, bits 43:42 give i_SSB and bit 44 is zero
41:40       sector            the candidate's N_ID(2)
39:36       window            the candidate's window
35          lost              the window was overwritten or the front end reset;
                              zero in a bad result
34          bad               timing above 458 or sector 3
33          detect_only       the candidate's flag
32          new_combination   the SSS sums restarted with this candidate
31          dmrs_restart      the DMRS sums restarted with this candidate
30:24       occasions         occasions in the SSS sums, saturating at 127
23:8        seq               with change CR-2 only: the number of results queued
                              before this one since rst_n, modulo 2^16; zero
                              without CR-2
7:0         reserved          zero
=========== ================= =====================================================

Candidate result, beat 1:

=========== ================= =====================================================
Bits        Field             Meaning
=========== ================= =====================================================
63:40       sss_metric        squared magnitude of the SSS peak, scaled as the
                              specification states
39:16       dmrs_metric       squared magnitude of the best DMRS correlation
15:0        cfo_residual      signed residual CFO after this candidate, in units of
                              2 pi 2^-20 rad per sample
=========== ================= =====================================================

A lost or bad result has nid1, ssb_index, new_combination, dmrs_restart, both
metrics and cfo_residual zero, and occasions as before the candidate (zero if
no track candidate has been processed since rst_n). Lost and bad candidates
always return a result. Other candidates return one only with want_result or
detect_only.

Status result (after a status read), beat 0:

=========== ================= =====================================================
Bits        Field             Meaning
=========== ================= =====================================================
63:62       kind              1
61:54       tag               the configuration packet's tag
53:38       accepted          candidates accepted into the FIFO since rst_n, modulo
                              2^16
37:22       lost_results      lost results queued since rst_n, modulo 2^16; with
                              change CR-1, lost and bad results
21:6        overflows         packets dropped for lack of a credit since rst_n,
                              modulo 2^16
5:0         reserved          zero
=========== ================= =====================================================

Status result, beat 1:

=========== ================= =====================================================
Bits        Field             Meaning
=========== ================= =====================================================
63          lmax8             as configured when the status read entered the FIFO
62:60       track_shift       as configured when the status read entered the FIFO
59:56       window            the synchronized window number; 15 from fe_rst_n
                              until the first window after it is accepted
55          window_valid      the core has a valid window
54          discard_seen      with change CR-1 only: a lost or bad result was
                              queued after the previous status result; zero
                              without CR-1
53:38       seq               with change CR-2 only: as in a candidate result;
                              zero without CR-2
37:0        reserved          zero
=========== ================= =====================================================

Change CR-1: discarded results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search controller's diagnostics must tell discarded results from
delivered ones without reading the result stream. The released counter left
bad results out, and nothing showed whether a result had been discarded since
the previous status read. CR-1 changes two fields of the status result:

1. lost_results (beat 0, bits 37:22) counts every lost or bad result queued
   since rst_n, modulo 2^16. These are the discarded results.
2. discard_seen (beat 1, bit 54) is 1 when a lost or bad result was queued
   after the previous status result, or after rst_n when there was none.
   Queueing the status result that reports it clears it.

A result counts when it is queued in the result FIFO, not when it is taken at
the port, and the other fields of beat 1 are as before. The released design
(release 1.1, the base of release 1.2 and its kit-update ECO, ssbd_eco) does
not have CR-1: it counts lost results alone and reads bit 54 as zero. The
metal-only change of the kit-updated layout (ssbd_meco) has it.

Because results are queued in packet order, one at a time, the fields follow
from the order of the packets:

========================================= ===================================================
Case                                      Outcome
========================================= ===================================================
first status read after rst_n             lost_results and discard_seen count only the lost
                                          and bad results queued before it since rst_n, so
                                          with none both are zero
rst_n with discard_seen set               the counter and the flag clear with the other
                                          counters
front-end reset with candidates queued    each candidate that fe_rst_n makes lost counts
                                          when its lost result is queued; a status read
                                          queued behind the candidate under its read watch
                                          and ahead of the others counts that one only
back-to-back status reads                 both show the same counter; the second has
                                          discard_seen at zero
normal result between a discard and a     discard_seen stays set; only a status result
status read                               clears it
stalled result port (res_ready low)       discarded results are counted as they enter the
                                          result FIFO; a status read behind them waits in
                                          the candidate FIFO until the result FIFO has room,
                                          and then counts every one of them
discarded result and status result in     cannot happen, because one result at most is
one cycle                                 queued each cycle
65,536 discarded results                  the counter wraps to zero; discard_seen is set
========================================= ===================================================

Change CR-2: result sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search controller must be able to tell from the result stream alone that
a result went missing on its side. CR-2 numbers every result, on top of CR-1:

============================= =========== ==============================================
Result                        Bits        Field
============================= =========== ==============================================
candidate result, beat 0      23:8        seq
status result, beat 1         53:38       seq
============================= =========== ==============================================

seq is the number of results queued in the result FIFO since rst_n, modulo
2^16, before this one, so the first result after rst_n carries 0. Candidate
results (lost and bad ones included) and status results count alike. A result
counts when it is queued, not when it is taken at the port. Bits 7:0 of
candidate beat 0 stay zero, bit 54 of status beat 1 is still CR-1's
discard_seen, and every other field is as with CR-1.

Results leave in the order in which they are queued, so on the controller's
side each result carries the previous one's seq plus one, modulo 2^16. A
result that breaks this shows that results were lost in between. After it
resets the block, the controller expects 0 again.

No released design has CR-2. The change exists as patches to the RTL and
the model in eco/cr2/, which the build applies to copies. A third patch there
makes the testbench copy for the wrap.

The wrap is checked only on a copy of the testbench whose command and result
tables are raised to 131,072 entries, because the released testbench holds
4,096 of each and the wrap takes 65,536 results after one rst_n. Every check,
time-out and the watchdog are unchanged in the copy. Every other case below
is checked on the released testbench.

========================================= ===================================================
Case                                      Outcome
========================================= ===================================================
first result after rst_n                  carries 0, whatever its kind
packets that return no result             a configuration write, a packet of type 2 or 3, a
                                          candidate without want_result that is processed,
                                          and a packet dropped for lack of a credit take no
                                          number
lost and bad results                      numbered like every other result, including a
                                          candidate lost at the FIFO head without
                                          want_result
status reads back to back                 consecutive numbers
stalled result port (res_ready low)       numbered as they enter the result FIFO; results
                                          held at the port keep their numbers, and those
                                          queued behind them follow in order
front-end reset                           the numbering goes on; the lost results that
                                          fe_rst_n causes are numbered as they are queued
rst_n in traffic                          results held in the result FIFO and at the port
                                          are dropped, and the count clears with the other
                                          counters; the first result after rst_n carries 0
65,536 results since rst_n                the next result carries 0, and the numbering goes
                                          on from there
two results in one cycle                  cannot happen, because one result at most is
                                          queued each cycle
========================================= ===================================================

Order of results
----------------

Results leave in the order in which their packets left the FIFO. A lost or bad
candidate, and a status read, leave the FIFO head only when no earlier
candidate is in flight, so their results never pass earlier ones.

Where requests meet
-------------------

========================================= ===================================================
Case                                      Outcome
========================================= ===================================================
cand_valid with the FIFO full             packet dropped, overflow counted, no credit
push and pop in one cycle                 both take place
window marker before the idle steps end   ignored, no smp_accept, the window goes on
candidate for a window not current        lost result, nothing processed
window overwritten while queued           lost result when it leaves the FIFO
window overwritten during its read        processed with no write-back, lost result
fe_rst_n while candidates are queued      each queued candidate, and each whose read
                                          has not ended, is lost
configuration between two candidates      the first keeps the old, the second the new
tone-buffer halves                        a candidate takes the half that the back end
                                          released last; no two candidates share one
accumulator banks                         used by one back-end candidate at a time
result FIFO full (res_ready low)          five results are held, one at the port
                                          and four in the FIFO; candidates already
                                          started finish, then no frame starts, then
                                          credits stop
rst_n during traffic                      see Resets
========================================= ===================================================

Resets
------

Both resets are synchronous inside the block, through two-flop synchronizers,
and must be held low for at least four fe_clk cycles.

rst_n alone empties the candidate FIFO, the result FIFO and every back-end
stage, clears the counters, restores the configuration's reset values and
ends the track, so the next candidate starts a new combination whatever its
flags. The write side runs on. The core takes no candidate for the window in
progress at reset: a candidate for it is lost, until the next accepted marker
starts a new window. cand_credit restarts with four pulses on consecutive cycles,
the first within four clk cycles after rst_n rises.

fe_rst_n alone stops the write side and restarts window numbering. The first
beat that the write side takes is the one sampled at the second rising edge of
fe_clk at which fe_rst_n is high, or the third if fe_rst_n rises within the
setup or hold window of an fe_clk edge. A front end whose release is not timed
to fe_clk sends its first marker at the third edge or later. In the core,
every queued candidate, and every started one whose window read has not ended,
is marked lost. A candidate whose tones are already in the tone buffer returns
a normal result. No candidate is started until the synchronized pointer shows
the reset value and a new window has begun.

Either clock may stop while the other runs. A domain whose clock starts later
is reset before use. While fe_clk is stopped, a candidate for the window in
progress whose symbols are not yet written waits at the FIFO head until they
are written or fe_rst_n is asserted.
