Hand-off views
==============

Chip integration takes ssbd as one hard block. The views below are built by
make from the routed layout of a run, and nothing in them is edited by hand.
We build them for the closed design, for the kit-update ECO, for the
metal-only change CR-1 on the ECO's layout, for ssbd_feco (CR-1, CR-2 and
the held-exponent fix, laid out in the base's slot), for the tall derivative
ssbd_tall and for the speed grade ssbd_fast, from the same scripts:

::

    make handoff
    make -f tools/handoff.mk HANDOFF_FLOW_DIR=build/flow
    make -f tools/handoff.mk pin-order-case liberty-order-case

make handoff builds the closed design's views into build/handoff/ssbd,
after the ECO the ECO design's into build/handoff/ssbd_eco, after the
metal-only change its views into build/handoff/ssbd_meco, and then
ssbd_feco's into build/handoff/ssbd_feco (make feco-handoff alone), the tall
derivative's into build/handoff/ssbd_tall (make tall-handoff alone) and the
speed grade's into build/handoff/ssbd_fast (make fast-handoff alone). The ECO layout is
the base, and ssbd_meco differs from it in metal and via masks alone, on the
layers that the specification's section on the metal-only change names.
ssbd_feco is the layout that tapes out.
HANDOFF_FLOW_DIR names the folder whose final/ stage is taken, and
HANDOFF_OUT the output folder (build/handoff/ssbd by default). The ECO and
the metal-only change also give the scaled extraction rules and the closed
design's macro views. A run
takes about eight minutes on three threads.

Views
-----

================================ ============================================ ==========================================
File                             Made by                                      Good for
================================ ============================================ ==========================================
ssbd.odb, ssbd.def               copied from the final stage                  the routed database, ECOs, pictures
ssbd.gds                         copied from the GDS merge                    the chip's GDS merge
ssbd.v                           copied from the final stage, without taps,   flat timing, gate-level simulation,
                                 decap and fill                               equivalence
sdc/ssbd_MODE.sdc                the committed constraints of func and        timing the block as sign-off does
                                 shift, copied
sdc/ssbd_MODE_resolved.sdc       the same, read by OpenROAD with the layout   tools without the sign-off command
                                 and all three corners, and written back
spef/ssbd_CORNER.spef            OpenROAD extraction of the final DEF with    flat timing of the chip
                                 the kit's rules and via resistances
lib/ssbd_CORNER.lib              the timing model of the routed block, one    hierarchical timing of the chip
                                 session a corner
ssbd.lef                         abstract of the final database               floorplan and routing of the chip
ssbd_pin_order.csv               the block's signal pins read from the        the chip's floorplan and the pin plan of
                                 final database                               the neighbouring blocks
================================ ============================================ ==========================================

CORNER is slow (SS, 0.63 V, 100 C), typical (TT) or fast (FF), and MODE is
func or shift.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, and its corners differ by Liberty
alone. We therefore extract once, exactly as sign-off does (rules model 0,
the platform's via resistances converted to ohms), and the three SPEF files
are one file under three names. On r04 the router's own extraction gave 11%
more wire capacitance on the same nets (median 1.13 a net), so OpenROAD
extracts from the DEF instead.

Constraints
~~~~~~~~~~~

The copied files are what sign-off reads. They source the sign-off command's
helper, which puts the sample bus, result port and scan budgets on the mean
clock arrival of the registers at each corner. The resolved files replace
that with one reference register per clock, the one nearest the mean at all
three corners together, so they need no helper. Their comments are lost.

Liberty views
~~~~~~~~~~~~~

Each corner is written by a session that loads only that corner's cells and
the extracted parasitics. With several corners loaded, a fast view takes the
slow clock-to-output and hides hold faults at the top. The views are written
from the func constraints with the driving cell taken off the clock ports,
derived at build time into the output's work folder, because a driving cell
on a clock port is counted into every arc. The build stops if a
set_driving_cell line could still reach a clock port.

The views are un-derated. The top applies its own derates to the block as to
any cell.

Abstract
~~~~~~~~

Every layer that the block uses is blocked over the whole die, so the top
routes no wire across the block. The supply pins are the block's M9 straps,
ten of VDD and ten of VSS, 1.6 um wide and 21.6 um apart on each net. The
signal pins keep their shapes and layers from the database.

Pin order file
~~~~~~~~~~~~~~

One line for each signal pin, after a header line. Supply pins are left out.

=============== ==================================================================
Column          Value
=============== ==================================================================
edge            west, north, east or south
order           1 to n along the edge: south to north on the west and east edges,
                west to east on the north and south edges
pin             the port's name, bit index included
layer           the pin's metal layer
position_um     the pin's centre along the edge, from the die's lower left corner
=============== ==================================================================

Checks
------

Every build of the views runs two checks. Each has a bad case, and its make
target passes only if the check rejects it.

* scripts/check_pin_order.py reads the DEF on its own and compares every pin
  with the pin order file (edge, order, layer and position to 0.5 nm) and
  with the abstract (shape and layer, supply pins on M9 alone, the size of
  the die). tests/cases/pin_order_bad holds a small layout with two pins
  swapped in its pin order file and VDD on M8 in its abstract.
* flow/handoff_check_lib.tcl reads the three Liberty views back in sta and
  times one port (cand_credit by default) from the clock at 40 ps of slew into
  10 fF. Its late and early arrivals must fall from slow to typical to fast.
  tests/cases/liberty_order_bad holds three small views out of that order.

Results of r27
--------------

Run r27, release 1.5's release run (make signoff with the release bars from
a clean checkout of d384ce0), built the views of all six designs. Every
build passed both checks::

  PIN ORDER PASS: 204 signal pins match the layout (west 69, north 52, east 66, south 17), abstract agrees
  Liberty views ordered slow > typical > fast at cand_credit

cand_credit from clk (ps), clock-to-output, in each design's views:

============ ===== ======= ===== ===== ======= =====
Design       late                early
------------ ------------------- -------------------
\            slow  typical fast  slow  typical fast
============ ===== ======= ===== ===== ======= =====
ssbd         268.3 211.2   181.4 255.3 201.6   172.7
ssbd_eco     274.4 216.2   185.7 261.4 206.6   177.1
ssbd_meco    274.4 216.2   185.7 261.4 206.6   177.1
ssbd_feco    266.0 209.0   178.8 252.5 198.7   169.9
ssbd_tall    282.9 219.7   184.7 268.5 208.9   175.9
ssbd_fast    146.7 108.4   86.8  137.1 103.5   83.3
============ ===== ======= ===== ===== ======= =====

ssbd_eco's and ssbd_meco's wires carry the raised capacitance of the kit
update, and ssbd_feco, ssbd_tall and ssbd_fast are laid out on the updated
kit. ssbd_meco differs from ssbd_eco in metal alone, away from this port.

Cross-checks made on the views of r04 with the same scripts (commits
3df6b47 and f91bccd), not repeated on later runs:

* The SPEF is the same file, line for line after the header, as the
  parasitics of the whole sign-off run of r04 (50.44 pF of wire on 88,060
  nets).
* Flat timing of the slow corner in the router's timer gives cand_credit
  279.3 ps with the 5% late derate at the same slew and load, which is the
  view's 266.1 ps times 1.05. The slow view's minimum clk period of 975.9 ps
  is within 0.4 ps of the period less the setup slack that sign-off read at
  SS (976.3 ps).
* The resolved func constraints give the same worst setup and hold slack as
  the copied ones in the router's timer (+23.8 and +33.0 ps at SS, +148.5 and
  +9.4 ps at FF).
* Written from the unchanged func constraints, with the driving cell only
  off the clock ports, and with no driving cell at all, the slow views came
  out byte for byte the same. The router's model writer indexes the arcs by
  the clock's slew at the port, so it does not show the fault, and we keep
  the derived constraints for writers that do.

Tall derivative
---------------

ssbd_tall's views come from the same scripts with its own layout (build/tall)
and the scaled extraction rules, since it is built on the updated kit. Its
die is 144.396 x 216.540 um, and every edge holds the base's pins in the
base's order, so the pin order file differs from the base's in the positions
alone. The floorplan check compares the placed pins with the base's order
on every edge, and the views' own check compares them with the abstract.
Its supply pins are the M9 straps, seven of VDD and six of VSS, 216.5 um
long.

Speed grade
-----------

A top level takes one of the designs by its clock:

============ ============ ============ =========================================
Design       clk          fe_clk       Slot
============ ============ ============ =========================================
ssbd_feco    1.0 GHz      245.76 MHz   the base's (216.702 x 144.450 um); the
                                       layout that tapes out, with CR-1, CR-2
                                       and the held-exponent fix
ssbd_tall    1.0 GHz      245.76 MHz   tall (144.396 x 216.540 um), with CR-1
                                       and the held-exponent fix
ssbd_fast    1.1 GHz      245.76 MHz   the base's, with CR-1 and the
                                       held-exponent fix
============ ============ ============ =========================================

A top level in the base's slot at 1.0 GHz takes ssbd_feco, whose outline,
pins and pin order are the base's, so a top level built around ssbd_meco
takes it without change; its results carry CR-2's sequence numbers. ssbd,
ssbd_eco and ssbd_meco stay as released, with the released RTL, in which a
candidate lost under its read watch sets the channel estimate's held
exponent (specification, Channel estimate, Exponent), so a top level should
not take them. ssbd and ssbd_eco have the base's slot and clocks without
CR-1. ssbd_fast's
views come from the same scripts with its own layout (build/fast), the
scaled extraction rules and its constraint variables, which the copied
constraints carry in their first lines (``set ::env(SSBD_CLK_PERIOD) 909``
and ``set ::env(SSBD_CAND_SHIFT_REFERENCE) pin``), so that they read as
signed off without the project's settings. The resolved constraints state
the 909 ps period, and in shift they time the candidate link from the clock
pin. Its pins are the base's in the base's order. At 0.909 ns the
searcher's channel takes 650 ps of the 909 ps, and the slow view's 146.7 ps
at cand_credit leaves 82 ps after the 30 ps uncertainty, without the
derates.

Known limits
------------

* The macros have typical-only Liberty, which stands for all three corners.
  Macro arcs in the slow and fast views, and the minimum periods that they
  bound, are therefore estimates. No port path passes through a macro,
  because every port is registered at the pin.
* The Liberty views model the func mode only. Scan shift is timed from the
  netlist, the SPEF and the shift constraints.
* The writer leaves out exceptions with -through or -to (a warning in each
  corner's log). In this block those are the Gray pointer's bound and hold
  exception into its synchronizer, which lie inside the block.
* The resolved shift constraints fix one reference register for all corners,
  where sign-off takes the register nearest the mean at each corner. The
  router's timer read cand_credit's shift hold on r04 at +2.4 ps (SS) and
  -3.7 ps (FF) with them, against the +17.3 and +6.9 ps worst shift hold
  that sign-off read. Use the copied shift file where the scan port budgets
  matter.
* The reserved inputs cand_data[12:8] have no arcs, since nothing reads
  them.
* The fakeram and fakeregfile macros have no layout, so their cells are
  empty in the GDS.
* The DRC deck checked 66 of the die's 330 windows at sign-off, so most of
  the GDS has not been checked against it.
* The kit has no antenna rules, so no antenna figure goes with the abstract.
