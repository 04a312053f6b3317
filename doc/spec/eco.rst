Kit-update ECO
--------------

The kit update arrives after the block closes. It bans the fractional drives
above x1 and raises wire capacitance per unit length. The ECO takes the
closed routed database as it stands and changes only cells and their nets:
the outline, pins, macros, power grid and logic stay. At the new capacitance
the design must meet every target of this specification, with no banned
instance and under 8% of the closed design's standard cells changed.

The updated kit
~~~~~~~~~~~~~~~

A cell is banned when its drive token is xNpM with N at least 1 and M above
0 (x1p5, x5p33). Drives below one (xp33, xp5, xp67) and whole drives stay
allowed. The kit's Liberty holds eight such cells in each of its four
threshold flavours, 32 in all:

================ ==================================== =====
Family           Banned drives                        Cells
================ ==================================== =====
CKINVDCx*        x5p33, x6p67, x9p33                  12
ICGx*DC          x2p67, x5p33, x6p67                  12
NAND2x*          x1p5                                 4
NOR2x*           x1p5                                 4
================ ==================================== =====

Capacitance per unit length rises as follows. Resistance, the supply layers
M8 and M9 and the vias are unchanged.

=========== ======== ==============================================
Layers      Factor   Where it applies
=========== ======== ==============================================
M1 to M3    1.10     layer RC, and coupling and fringe capacitance
                     of every extraction table of the layer
M4 to M7    1.15     as above
any layer   1.15     the average signal and clock wire that the
                     placement estimates use, which spans all layers
=========== ======== ==============================================

Derivation
~~~~~~~~~~

scripts/kit_update.py reads the installed kit and writes into
build/kit_update, never into the repository:

* banned.txt, the banned cells, and summary.txt, the same list by family
  with its counts
* setRC.tcl, the platform's layer RC with the capacitance scaled
* rcx_patterns.rules, the extraction rules with the second and third column
  of every DIST row (coupling and fringe capacitance) scaled, and the
  resistance-only tables left as they are
* lib/, the Liberty files of the flow's three flavours at SS, TT and FF with
  the banned cells taken out

The ECO stages read setRC.tcl and the rules, and keep the banned cells out
of every repair. The ECO sign-off configuration gives each of its three
corners the scaled rules and the kit's own Liberty. The restricted Liberty
was tried there first, so that a banned instance left in the layout would
have no timing view, but the frozen logic check reads the closed layout's
cells by their Liberty functions too, and it took each of the 10 swapped
cells of r06 as removed (1,180 differences in their fan-out). A banned
instance is therefore rejected by the ECO's own check, and the restricted
Liberty is kept for the self-check of the derivation.

After writing, the script checks its own output against the kit and fails
on any difference: a banned cell missing from the list or left in the
Liberty, an allowed cell lost, and a layer, wire or extraction row whose
capacitance is not the kit's times its factor or whose resistance moved.
Two bad cases stand in tests/cases. kit_update_bad_layer sets M5 back to
the kit's capacitance, and kit_update_bad_cell leaves ICGx2p67DC in a
Liberty file. make -f tools/eco.mk kit-update-case passes only if the check
rejects both.

ECO stages
~~~~~~~~~~

The ECO is a set of layout stages on the final database of a closed flow
folder (ECO_CLOSED, build/flow by default). Each stage writes its database,
log and stamp to build/eco/STAGE and runs again only when its script, its
settings or the stage before it change, as the flow's stages do.

=========== ================================================================
Stage       Does
=========== ================================================================
swap        every banned instance takes the allowed drive of its own family
            nearest its drive and keeps its name, nets, threshold and lower
            left corner; on a tie the cell no wider than the banned one wins,
            then the larger drive; the swapped cells are legalized alone and
            their nets routed again, so that the repair extracts a clean
            layout; the swaps are listed in swapped.txt
repair      extraction with the scaled rules; fill and decap removed;
            slew and load repair, setup repair by sizing alone, then setup
            repair with buffers for what is left, then hold repair, all with
            the banned cells kept out; cells that kept their master are
            locked during legalization and set free after; every signal net
            on a new, resized, swapped or moved cell loses its wires and is
            routed globally again
fill        decap and filler cells in every gap, before the detailed route
            as in the flow, so that the router sees the final cells and no
            decap is placed against a finished wire
route       detailed route, which loads the wires left in place and routes
            the stripped nets; a stop on a pin without access strips the
            named nets and routes again, and nets in faults are routed once
            more
final       DEF, netlist and database, extracted timing in both modes at the
            new capacitance
gds         the final DEF streamed with the kit's cell layouts
=========== ================================================================

The repair aims at 5 ps of setup and hold slack on the extracted wires
(ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in flow/eco_settings.mk). Setup is
repaired by sizing first, because a new size changes one cell while a buffer
adds one and cuts a net. Pins are not swapped, gates are not cloned and no
buffer is removed, so that the logic stays as closed.

Changed cells
~~~~~~~~~~~~~

Standard cells are counted without taps, decap, fill and macros. A standard
cell of the closed layout is changed when the ECO's layout has removed it,
given it another master (a swap or a resize) or moved it (another place or
orientation). A cell that the ECO adds counts as changed too. The share is
the changed count over the closed layout's standard cells, and it must stay
under 8%.

Checks
~~~~~~

======================= ==================================== ======================
Target                  Checked by                           Bad case
======================= ==================================== ======================
every target of this    signoff/ssbd_eco.toml, whole run     
specification at the    with the updated kit at every
new capacitance         corner
no banned instance      scripts/check_banned.py on the       tests/cases/banned_bad
                        final netlist, by master and unit
under 8% changed        scripts/check_changes.py on the      tests/cases/changes_bad
                        closed and final DEF, which also
                        holds every macro in place;
                        sign-off's goal changed_cells_pct
                        on its frozen figures
outline, pins, pin      sign-off's frozen check against the
order, placement,       closed DEF
logic, top grid
SLVT share at most 35%  scripts/check_targets.py on the
                        final netlist
======================= ==================================== ======================

Sign-off's goal adds the added, removed, resized and moved counts, so a cell
both resized and moved counts twice there, and it takes the closed count as
the final placed cells less those added plus those removed. The frozen
placement item fails on any closed cell that moved or went. Where a resized
cell finds no room in place, it is listed under frozen.except with the
reason, and it still counts as changed here. The grid's straps on M5
and M6 and its rails on M1 and M2 share their layers with signal wires, so
only V7, M8, V8 and M9 are held shape for shape, and grid and ir judge the
rest. make -f tools/eco.mk eco-check runs both own checks on the ECO, and
eco-check-case passes only if each rejects its bad case.

Metal-only change
-----------------

Change CR-1 of the control unit (the lost counter counts bad results too,
and status beat 1 bit 54 flags a discard since the last status result) is
made on the kit-update layout, the database that would tape out, in metal
alone. Spare cells and existing cells are rewired, and no cell is added,
removed or moved. The design is ssbd_meco, and it is timed at the updated
kit's conditions, as ssbd_eco is.

The released RTL stays in rtl/, because the base is built from it. make cr1
writes the patched RTL into build/cr1, and synthesis with the closed
design's script and settings gives the netlist that sign-off's equivalence
check compares with the changed layout. No tool computes the gate-level
patch. It was found by comparing the resynthesized netlist with the ECO's
netlist, whose register names match, and it is kept as a script of rewired
pins (eco/cr1/metal_patch.tcl) with the reason for each.

The patch
~~~~~~~~~

The patch names cells of the synthesized release RTL, whose instance names
synthesis gives the same on every run. The nets on their pins may have been
buffered by the layout, so the patch always takes a net from a pin.

* Lost counter. The 16 flip-flops of lost_count sit behind one register
  clock gate (u_ctrl.clockgate$_55). Its enable is AO331 u_ctrl._4245_,
  whose A term is a lost result at be_done, B term is a retire of a
  candidate that is not bad (B1 retire, B2 candidate kind, B3 not bad) and
  C the synchronized reset. Pin B3 is moved onto B2's net, so the enable
  becomes discard_queued, or the reset.
* Discard flag. A spare scan flip-flop holds discard_seen. Its next state
  is NOR(reset, NOR(enable, NOR(QN, retire))), three spare NOR2: set by a
  discard, held until a result is retired, cleared in reset. A retired
  candidate is itself a discard, which wins, so retire alone stands for the
  status case, as the RTL's priority gives.
* Bit 54. The flip-flop of result_beat1[54] took the AND of the SSS metric
  bit and a delivered result (u_ctrl._4086_). A spare AOI21 and INV now OR
  into it the flag (through a spare INV) with the status term that pin B2
  of bit 55's gate (u_ctrl._4302_) already carries: a status result
  written while the back end is not done.

Each spare is the free one of its kind nearest the cell it serves, among
the instances named spare_*. A spare is free while its inputs sit on its
group's tie cell and its output drives nothing. The kit's scan flip-flop
has QN alone, so the flag is stored in true polarity, as the RTL has it,
and read through QN. A spare flip-flop is clocked from the free-running
tree, takes scan_en and stands in its scan chain in the base. The patch
changes only its D pin and adds loads to QN, which keeps its chain and
scan reaches every flip-flop that is used.

Flow
~~~~

make meco runs these stages, in build/meco unless it says otherwise:

=========== ================================================================
Stage       Does
=========== ================================================================
meco-synth  synthesis of the patched RTL into build/cr1/synth, and its proof
            against the patched RTL (build/cr1/eq_synth)
patch       the ECO's final database with the patch applied (odb edits of
            pins only), the touched nets routed; rewired.txt and touched.txt
            list the pins and nets
final       DEF, netlist, database and extracted timing at the new
            capacitance, as the ECO's final stage
gds         the final DEF streamed with the kit's cell layouts
meco-check  no banned instance, and the metal-change check below
meco-paths  the worst setup and hold path through each rewired pin, in both
            modes at both corners (final/paths.rpt)
=========== ================================================================

A net that loses a pin keeps a wire onto it, which would short it to its
new net, so such nets are stripped and routed again whole, on M2 to M4
(MECO_TOP_LAYER). The pins are rewired before the router's incremental
session, so a net that only gains a pin keeps its wires and the router
adds a branch to the new pin on whatever layer reaches it. The router
leaves every other net as it was, and the check below fails if it does
not. Nothing is filled anew, and the decap and filler cells stay.

Layers touched
~~~~~~~~~~~~~~

On the layout of release 1.2 the patch rewires 14 pins on 18 nets with 7
spares (one scan flip-flop and three NOR2 of group g27, an INV and an
AOI21 of g38 and an INV of g32). The change touches the masks of M2 to M7
and V1 to V6; M1, the base layers and the held V7, M8, V8 and M9 stay as
they were (run r14 gives the wire and via counts by layer). M5 to M7 and
V4 to V6 are touched by two nets that only gain pins: the spare
flip-flop's output, which runs about 30 um from g27 to g38, and the
synchronous reset (net2339), whose trunk runs on M7 and which the router
branches from there. Held to M2 to M4 as well, the touched nets lost their
wiring on M5 to M7 instead, which touches the same twelve masks with more
wire changed, so the stage keeps the setting above. Spares chosen so that
every branch starts from wiring on M4 or below were not tried; that is the
way to fewer masks.

The direct proof of the final netlist against the patched RTL (make
meco-eq) ended with no answer (exit 2) after 16 minutes: under the patched
synthesis's hints, whose structure the base netlist does not share, the
checker left 21,087 registers without a partner. With the spare flip-flop
renamed to the RTL's register in the checker's copy of the netlist it
ended the same way after 17 minutes. make meco leaves it out. The final netlist's
logic rests on sign-off's equiv against the patched synthesis, which
meco-synth-eq proves equal to the patched RTL, and on sign-off's rtl
check of the patched RTL.

Checks
~~~~~~

scripts/check_metal_change.py compares the start and the final DEF. It
fails when any cell, fill and taps included, changed its master, place or
orientation, when a pin changed, when a shape on a held layer (V7, M8, V8,
M9) changed, or when a net that the patch did not touch was rerouted. It
prints, for each layer, the nets whose wiring changed, the wire length
removed and added, and the vias removed and added, and names the layers
touched, each of which is a mask. Its bad case is
tests/cases/metal_change_bad (a moved cell, a shifted M8 strap and a
rerouted net that the patch did not name), which make meco-cases must
reject.

================================ =====================================
Target                           Checked by
================================ =====================================
every target at the new          signoff/ssbd_meco.toml, whole run at
capacitance                      every corner
CR-1 behaviour                   the CR-1 bench runs on the patched RTL
                                 and on the final netlist (make cr1-sim
                                 NETLIST=), and sign-off's gatesim
logic equal to the patched RTL   sign-off's equiv (against the
                                 resynthesized netlist) and rtl;
                                 meco-synth-eq
no cell added, removed or moved  scripts/check_metal_change.py; the
                                 frozen check's base_layers
top grid held                    scripts/check_metal_change.py; the
                                 frozen check's layers
no banned instance               scripts/check_banned.py
scan and reset                   make scan-shift and make xcheck on the
                                 final netlist
================================ =====================================
