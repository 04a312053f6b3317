Control
-------

The control unit (u_ctrl) runs on the free-running clk. It takes packets from
the candidate link into a four-entry FIFO, starts candidates on the frame grid,
hands them to the back end in order and returns their results through a result
FIFO.

===================== ==========================================================
Module                Function
===================== ==========================================================
ssbd_ctrl_candidates  link pin registers, credits, configuration registers,
                      candidate FIFO with lost and bad bits, accepted and
                      overflow counters
ssbd_ctrl_sequencer   frame counter, start decision, tone-buffer halves, read
                      watch, back-end dispatch, result assembly, lost counter,
                      and with change CR-1 the discard flag
ssbd_ctrl_results     result FIFO of four results and the result port registers
===================== ==========================================================

Candidate link and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

cand_data and cand_valid are registered at the pins and cand_credit comes from
a register. The unit keeps two counts:

- owed, the credits still to be returned. It is four after rst_n and rises by
  one for each packet that leaves the FIFO head. cand_credit is high in every
  cycle with a credit owed or a packet leaving, so the four credits after reset
  come on consecutive cycles, the first at the third clk edge after the pin
  rst_n rises. A started candidate leaves the FIFO in frame cycle 1,151, so
  its credit is high in frame cycle 0, one cycle later for each credit still
  owed.
- balance, the credits that the searcher can have spent by the packet in the
  pin register. A credit pulse counts from the cycle after it. A packet that
  finds the balance at zero is dropped and counted as an overflow, even if the
  FIFO has room.

Packets that reach the pin register while the synchronized reset is low are
dropped without being counted, since the counters are held at zero.

Every packet is decoded on entry. A candidate gets a descriptor (cand_t) with
lmax8 and track_shift as they stand, a bad bit (timing above 458 or sector 3)
and a lost bit. A configuration write updates lmax8 and track_shift at entry,
so it applies to every packet that enters after it. Packets of type 2 and 3
and configuration commands 2 and 3 take a slot and do nothing else.

Lost bits
~~~~~~~~~

A queued candidate's lost bit is set at entry, and in any later cycle, when
ptr_valid is low, ptr_window differs from the candidate's window or
fe_reset_seen is high. Because the window number only changes when a marker is
accepted, a complete window stays current, and its candidates are processed
however long they waited, until the next window begins.

A started candidate is watched in the same way for 1,158 cycles from its
frame_start, which covers its last macro read in frame cycle 1,152 and the
pointer's crossing delay. If its window changes in that time, it goes to the
back end with be_lost, which disables write-back, and its result is lost. Once
the watch ends, the tones are in the tone buffer and a later window change or
front-end reset does not affect the candidate.

Frame sequencer
~~~~~~~~~~~~~~~

The frame counter runs from 0 to 1,151 from rst_n on. In cycle 1,151 the head
candidate is started, with frame_start high in cycle 0, when all of these hold:

- its lost and bad bits are clear;
- ptr_valid is high, ptr_window is its window and ptr_count is above
  (timing + 1,077) / 2, the last word of symbol 3, so the read never waits
  for the front end;
- a tone-buffer half is free;
- the results in the result FIFO (including one written in this cycle, but
  not the one held at the port) plus the candidates in flight are fewer than
  four, so the result of every started candidate has a place.

When both halves are free, the candidate takes the one released last.
frame_half, frame_cand and the half's descriptor (desc0 or desc1) are set with
frame_start. A half is owned from frame_start until be_done of its candidate.

Head packets that need no frame leave at once, in any cycle:

=================================== ==============================================
Head packet                         Leaves the FIFO
=================================== ==============================================
configuration write, types 2 and 3  at once
status read                         when no candidate is in flight and the result
                                    FIFO has room; the status result is queued
lost or bad candidate               under the same condition; its result is queued
=================================== ==============================================

Holding these until nothing is in flight keeps results in packet order with a
single write port into the result FIFO. A status result reads the counters and
the pointer when it is queued, so it counts every packet that entered before
that cycle.

Back end
~~~~~~~~

The oldest owned half whose read watch has ended is dispatched when the back
end is idle: be_start pulses for one cycle, and be_half, be_lost and be_cand
hold until the next dispatch. be_done frees the half and, with the result
fields, gives the result:

======================= ===========================================================
Candidate               Result
======================= ===========================================================
processed               returned with want_result or detect_only; fields from the
                        back end, ssb_index bit 2 cleared when lmax8 is 0
processed with be_lost  always returned, lost set, nid1, ssb_index, metrics and
                        cfo_residual zero, occasions as before the candidate
lost or bad in the FIFO as above, queued when it leaves the FIFO; a bad candidate
                        has bad set and lost clear
======================= ===========================================================

The unit keeps the track's occasions from be_occasions of the last candidate
that was neither lost nor detect-only, and uses it in lost and bad results.
The lost counter rises with each lost result queued.

With res_ready high, be_start for candidate n is high in cycle 7 of frame
n + 1. The back end must return be_done by cycle 1,150 of that frame, or
candidate n + 2 waits a frame for its half. One candidate is then started
every 1,152 cycles.

Change CR-1
~~~~~~~~~~~

The search controller's diagnostics must tell discarded results from
delivered ones without reading the result stream, so CR-1 counts bad results
with the lost ones and adds a flag for a discard since the last status read.
The interface note defines both fields and the outcome of each corner case.
The change sits in ssbd_ctrl_sequencer alone. Its RTL is kept as
eco/cr1/rtl.patch, which the build applies to a copy of the RTL, and it is
made in the layout as a metal-only change on spare cells (ssbd_meco). The
released RTL, from which the base and its kit-update ECO are built, does not
have it.

============== ===== ===== ========================================================
Register       Bits  Reset Function
============== ===== ===== ========================================================
lost_count     16    0     rises by one in every cycle with discard_queued
discard_seen   1     0     set in every cycle with discard_queued, cleared when a
                           status result is queued; status beat 1, bit 54
============== ===== ===== ========================================================

discard_queued is high in the cycle in which a lost or bad result is written
to the result FIFO. That is be_done with done_lost, for a candidate lost
under its read watch, or the retire of a candidate at the FIFO head, which is
lost or bad. The released counter takes the same two terms but leaves bad
candidates out of the second.

A status result loads discard_seen into bit 54 in the cycle in which it
retires, and the clear takes effect at the same edge, so the result reports
every discard queued before it and none after. The set would win over the
clear, but the two never meet: a retire needs both halves free while be_done
needs one owned, and one retire takes one head packet.

The corner cases follow from where the terms arise:

- After rst_n both registers are zero, so the first status read reports only
  discards queued before it.
- fe_reset_seen sets the lost bits. The candidate under its read watch counts
  at be_done, and the queued ones count as each retires. A status read
  between them in the FIFO retires after be_done and before the others.
- Back-to-back status reads retire one after the other with no result
  between them, so the second finds discard_seen clear.
- With res_ready low, retire waits until the result FIFO has room. A discard
  counts when it retires, and a status read waiting at the head sees every
  discard that retired before it.

Result FIFO and port
~~~~~~~~~~~~~~~~~~~~

The FIFO holds four results of two beats. It feeds the res_data and res_valid
registers through a skid register, so a full stop of the port holds up to five
results. The two beats of a result are read one after the other from a single
FIFO, so they are never split.

res_ready is the one input that is not taken through a pin register. A beat is
taken at the edge where res_valid and res_ready are both high, so res_data and
res_valid must load the next beat at that same edge. res_ready therefore drives
the load enables of the port and skid registers directly (about 130 flops,
three gate levels). The FIFO read side sees only the skid register's state.
This path has the 600 ps left by the 400 ps input delay.

With the result port stalled, the FIFO fills, then no frame starts, then no
packet leaves the FIFO, and credits stop. The back end never waits for the
FIFO, because each started candidate has its place.

Resets
~~~~~~

rst_n empties the candidate FIFO, the result FIFO, the halves and the back-end
state, clears the counters and restores lmax8 = 0 and track_shift = 2.
res_valid, cand_credit, frame_start and be_start are low in reset. After the
reset the pointer's ptr_valid stays low until a new window starts, so
candidates for the window in progress return lost results.

fe_reset_seen sets the lost bit of every queued candidate and of any candidate
under the read watch.

Synthesis
~~~~~~~~~

Trial synthesis of the unit alone at the SS corner with RVT, LVT and SLVT
cells, 1.0 GHz, 30 ps setup uncertainty, 650 ps delays on the candidate link
and 400 ps on the result port:

=============================== ===========================================
Figure                          Value
=============================== ===========================================
cells                           3,860 (1,288 registers)
SLVT share                      1%
clock                           met by the layout estimate, 6 ps to spare
latest path                     FIFO read index to the result beat
=============================== ===========================================

Most registers are the result FIFO (512 bits), the port and skid registers
(128), the candidate FIFO (4 by 48) and the two half descriptors.

Verification
~~~~~~~~~~~~

The unit testbench (tests/unit/ctrl) drives the candidate link as a searcher
that counts credits, the write pointer as the capture unit presents it, and a
back end that answers each be_start after 760 cycles with fields taken from
the tag. Expected results are built in packet order and compared field by
field. It checks:

- back-to-back candidates 1,152 cycles apart once the window is complete, and
  no start before the window holds the candidate's last word;
- frame starts only on the frame grid, no half used twice, be_start in start
  order with the half that holds the candidate;
- a configuration write between two candidates, bad candidates, detect-only and
  no-result candidates, and status results;
- a stalled result port: credits stop, then every result arrives in order with
  a random res_ready, and beats hold until taken;
- seven lost candidates on consecutive cycles into a stalled port, which
  fills the result FIFO without overrun;
- candidates for a window that is not current, a window overwritten while
  candidates wait, and one overwritten during a read;
- fe_reset_seen with one candidate reading and two queued;
- a packet beyond the four credits dropped and counted;
- rst_n in mid-traffic, four fe_clk cycles wide, a packet without credit in the
  first cycle after it, and the four credits.

``tests/unit/ctrl/run.sh`` builds and runs it in Verilator. It prints the
measured cycles per candidate (1,152) and one PASS or FAIL line, with a
non-zero exit on failure. We also ran it in the four-state simulator and with
random power-up values in the unit, and the trial netlist was proved
equivalent to the RTL.

The unit testbench does not cover the timing of the pointer crossing itself
(the back-end responder and the pointer are ideal), a back end slower than a
frame, or two candidates whose reads overlap in the first six cycles of a
frame while the window changes. The top-level runs cover the crossing with
the real capture unit.
