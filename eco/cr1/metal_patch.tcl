# CR-1 in metal: the lost counter counts bad results too, and status beat 1
# bit 54 shows a discard since the last status result. The cells named here
# are those of the synthesized release RTL, whose names synthesis keeps from
# run to run; the nets on their pins may have been buffered by the layout.

# LOST COUNTER ENABLE
# The counter's clock gate is enabled by A (a lost result at be_done), B
# (retire, candidate kind, not bad) or C (reset). B3 carries "not bad", so
# it is moved onto B2's net, the candidate kind. The enable is then
# discard_queued, or the reset.
expect u_ctrl._4245_ AO331x1_ASAP7_75t_*
expect {u_ctrl.clockgate$_55} ICGx*
connect u_ctrl._4245_ B3 u_ctrl._4245_ B2 "count bad results: the candidate-kind term replaces the not-bad term"

# DISCARD FLAG
# The sticky flag is a spare scan flip-flop on the free clock tree, whose
# place in its scan chain stays. Its next state is
# NOR(reset, NOR(enable, NOR(QN, retire))): set by a discard, held until a
# status result is retired, cleared in reset. A retire of a candidate is
# also a discard, which wins, so retire alone can stand for the status case.
spare flag SDFHx*_ASAP7_75t_* u_ctrl._4245_
spare clear NOR2x*_ASAP7_75t_* u_ctrl._4245_
spare keep NOR2x*_ASAP7_75t_* u_ctrl._4245_
spare reset NOR2x*_ASAP7_75t_* u_ctrl._4245_
connect clear A flag QN "flag held while no result is retired"
connect clear B u_ctrl._4245_ B1 "retire of a status or candidate result"
connect keep A u_ctrl._4245_ Y "set on discard_queued (or reset, which the next gate masks)"
connect keep B clear Y "or held"
connect reset A u_ctrl._4245_ C "synchronous reset, high in reset"
connect reset B keep Y "next state of the flag"
connect flag D reset Y "the spare flop's D leaves its tie"

# STATUS BIT 54
# Bit 54 of beat 1 loads the SSS metric bit of a delivered result (the old
# AND into D) and now also the flag when a status result is written. B2 of
# bit 55's gate is that status term (status kind, no be_done).
expect u_ctrl._4086_ AND2x*_ASAP7_75t_*
expect u_ctrl._4302_ AO32x1_ASAP7_75t_*
spare flag_true INVx*_ASAP7_75t_* {u_ctrl.u_sequencer.result_beat1[54]$_DFF_P_}
spare merge AOI21x*_ASAP7_75t_* {u_ctrl.u_sequencer.result_beat1[54]$_DFF_P_}
spare bit INVx*_ASAP7_75t_* {u_ctrl.u_sequencer.result_beat1[54]$_DFF_P_}
connect flag_true A flag QN "the flag in true polarity"
connect merge A1 u_ctrl._4302_ B2 "status result written in this cycle"
connect merge A2 flag_true Y "and the flag set"
connect merge B u_ctrl._4086_ Y "or the metric bit as before"
connect bit A merge Y "back to true polarity"
connect {u_ctrl.u_sequencer.result_beat1[54]$_DFF_P_} D bit Y "bit 54 takes the merged value"
