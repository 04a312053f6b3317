Full-layer change CR-2
----------------------

CR-2 (result sequence numbers, in the interface note) needs 16 new
registers and their clock gate, too many and too far apart for the spare
cells. It is made as an ECO on every layer of ssbd_meco's routed layout,
the one that would tape out, and the rest of that layout is held. The
result is ssbd_feco. Its requirements beside ssbd_meco's:

* It starts from ssbd_meco's routed database, on the updated kit's
  conditions, in the base's slot at 1.0 GHz, against the base's locked
  limits (signoff/ssbd.limits.toml). Its sign-off configuration is
  signoff/ssbd_feco.toml.
* The logic of the change is derived by a script from a synthesis of the
  RTL with CR-1 and CR-2, not typed by hand. The spare cells stay unused,
  for the next metal-only change.
* New cells sit next to the logic they drive and read, in the free space
  near the control unit's result registers. Legalization may move existing
  cells only inside the change's region, and every move is counted.
* New flip-flops are scan flip-flops, hung on a leaf of the existing clock
  tree near them behind their own clock gate, and stitched into the chain
  of their clock group and place.
* Only the nets that the change or a moved cell touches are routed again.
  Fill is laid again around the change.
* Hold is repaired at FF in func and in scan shift, each repair keeping the
  other mode's hold and func setup at SS.
* Targets: SIGNOFF PASS against the base's limits, in both modes and at
  every corner: setup at least +20 ps at SS in func, hold at least +10 ps at
  FF in both modes, logic power at most 21.9 mW on the CR-2 workload run, IR
  drop at most 3%, SLVT at most 35%, at most 5,000 hold buffers, no banned
  cell, no deck marker, LVS clean, one candidate per 1,152 cycles.

Plan of the change
~~~~~~~~~~~~~~~~~~

We wrote this plan from trials of the derivation and the layout stages in
a scratch build folder, on the working tree above 54e75c1. Trial t1 named
the new registers unescaped, which sign-off's parasitics and power could
not find (the tools note in tools/README.rst), and t2 reused a net on
random states alone that sign-off's equiv refused (below). The figures
here are trial t3's unless they say otherwise. The layout that is signed
off is made again by make feco from committed files.

Logic. scripts/eco_derive.py reads the netlist of the patched synthesis
(build/cr2/synth) and ssbd_meco's final netlist. Registers are matched by
name. CR-1's flag, which ssbd_meco holds in the spare flip-flop
spare_g27_dff_0, is matched to the synthesis's discard_seen by its next
state. Each matched register's next state (its D, through any clock gate's
enable) is compared by bit-parallel simulation of both netlists from 4,096
random states of the registers, inputs and macro outputs, with scan_en
low. The registers that differ, and those that the layout lacks, get the
synthesis's fan-in cone, cut wherever a net of the layout already carries
the same function. A net of the layout is taken only if it has the same
random values with scan_en low and high, depends on exactly the same
registers, inputs and macro outputs, and agrees on every assignment of
them (at most 20). In t2 the random values alone took u_ctrl._2784_, the
reset ANDed with a queue condition that is almost always true, for the
bare reset in the counter's data; sign-off's equiv refused all 16
counter bits. The changed registers' old data logic that then drives
nothing is removed.

============================== ======= ===========================================
Group                          Cells   Notes
============================== ======= ===========================================
new registers result_seq[15:0] 16      SDFHx1 (RVT), scan twins of the synthesis's
                                       DFFHQNx1
new clock gate                 1       ICGx3 (SLVT), the synthesis's gate of
                                       result_seq, enable result queued or reset
copied logic                   103     13 AND2, 12 OA211, 4 OR2, 3 AO33 (the
                                       incrementer), 33 AO32 and 33 INV (the
                                       result fields' multiplexers), and one
                                       each of AND5, AO221, NAND2, OA331 and
                                       OAI22 (the result-queued enable)
changed registers              32      result_beat0[23:8] and result_beat1[53:38]:
                                       only their D pins move
removed logic                  35      28 AND2, 4 NOR2 and 3 hold buffers that fed
                                       the old fields
reused nets of the layout      54      the reset, be_done, the status select
                                       and the counters' outputs, among
                                       others; 6 candidates refused by the
                                       exhaustive check
============================== ======= ===========================================

Placement. Each new cell starts at the centre of the placed cells on its
nets (nets of more than 24 pins left out), and new cells follow each other
over eight passes. New cells and changed registers weigh three times as
much as other cells, so that the gate's enable stays by the gate and not
out on the reset branch (review finding F4; in t3 it stood 20 um away). The change's region is a box around each target and
each removed cell, widened by 3 um (FECO_REGION_MARGIN): 155 boxes, which
span x 137 to 207 um and y 114 to 140 um, where the control unit's result
registers are. Fill and decap inside the boxes are taken out (3,024 cells),
the new cells are legalized alone with every other cell locked, and the
boxes take fill again after the repair. No existing cell moved, the mean
distance from target was 0.7 um and the largest 4.2 um (result_seq[10]). The picture shows ssbd_meco's cells there, with fill and
decap (the free space) in dark green, the control unit in magenta, the
result registers in blue and the region's boxes as white rings. In the
box that spans the region, 55% of the row area holds logic and taps and
45% fill and decap (ssbd_meco's final DEF), so room is not short.

.. image:: ../feco_region.png

Clock. The gate's CLK goes on the leaf net of the nearest free-running
register of clk (clknet_leaf_32_clk, beside
u_ctrl.u_candidates.balance[2]), and the 16 registers on the gate's
own output. The gate's SE takes scan_en from the nearest scan flip-flop's
enable net, as every gate does, so the registers shift in scan mode. The
gate adds one load to that leaf, so the tree is not built again.

Scan. The 16 flip-flops go into the chain in front of the nearest scan
flip-flop of clk (u_ctrl.u_candidates.entry_lost[3], chain 5), in
nearest-neighbour order from there. The predecessor's hop keeps its hold
buffers and now ends at the first new flip-flop. Chain 5 grows from 2,261
to 2,277 flip-flops; the others stay at 183 (fe_clk) and 2,261 to 2,262.
The new hops are between flip-flops behind one gate, plus the two ends,
where the gate's delay makes the capture later on the first hop and the
launch later on the last.

Routes. The nets that the change touched (181: new nets, the
changed registers' old data nets, the nets of removed cells, the clock
leaf, the scan enable net and the chain's hop) lose their wires and are
routed again whole on M2 to M7. Every other net keeps its wiring, and the
project's layout-change check counts any other net that the router
rerouted. The top grid on V7, M8, V8 and M9 is held, which sign-off's
frozen check also holds.

Timing. The synthesis mapped the incrementer's carry chain for area, and
at the layout's extraction its worst path was -25.6 ps at SS in t2. The
repair stage sizes and swaps the change's own cells to faster flavors,
then buffers their nets (margin 25 ps), then repairs hold in shift and
then in func (margin 14 ps at FF). Every cell and net outside the change
is dont_touch for the repair, so no path outside it gains a cell. The
repair swapped four cells to LVT, upsized two, resized one for hold and
added one hold buffer. The change's worst setup was then +25.1 ps at SS
(result_seq[15]) and its worst hold +28.0 ps at FF in both modes (the
scan input of result_seq[6]), by the layout's own extraction.

The stage fails on a hold miss at FF in either mode by the layout tool's
own timing, unless ssbd_meco's layout had the same miss with the same
slack (within 0.5 ps). There is one: the layout tool times cand_credit's
shift hold at FF at -7.1 ps on ssbd_meco, where sign-off gives +12.2 ps,
because the tool's copy of the SDC helper picks another reference
register for the port (the tools note in tools/README.rst). The change
does not touch that path.

Power. ssbd_meco's logic power is 21.8822 mW on its workload run against
the 21.9 mW goal, which leaves 17.8 uW. The change's clock cost is the
gate's clock pin on the leaf, every cycle, and its 16 registers, clocked
only when a result is queued (one in 1,152 cycles or fewer). The
multiplexers follow the counter and, because the result registers load
every cycle, also the fields they carried before (lost_count[1:0] and
overflow_count[15:2] in status results, the metrics' top bits in candidate
results), which the 35 removed cells gated. From the Liberty at TT the
change adds 1.7 to 2.3 uW, most of it the gate's clock pin (2.35 fF,
1.15 uW). Sign-off's power of t2 on the CR-2 workload run was 21.8834 mW
(+1.2 uW), which leaves 16.6 uW.

Equivalence. The direct proof of ssbd_meco's final netlist against its
RTL ended with no answer, so we plan for the same here: sign-off's equiv
of the final netlist against the patched synthesis, and the proof of that
synthesis against the patched RTL (feco-synth-eq), with sign-off's rtl
check beside them. Both proofs hold scan_en at 0, start from free states
and take an x of the RTL as either value, so scan shift is covered apart,
by the scan shift run through every chain of the final netlist, chain 5
with the new flip-flops among them. The derivation's comparison of the
final netlist with the synthesis (every register's next state and every
output on 4,096 random states) is a screen, not a proof: it passed t2.
make feco-eq tries the direct proof alone and fails unless it is proved.

Clock load and test time. The gate adds 2.35 fF (TT) to its leaf, which
drives about 8.1 fF of clock pins on 17 flip-flops, so they clock about 1
to 2 ps later. Chain 5 is 16 flip-flops longer than the others, 0.66% more
shift cycles a pattern.

Flow
~~~~

make feco runs these stages, in build/feco unless it says otherwise:

============== ==============================================================
Stage          Does
============== ==============================================================
cr2            the RTL and model with CR-1 and CR-2, in build/cr2
feco-synth     synthesis of that RTL into build/cr2/synth with the closed
               design's script and settings, and its proof against the RTL
               (build/cr2/eq_synth)
derive         scripts/eco_derive.py: edits.txt (nets, cells, rewired D
               pins, removed cells) and summary.json
patch          the edits on ssbd_meco's final database, fill taken out of
               the region, the gate on its leaf, scan enable and the chain
               hop, the new cells legalized alone, the touched nets routed
               again; touched.txt, placed.txt, region.txt, scan_hops.txt
repair         setup and hold repair of the change alone (shift, then
               func), legalization, fill, route, and the check of both
               modes; change_slack_start.txt and change_slack_final.txt
final          DEF, netlist, database and extracted timing at the new
               capacitance, as the ECO's final stage
gds            the final DEF streamed with the kit's cell layouts
feco-check     no banned instance
============== ==============================================================

make feco-picture draws the region (doc/feco_region.png, on ssbd_meco's
cells), and make feco-eq tries the direct proof of the final netlist
against the RTL.

Checks
~~~~~~

====================================== =========================================
Target                                 Checked by
====================================== =========================================
every target at the new capacitance    signoff/ssbd_feco.toml, whole run at
                                       every corner, against the base's limits
CR-2 behaviour                         the CR-2 runs on the patched RTL and on
                                       the final netlist (make cr2-sim
                                       NETLIST=), sign-off's gatesim
logic equal to the patched RTL         sign-off's equiv (against the patched
                                       synthesis) and rtl, feco-synth-eq, and
                                       make feco-compare (every register's next
                                       state and every output on 4,096 random
                                       states, not a proof)
ports, pins, outline and top grid      the frozen check (ports, pins,
held                                   pin_order, outline; V7, M8, V8, M9)
cells added, removed, resized and      make layout-changes against ssbd_meco,
moved, nets rerouted, masks, no move   with the region's boxes
outside the region
slack that moved by more than 2 ps     make slack-moves against ssbd_meco's
                                       sign-off run
scan chains and their lengths          make scan-shift on the final netlist
hold buffers by class                  make hold-buffers on the final netlist
no banned instance                     scripts/check_banned.py
reset                                  make xcheck on the final netlist
====================================== =========================================
