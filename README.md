# ssbd

ssbd is the SSS and PBCH-DMRS hypothesis detector of a 5G handset modem. For
each candidate timing, CFO and PSS sector from the PSS searcher it returns the
cell-ID group N_ID(1), the SSB index, their metrics and the residual CFO. It is
one flat ASAP7 block with 19 SRAM macros, closed at 1.0 GHz at the SS corner
(0.63 V, 100 C): a capture buffer with a CFO rotator, a 256-point FFT, channel
estimation and equalization into a ping-pong tone buffer, a cross-occasion
combiner with a residual-CFO tracker, an SSS detector built on a 128-point
Hadamard transform, and four Gold-sequence DMRS correlators. Every register
that loads only some cycles sits behind a clock gate of its own.

Six designs come from one RTL and one layout flow:

- **ssbd**, the closed base: the released RTL (frozen at f65191b) with
  1,092 spare cells in 39 groups placed for later metal-only changes.
- **ssbd_eco**, the kit update absorbed by an ECO on the closed layout
  (fractional drives above x1 banned, wire capacitance up 10% on M1 to M3
  and 15% on M4 to M7).
- **ssbd_meco**, change CR-1 of the control unit (discarded results in the
  status result) made in metal only on ssbd_eco's layout, on spare and
  existing cells, at the updated kit's conditions. The changed RTL and
  model are a patch (eco/cr1/) that the build applies to copies; rtl/ stays
  as released.
- **ssbd_feco**, the layout that would tape out: the base's function with
  change CR-1, change CR-2 of the control unit (a sequence number in every
  result) and the held-exponent fix (a candidate lost under its read watch
  leaves the channel estimate's held exponent as it was), laid out afresh in
  the base's slot (die, macro row and pin order) on the updated kit at
  1.0 GHz from synthesis on. Its settings are flow/feco_layout_settings.mk,
  and its patches eco/cr1/, eco/cr2/ and eco/held_exponent/. Release 1.5's
  earlier ssbd_feco, CR-2 made as an ECO on every layer of ssbd_meco's
  layout, is no longer built: its scripts stay in the tree (flow/feco_*.tcl,
  tools/feco.mk, scripts/eco_derive.py, scripts/check_layout_changes.py,
  scripts/slack_moves.py) and run with make feco at commit 11baddd.
- **ssbd_tall**, a derivative for a top level whose slot is taller than
  wide: the same function with CR-1 and the held-exponent fix, laid out afresh on a die 1.5 times as
  high as wide (144.396 x 216.540 um) on the updated kit from synthesis on,
  with every interface on its edge in the base's pin order. Its settings
  are flow/tall_settings.mk, and its layout runs the base's stage scripts.
- **ssbd_fast**, a faster speed grade for a higher-tier modem: the same
  function with CR-1 and the held-exponent fix in the base's slot (the base's die, macro row and pin
  order), closed at 1.1 GHz (0.909 ns) at SS on the updated kit from
  synthesis on. The candidate link counts from the clock pin in both modes.
  Its settings are flow/fast_settings.mk and two constraint variables
  (SSBD_CLK_PERIOD, SSBD_CAND_SHIFT_REFERENCE) that the released designs
  leave unset.

A top level takes ssbd_feco (the one that would tape out) or ssbd_tall with
clk at 1.0 GHz, and ssbd_fast with clk at 1.1 GHz; fe_clk is 245.76 MHz for
all (doc/handoff.rst). ssbd, ssbd_eco and ssbd_meco keep the released RTL,
in which a candidate lost under its read watch sets the held exponent, so
that every later occasion of its track is equalized at the lost window's
level; they stay buildable as released, not for a new top level.

![routed layout](doc/layout.png)

The routed base of release 1.2 (run r14), without the top grid.

The specification is doc/spec.rst (its power section doc/spec/power.rst, the
floorplan with the spare cells, the tall derivative's floorplan and the
placement pictures doc/spec/floorplan.rst,
the ECO and the metal-only change doc/spec/eco.rst, the full-layer change
and its plan doc/spec/feco.rst, the speed grade's timing
plan doc/spec/fast_timing.rst), the interface doc/interface.rst (with changes
CR-1 and CR-2 and the timing reference of each interface by mode and design), the review of the plan
doc/design_review.rst, the verification plan doc/verification.rst, the
reference model's note doc/model.rst and the hand-off views doc/handoff.rst.
The run records are in runs/.

## Status

Release 1.5 is **signed off**: commit d384ce0, with six designs, ssbd_feco
(the layout that would tape out) beside the five of release 1.4, and
ssbd_feco, ssbd_tall and ssbd_fast built with the held-exponent fix. One
call of `make signoff THREADS=8 SIGNOFF_RECORD=--release` in a fresh clone
of that commit, with build/ linked to an empty folder and the locked
limits beside it, rebuilt all six designs from the RTL to GDS, ran the
project's own scripts and the hand-off views of each, and gave (run r27,
runs/r27_release.rst, exit 0 after 10,669 s):

    SIGNOFF PASS ssbd_feco: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ssbd_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ssbd_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ssbd_meco: 31 passed; not applicable: antenna, rebuilt, levels

The lock check compared the bench and the limits with the locked copies,
and the record check compared every figure with runs/signoff.csv, which
run r26 (runs/r26_release_record.rst, `make signoff SIGNOFF_RECORD=--record`
from a clean checkout of c4b2907, the same flow) wrote; every one came out
the same, and all six layouts came out byte for byte as in r26. The base,
ssbd_eco and ssbd_meco are byte for byte release 1.4's (r21). The figures
below are r26's, reproduced by r27. The commits after d384ce0 hold
records, documents and the move of the layout tool's repair option from
the layout scripts into its make include; the six layouts of the moved
flow (99aa61a) came out byte for byte as in r27 (run r28,
runs/r28_rebuild.rst), with no sign-off run. .ci/run with an empty HOME
passed on 1241f2b, which carries r28, in 1,179 s.

Releases 1.0 to 1.4 were signed off the same way, each from its own
commit (Rebuilding a release, below): 1.4 at 90a889e with five designs
(run r21), 1.3 at ac24f34 with four (r18), 1.2 at 3464064 (r15), 1.1 at
dd2955d (r10) and 1.0 at bf90a58 (r07).

In r26 and r27 every own script passed on every design it applies to:
scan shift through every chain, the targets report, the four-state reset
run, the floorplan check, the hold-buffer count, the banned-cell count,
the ECO's changed-cell check, the metal-change check, spare reach, the
CR-1 runs on the patched RTL and on the netlists of ssbd_meco, ssbd_tall
and ssbd_fast, the CR-2 runs on the patched RTL and on ssbd_feco's
netlist, the held-exponent case (the runs fail without the fix, as they
must), the CR-1 case on the released RTL, the pin order check of every
hand-off build. Every bad case was rejected. The RTL is frozen at f65191b; CR-1,
CR-2 and the held-exponent fix live in eco/.

Logic power on the workload run (sign-off's figure less the macros at the
specification's 2.0 and 1.5 mW) is 21.623 mW on the base, 21.882 mW on the
ECO and on ssbd_meco, 21.885 mW on ssbd_feco and 21.854 mW on ssbd_tall,
under the goal of 21.9 mW and above the aim of 20.6 mW. ssbd_fast's is
24.018 mW at 1.1 GHz, 82 uW under its goal of 24.1 mW (the same energy
per cycle). The power section of the specification gives release 1.1's
figures by component, unit and clock network.

| Target | Limit | Base ssbd (r27 = r26 = r14) | ECO ssbd_eco (r27 = r26 = r14, new capacitance) | Metal-only ssbd_meco (r27 = r26 = r14, new capacitance) | Tall ssbd_tall (r27 = r26 = r25 trial p5, with the fix, new capacitance) | Fast ssbd_fast (r27 = r26 = r24 layout t2, with the fix, new capacitance) | ssbd_feco (r27 = r26 = r24, with CR-1, CR-2 and the fix, new capacitance) |
|---|---|---|---|---|---|---|---|
| Core clock at SS, func | 1.000 ns | setup +30.6 ps, hold +40.9 ps | setup +23.2 ps, hold +41.4 ps | setup +23.2 ps, hold +41.4 ps | setup +18.4 ps (cand_credit, under the +30 ps target) | 0.909 ns: setup +40.4 ps (target +27 ps), from sign-off's timing checks alone | setup +37.3 ps (cand_credit), hold +39.4 ps |
| Every mode and corner | slack at least 0; base +30 ps setup (SS func), +10 ps hold (FF) | worst setup +30.6 ps (func SS), hold +13.9 ps (func FF), +13.3 ps (shift FF) | worst setup +23.2 ps, hold +15.7 ps (func FF), +12.2 ps (shift FF) | worst setup +23.2 ps, hold +15.7 ps (func FF), +12.2 ps (shift FF) | worst setup +18.4 ps (func SS), hold +13.3 ps (func and shift FF), cand_credit +13.4 ps (shift FF) | worst setup +40.4 ps (func SS, link inputs), hold +11.8 ps (func and shift FF) | worst setup +37.3 ps (func SS), hold +12.0 ps (func and shift FF), cand_credit +12.3 ps (shift FF) |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% derates | in the SDC; sdc passes | the same SDC | the same SDC | the same SDC | the same SDC, with the period and the link's shift reference as variables | the same SDC |
| Sample bus, candidate link, result port | 1.8 ns on fe_clk; 650 ps; 400 ps | met; cand_credit is the worst setup path (+30.6 ps) | met | met | met; cand_credit is the worst setup path (+18.4 ps) | met; the link inputs are the worst setup paths | met; cand_credit is the worst setup path |
| Throughput | one candidate per 1,152 cycles | 1,152 cycles (bench, workload run) | unchanged RTL | 1,152 cycles (cr1_workload) | 1,152 cycles (cr1_workload, sign-off bench) | 1,152 cycles (cr1_workload, sign-off bench) | 1,152 cycles (cr2_workload) |
| Outline | 1.5:1, 52% starting utilization | 216.702 x 144.450 um (1.500:1), 52.0% at the floorplan (52.4% with the spares), 59.0% routed | the same outline, pins and macros | the same; base layers held | 144.396 x 216.540 um (0.667, 31,268 um2), 59.1% routed | the base's die, macro row and pin order, 60.0% routed | the base's die, macro row and pin order, 59.1% routed |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 | the same | the change on M2 to M7 and V1 to V6; V7 to M9 held | signals on M2 to M7, supply pins on M9 | signals on M2 to M7, supply pins on M9 | signals on M2 to M7, supply pins on M9 |
| Static IR drop | 3% per rail | 2.24% | 2.24% | 2.24% | 2.15% | 2.47% (macros at 2.2 and 1.65 mW) | 2.24% |
| SLVT share | at most 35% of cells | 4.8% | 4.8% | 4.8% | 5.7% | 7.6% | 5.7% |
| DRC, LVS | no error beyond a stock block's; clean | 0 markers; LVS passes | 0 markers; LVS passes | 0 markers; LVS passes | 0 markers; LVS passes | 0 markers; LVS passes | 0 markers; LVS passes |
| Scan | every flop on a chain, shift through each | 8 chains (183, 7 x 2,261-2,262), shift run passes | shift run passes | shift run passes; the spare flip-flop that holds the flag stays on its chain | 8 chains (183, 2,261-2,262), shift run passes | 8 chains (183, 2,261-2,262), shift run passes | 8 chains (183, 2,263-2,264), shift run passes |
| Kit update | no banned cell, under 8% changed | 18 banned instances before the ECO | 0 banned, 42 of 74,901 cells changed (0.06%) | 0 banned; 0 cells added, removed or moved | built on the updated kit | built on the updated kit | built on the updated kit |
| Hold buffers | at most 5,000 with hold at least +10 ps at FF (release 1.2) | 3,206 (release 1.1: 7,899) | 3,206 and the 17 that the ECO's hold repair added | as the ECO | 3,124 | 3,509 | 2,931 |
| Spare cells | about 1% of the cell area, in reach of the logic | 1,092 cells in 39 groups, 122.8 um2 (1.0%) | unchanged | 7 used by CR-1 | 40 groups, every cell within 19.6 um of a group | 39 groups, every cell within 21.2 um of a group | 39 groups, every cell within 20.5 um of a group; none used |
| Logic power | at most 21.9 mW (goal), aim 20.6 mW | 21.62 mW | 21.88 mW | 21.88 mW | 21.854 mW (goal 21.9 mW) | at most 24.1 mW (goal at 1.1 GHz): 24.018 mW | 21.885 mW (goal 21.9 mW) |
| Placed standard cells | about 50,000 | 74,901: 1.50 times the plan (66,607 at synthesis) | 74,918 | 74,918 | 75,118 (66,603 at synthesis) | 77,912 (69,064 at synthesis) | 75,301 (66,732 at synthesis) |

Flat timing across a hierarchy does not apply: the block is flat.

## Closed and open

Closed: specification, interface and review table; the bit-accurate reference
model and its vectors; the RTL of all seven units, frozen at f65191b; the
locked top-level bench (eleven runs on the four-correlator default and four
on the eight-correlator build, 1,152 cycles per candidate, coverage 99.5% of
lines and 98.9% of branches, 96.7% of sign-off's mutant draw killed, 75.0%
in control logic); the constraints by mode, with the scan enable timed
in shift; synthesis with register clock gates, floorplan, grid, spare cells,
scan, placement, clock tree, routing and GDS; the whole sign-off of the
three designs from a clean checkout; the power table and register shares;
the four-state reset run; the scan shift run; the hold buffers by class;
the kit-update derivation, the ECO stages, their own checks and the ECO's
sign-off; change CR-1 as a patch of RTL and model, its bench runs (the
patched RTL and the ssbd_meco netlist pass, the released RTL fails),
coverage of its lines and its 25 mutants (24 killed, one proved
equivalent); the metal-only change with its own checks (cells, held
layers, rerouted nets) and sign-off; the hand-off views of all three
designs and the pin order check; releases 1.0, 1.1 and 1.2; the tall
derivative ssbd_tall (its requirement, floorplan plan and review, its layout
on the updated kit from the same stage scripts, its sign-off, own scripts and
hand-off views, recorded in r17), with CI taking it through placement;
release 1.3 (r18). The speed grade ssbd_fast: its requirement and timing
plan in the specification, the review of the plan (doc/design_review.rst,
G1 to G13), the interface's timing reference by mode and design, its layout
from the same stage scripts with its own settings and two constraint
variables, trials a1 to a9 (runs/r19_fast.rst), the congestion map at
global route, its whole sign-off, its own scripts and the comparison with
ssbd_meco, with CI taking it through placement; release 1.4: its record
(r20) and its release run (r21), all five designs from clean checkouts.
Change CR-2 as a patch of RTL and model on top of CR-1, its case table in
the interface, its bench runs (the patched RTL and ssbd_feco's netlist
pass, the CR-1 RTL fails where CR-2 shows), its 36 mutants (all killed) and
the coverage of its lines. The held-exponent fix as a patch of RTL and
model, its run (held_exponent) that fails on the CR-1 and CR-2 RTL and passes
with the fix, and ssbd_feco laid out afresh with CR-1, CR-2 and the fix;
ssbd_tall and ssbd_fast laid out again with the fix, ssbd_tall under its
power goal (r25); release 1.5: its record (r26) and its release run (r27),
SIGNOFF PASS on all six designs from clean checkouts, with their own
scripts and hand-off views. The full-layer
ECO of CR-2 on ssbd_meco's layout (plan, review F1 to F10, stages, sign-off
and record r23) is superseded by that layout; its scripts run at 11baddd.
The layout scripts name no option of the layout tool's own: its repair
option stands in the layout make include, and the six layouts rebuild byte
for byte (r28).

Open, and written down rather than hidden:

- ssbd_fast: the clock repair stage lays the link's hold padding from SLVT
  buffers, but the global route stage's repair takes part of it out and pads
  again from every buffer, so in release 1.4's layout (a9) 41 of the 44
  link paths ended with RVT buffers too, and the link inputs were the worst
  class (+32.2 ps against a3's +55.3 ps by the flow); in r24's t2 they are
  the worst class at +40.4 ps. The same step after the global route
  stage's repair was not tried.
- ssbd_fast's logic power is 24.018 mW (r24, layout t2), 82 uW under the
  24.1 mW goal (release 1.4's layout: 23.947 mW).
- The released designs' flow repairs hold in func only. Trial a6 of
  ssbd_fast left a spare flip-flop's SE pin at +8.5 ps of shift hold at
  FF; the kept layout has +12.6 ps, but nothing in their flow guards the
  SE pins in shift. The full-layer change's stages repair and check both
  modes.
- ssbd_meco holds one hold buffer (hold14517) whose load the metal-only
  change moved, so it drives nothing; sign-off passes it, and the
  hold-buffer count now gives it a class of its own (unloaded).
- ssbd_fast is over the planned size too: 69,064 cells at synthesis and
  77,912 placed (r24), from synthesis at 0.909 ns.

- ssbd_tall's floorplan was judged at global route without a congestion
  map, since the layout's router reports overflowing edges only and found
  none. The map was drawn after the layout (make tall-congestion, on r17's
  build; doc/spec/floorplan.rst, ssbd_tall's Congestion) with OpenROAD's
  router on the same placement: 0 overflow, no gcell outside the macros
  full, 7 at 90% or more (the base: 26).

- The base's setup at SS func is +30.6 ps against the +30 ps target of
  release 1.2, a margin of 0.6 ps, on the credit register's output (r14).
- Logic power is 21.62 mW on the base, 21.88 mW on the ECO and
  21.88 mW on ssbd_meco: the 21.9 mW goal is met, the 20.6 mW aim is
  not. The FFT and the clock tree are the largest parts left.
- The metal-only change touches twelve masks (M2 to M7, V1 to V6). Its
  spare flip-flop's output and the synchronous reset, whose trunk runs on
  M7, are reached from their upper wiring; spares chosen so that every
  branch starts at M4 or below were not tried.
- The direct proof of ssbd_meco's netlist against the patched RTL
  (make meco-eq) gives no answer (exit 2); the netlist rests on sign-off's
  equiv against the patched synthesis, which make meco proves equal to the
  patched RTL.
- The wrap of the CR-1 lost counter at 2^16 is reached only by cr2_sequence
  on the bench copy (with CR-2's RTL); no run of the released bench reaches
  it.
- The design is over its planned size of about 50,000 placed cells
  (74,901). Four DMRS correlators come nearest; the corrected planned size
  is in doc/spec.rst.
- Macro timing and power rest on typical-only views, so paths through the
  macros, the drop and the macro power are estimates.
- The deck checked 66 of the die's windows, and the kit has no antenna rules.
- Mutants that survive sign-off's draw and the unit benches' list are given
  with their reasons in doc/verification.rst; one of them removes a
  power-only enable, which only the FFT unit bench's hold check sees.
- The rtl check rests 1,531 of 50,347 compare points on random cycles, most
  of them products of the split multipliers.
- The layout tool's repair_design buffers the nets behind ports held by
  case analysis (scan_en) only with an option of its own, which the layout
  make include passes in REPAIR_DESIGN_OPTIONS (tools/README.rst). With
  OpenROAD alone that variable is empty, and whether scan_en then gets its
  buffer tree has not been tried.

- ssbd_tall's func setup at SS on cand_credit is +18.4 ps against the +30 ps
  target (shift hold +13.4 ps at FF, r26). The credit register's window
  does not hold both targets on the raised capacitance: release 1.4's
  layout kept setup (+31.9 ps) and missed shift hold (+2.1 ps), r24's t1
  gave +8.5 and +18.7 ps, and the next tree net up leaves about 30 ps less
  hold. Its limits count the link in scan shift from the mean clock
  arrival, as the base's do; ssbd_fast's count it from the clock pin.
- ssbd_tall's logic power is 21.854 mW, 46 uW under its 21.9 mW goal (r26).
  Its repairs before detailed routing leave cand_credit's setup to the
  clock branch and a fixed INVx4 SLVT driver: a change there is seen only
  by the final stage's timing and by sign-off.
- ssbd, ssbd_eco and ssbd_meco keep the released RTL, which sets the held
  exponent for a candidate lost under its read watch. They stay as released
  and are not for a new top level.
- The held-exponent run is not among sign-off's bench runs, since the CR-1
  and CR-2 design files are at sign-off's maximum of twelve; make cr1-sim and
  make cr2-sim run it on the patched RTL and on each netlist, and the unit
  bench of the channel estimate runs on the released RTL only.
- The full-layer change's corrected repair stage (its reference misses from
  ssbd_meco's final database) ran once, at 11baddd on a rebuild at 4 threads:
  its start list held cand_credit's shift hold at FF (-7.1 ps by the layout's
  timing), and the stage passed with the same slack at its end. It is no
  longer part of any design's build.

The pending list is empty.


## Release 1.5

Release 1.5 is commit d384ce0. It carries run r26's figures in
runs/signoff.csv (r26 recorded them from a clean checkout of c4b2907; the
commits between hold its record, the README and the hand-off note), and
run r27 signed it off with the release bars from a clean checkout (SIGNOFF
PASS on all six designs, every figure as recorded, every layout byte for
byte as in r26). Release 1.5 builds ssbd_feco beside the five designs of
release 1.4. The
RTL, flows and settings of ssbd, ssbd_eco and ssbd_meco stay as released.
Against release 1.4 it changes:

- Change CR-2 (interface specification, change CR-2): every result carries
  the number of results queued before it since rst_n, modulo 2^16, in
  candidate beat 0 bits 23:8 and status beat 1 bits 53:38. Reason: the
  search controller must see from the result stream alone that a result
  went missing on its side. The RTL and model patches are eco/cr2/, on top
  of CR-1; rtl/, model/ and the locked bench stay as released. Its runs are
  twelve twins of the CR-1 runs on the released bench and one run to the
  2^16 wrap on a bench copy with larger tables (doc/verification.rst).
- The held-exponent fix (eco/held_exponent/): the channel estimate holds a
  candidate's exponent only when the candidate is dispatched to the back end
  neither lost nor detect-only. Reason: a candidate lost under its read
  watch set the held exponent, so the later occasions of its track were
  equalized at the lost window's level (about ten exponent steps off in the
  failing case), and a lost first candidate after rst_n left the next
  track's metric at zero. ssbd_tall and ssbd_fast are laid out again with it.
- ssbd_feco (new design): the base's function with CR-1, CR-2 and the fix,
  laid out afresh in the base's slot on the updated kit at 1.0 GHz. Reason:
  it is the layout that would tape out, and it needs both the new registers
  of CR-2 and the fix. An ECO of CR-2 on every layer of ssbd_meco's layout
  was built and recorded first (r22, r23); it lacked the fix and is no longer
  built, and its scripts run at 11baddd.
- Flow: ssbd_tall's credit branch hangs behind a BUFx2, and its repairs
  before detailed routing leave cand_credit out of setup repair with the
  port's driver held at an INVx4 SLVT (flow/load.tcl, skip_setup_repair;
  REPAIR_SKIP_OUTPUTS and REPAIR_SKIP_DRIVER, empty for the other designs).
  Reason: the estimate before detailed routing reads the credit branch
  28 ps later than extraction, so the port was the one failing end at the
  global route's repair, which then sized every cell for it and left
  1,437 more SLVT cells and 22.04 mW against the 21.9 mW goal (run r25).
  ssbd_fast repairs setup at global route to a 30 ps margin, over its
  +27 ps target.
- make signoff builds the base's branch, ssbd_feco and the two derivatives
  side by side; CI runs the CR-2 runs on ssbd_feco's copy and the
  held-exponent case on the RTL without the fix.

## Release 1.4

Release 1.4 is commit 90a889e. It carries run r20's figures in
runs/signoff.csv (r20 recorded them from a clean checkout of f3d47cd; the
commits between hold documents, pictures, records and the bench runner's failure
message), and run r21 signed it off with the release bars from a clean
checkout (SIGNOFF PASS on all five designs, every figure as recorded).
Release 1.4 adds the speed grade ssbd_fast beside the four designs of
release 1.3, which rebuild byte for byte (run r20). Against release 1.3 it changes:

- ssbd_fast (new design): the base's function with CR-1 in the base's slot
  at 1.1 GHz on the updated kit. Reason: a higher-tier modem needs the
  block at 1.1 GHz in the same slot of its top level. The plan was reviewed before the layout
  was kept (G1 to G13), and the layout was chosen from nine trials
  (runs/r19_fast.rst).
- Constraints: the core period and the longest max delays come from
  SSBD_CLK_PERIOD, and the candidate link's reference in scan shift from
  SSBD_CAND_SHIFT_REFERENCE; unset, they time the released designs as
  before. Reason: one SDC for every design. The grade counts the link from
  the clock pin in both modes, because the searcher's clock does not change
  with the block's mode (doc/interface.rst, Timing reference by mode).
- Clock repair: the hold padding in front of named registers may be laid
  again from named buffers (HOLD_PAD_REGISTERS, HOLD_PAD_BUFFERS), empty
  for the released designs. Reason: the link's padding is paid for at SS
  out of its input budget, and SLVT buffers cost less of it than RVT.
- make signoff builds and signs off all five designs (the derivative and
  the grade take turns beside the base), make handoff builds ssbd_fast's
  views, CI takes it through placement, and the run comparison gives cells
  by threshold and drive, the endpoints near the period and leakage.

## Release 1.3

Release 1.3 is commit ac24f34, which carries run r17's figures in
runs/signoff.csv; run r18 signed it off with the release bars from a clean
checkout (four designs SIGNOFF PASS). It adds the tall derivative ssbd_tall
beside the three designs of release 1.2, which are unchanged: the base rebuilds to the same final
netlist and DEF from the same RTL, and its ECO and CR-1 are signed off
again. Against release 1.2 it changes:

- ssbd_tall (new design): the base's function with CR-1 on a die 1.5 times
  as high as wide, for a top level whose slot is tall. Reason: the modem's
  top level has a tall slot for the block. The macros keep the base's
  pairs and channels in two rows (capture, FFT lines and tone buffer on the
  south edge; combiner banks and transform lines above the tone buffer), at
  whole multiples of 10.8 um from the base's places, so that every pin edge
  meets the straps and tracks as in the base. Each edge keeps the base's
  pins in the base's order. The floorplan plan was reviewed before layout
  (doc/design_review.rst, T1 to T6), and the second row moved up by 21.6 um
  after the review.
- Updated kit from the start: the derivative's synthesis and every layout
  stage leave out the 32 banned cells and estimate wires with the raised
  capacitance, and each sign-off corner extracts with the scaled rules and
  reads the restricted Liberty. Reason: the block is laid out afresh after
  the kit update, so no ECO is needed.
- Flow: one settings file per design (SETTINGS), the macro rows, the pin
  order and the layout's RC table as settings, and the credit register's
  branch buffer as a setting (BUFx4 for ssbd_tall, trial A3 of run r16).
  The base's settings give the same layout as before. Reason: the
  derivative runs the base's stage scripts, none copied.
- make signoff builds and signs off all four designs, the derivative's
  branch beside the base's, and make handoff builds ssbd_tall's views.
  CI takes the derivative through placement with its floorplan check
  (outline, pin order) and the early sign-off.

## Release 1.2

Release 1.2 is commit 3464064, which carries run r14's figures in
runs/signoff.csv; run r15 signed it off with the release bars from a clean
checkout. The commits after it, up to the work on release 1.3, held only
notes and records. It is the base with
spare cells, the kit-update ECO on it, and the metal-only change CR-1 on
the ECO's layout. rtl/ is release 1.1's, frozen at
f65191b. Against release 1.1 it changes:

- Spare cells: 39 groups of 28 cells (1,092 cells, 122.8 um2, 1.0% of the
  cell area) after global placement, on an 8 x 5 grid of the core and one
  at the control unit's centre: a scan flip-flop, NAND2, NOR2, INV, AOI21,
  OAI21, AOI22, OAI22, XOR2, XNOR2, AO22 (with an INV, the kit's
  multiplexer) and BUFx4, all RVT and of whole drives, none banned by the
  kit update. Inputs sit on a tie cell per group; a spare flip-flop is on
  the free-running clock and scan_en and stands in its scan chain, so a
  change that uses one touches metal only and scan still reaches it.
  Reason: a functional change after tape-out needs gates and registers
  within reach of every part of the logic. One flip-flop a group, not two,
  because 78 spare flip-flops drew 95 uW and took logic power over the
  goal (run r12).
- Hold buffers: 7,899 to 3,206. Two thirds of release 1.1's buffers padded
  scan hops between flip-flops under different register gates, because the
  chains were ordered by location alone. The chains are now ordered by
  clock group (register gate, unit gate or free clock) before location,
  and hold repair keeps each stage's setup margin, which it had been free
  to spend (run r11). The global hold margin stays at 18 ps: at 16 ps a
  macro pin lost 7.4 ps in the router and ended at +8.6 ps.
- Route: a fault that the detailed route leaves at a hemmed macro pin is
  routed again with the nets of the neighbouring pins (six faults at
  acc_ram2 and acc_ram3 in this layout, cleared in one round).
- Change CR-1 (new design ssbd_meco): the lost counter of the status
  result counts every lost or bad result queued since rst_n, and status
  beat 1 bit 54 flags a discarded result since the last status result
  (interface specification, change CR-1). It is made in metal only on
  ssbd_eco's layout: 14 pins rewired on 18 nets, with 7 spares and no cell
  added, removed or moved, on the masks of M2 to M7 and V1 to V6. Reason:
  the search controller's diagnostics must tell discarded results from
  delivered ones without reading the result stream. The patched RTL and
  model are eco/cr1/; the base and the ECO do not have CR-1.
- Timing and power of the base: setup +30.6 ps at SS (release 1.1: +39.1),
  hold +13.3 ps at FF (+14.0), logic power 21.62 mW (21.49).


## Release 1.1

Release 1.1 is commit dd2955d, which carries run r09's figures in
runs/signoff.csv; run r10 signed it off with the release bars from a clean
checkout (both designs SIGNOFF PASS). Against release 1.0 it cut logic power
from 25.78 to 21.49 mW with register enables on pipeline registers, ring
buffers in the FFT and SSS lines, a bypass of the trivial twiddle and a clock
tree with BUFx10 leaves; derived the outline again at 52% and 1.5:1 (die
216.702 x 144.450 um); timed scan_en in shift from its port; and held setup
at +39.1 ps (SS) and hold at +14.0 ps (FF). Its ECO changed 41 cells.

## Release 1.0

Release 1.0 is commit bf90a58: the register-gated closed design (die 214.002
x 142.560 um, 74,692 placed cells, +40.2 ps of setup at SS, 25.8 mW of logic)
and its kit-update ECO, both signed off with the release bars by run r07.

## Rebuilding a release

Each release rebuilds from its own commit. Clone the repository afresh,
check out the release's commit, link build/ to an empty folder, and run the
whole sign-off with the release bars, which compares every figure with that
commit's runs/signoff.csv:

    git clone REPOSITORY ssbd-1.1 && cd ssbd-1.1
    git checkout dd2955d          # release 1.1; bf90a58 for 1.0, 3464064 for 1.2, ac24f34 for 1.3, 90a889e for 1.4, d384ce0 for 1.5
    ln -s /path/to/empty/folder build
    make signoff THREADS=8 SIGNOFF_RECORD=--release

Release 1.0 gave SIGNOFF PASS on both designs this way in run r07
(runs/r07_release.rst), release 1.1 in run r10 (runs/r10_release.rst, 84
minutes) and release 1.2 (commit 3464064) on its three designs in run r15
(runs/r15_release.rst, 9,804 s), and release 1.3 (commit ac24f34) on its
four designs in run r18 (runs/r18_release.rst, 7,975 s), and release 1.4
(commit 90a889e) on its five designs in run r21 (runs/r21_release.rst,
9,107 s), and release 1.5 (commit d384ce0) on its six designs in run r27
(runs/r27_release.rst, 10,669 s). Releases 1.0 and
1.1 were not rebuilt again for release 1.3; r17 and r18, from release
1.3's commits, rebuilt the three designs of release 1.2 byte for byte.
Each release's commit holds its own Makefile and scripts, so its checkout
rebuilds it as it was signed off.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Python 3 with NumPy, OpenROAD, OpenSTA, Yosys and KLayout, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst lists with their
versions and the steps they run.

## Use

    make help
    make model           # reference model and test vectors
    make sim             # top-level bench, every run, both correlator counts
    make unit            # unit benches
    make place           # synthesis through placement repair, spare cells included
    make eco             # kit-update ECO on the closed layout, GDS and its checks
    make cr1             # RTL and model with change CR-1, patched copies in build/cr1
    make cr1-sim         # the CR-1 bench runs on the patched RTL (or NETLIST=)
    make cr1-sim-case    # the CR-1 bench runs on the released RTL, which must fail
    make meco            # metal-only change CR-1 on the ECO layout, GDS and its checks
    make cr2             # RTL and model with CR-1 and CR-2, patched copies in build/cr2
    make cr2-sim         # the CR-2 runs on the patched RTL (or NETLIST=), the wrap on the bench copy
    make feco-gds        # ssbd_feco (CR-1, CR-2 and the fix) laid out afresh to GDS
    make feco-own        # the project's own scripts on ssbd_feco
    make hold-buffers    # hold buffers of the final layout by the endpoint they repair
    make tall-place      # the tall derivative ssbd_tall through placement repair
    make tall-check      # its floorplan check: outline, pin sides and the base's pin order
    make tall-gds        # ssbd_tall to GDS; make tall-own runs the project's scripts on it
    make fast-place      # the 1.1 GHz speed grade ssbd_fast through placement repair
    make fast-gds        # ssbd_fast to GDS; make fast-own runs the project's scripts on it
    make fast-congestion # its congestion map at the global route stage's input
    make handoff         # hand-off views of the closed, ECO, metal-only, full-layer, tall and fast layouts
    make records         # worst paths, clock tree, enables and scan enable of the last sign-off
    make power-table     # power by component, unit and clock network of a sign-off run
    make signoff         # every level to GDS, six sign-offs, own scripts, hand-off
    make ci              # what CI runs

`make signoff` records the sign-off figures into runs/signoff.csv; with
`SIGNOFF_RECORD=--release` it runs the release bars and compares the figures
with the record instead. CI runs `.ci/run`, which installs what it needs and
calls `make ci`.
