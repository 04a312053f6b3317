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
