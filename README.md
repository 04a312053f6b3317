# ssbd

ssbd is the SSS and PBCH-DMRS hypothesis detector of a 5G handset modem. For
each candidate timing, CFO and PSS sector from the PSS searcher it returns the
cell-ID group N_ID(1), the SSB index, their metrics and the residual CFO. It is
one flat ASAP7 block with 19 SRAM macros, closed at 1.0 GHz at the SS corner
(0.63 V, 100 C): a capture buffer with a CFO rotator, a 256-point FFT, channel
estimation and equalization into a ping-pong tone buffer, a cross-occasion
combiner with a residual-CFO tracker, an SSS detector built on a 128-point
Hadamard transform, and four Gold-sequence DMRS correlators. Every register
that loads only some cycles sits behind a clock gate of its own. A kit update
(fractional drives above x1 banned, wire capacitance up 10% on M1 to M3 and
15% on M4 to M7) is absorbed by an ECO on the closed layout.

![routed layout](doc/layout.png)

The specification is doc/spec.rst (its power section doc/spec/power.rst, the
floorplan with a placement picture doc/spec/floorplan.rst), the interface
doc/interface.rst, the review of the plan doc/design_review.rst, the
verification plan doc/verification.rst, the reference model's note
doc/model.rst and the hand-off views doc/handoff.rst. The run records are in
runs/.

## Status

Both designs of release 1.1 are **signed off**. One call of `make signoff
SIGNOFF_RECORD=--record` in a fresh clone of commit dfe4792, with build/
linked to an empty folder, rebuilt every level from the RTL to GDS, ran the
kit-update ECO and the hand-off views in 84 minutes (exit 0), and gave (run
r09, runs/r09_power_signoff.rst and runs/r09_eco.rst):

    SIGNOFF PASS ssbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ssbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Both runs recorded their figures into runs/signoff.csv. Then one call of
`make signoff SIGNOFF_RECORD=--release` in a fresh clone of the release
commit dd2955d gave SIGNOFF PASS ssbd (30 passed) and SIGNOFF PASS ssbd_eco
(31 passed) with the release bars, every recorded figure reproduced (run
r10, runs/r10_release.rst). In both runs scan shift, targets, the
four-state reset run, the floorplan check, the ECO's banned-cell and
changed-cell checks and every bad case passed. The ECO
changed 41 cells and left no banned cell; its logic power is 21.74 mW. The
RTL is frozen at f65191b.

Logic power on the workload run (sign-off's figure less the macros at the
specification's 2.0 and 1.5 mW) is 21.49 mW, 17% under release 1.0's
25.78 mW and under the goal of 21.9 mW, but above the aim of 20.6 mW. With
the macros the block draws 57.5 mW. The power section of the specification
gives the figures by component, unit and clock network, before and after.

| Target | Limit | Closed design (r09) | ECO design (r09, new capacitance) |
|---|---|---|---|
| Core clock at SS, func | 1.000 ns | setup +39.1 ps, hold +35.8 ps | setup +31.1 ps, hold +36.3 ps |
| Every mode and corner | slack at least 0; closed design +30 ps setup (SS func), +10 ps hold (FF) | worst setup +39.1 ps (func SS), worst hold +14.0 ps (FF, both modes) | worst setup +31.1 ps (func SS), worst hold +15.0 ps (FF) |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% derates | in the SDC; sdc passes | the same SDC; sdc passes |
| Sample bus | 1.8 ns input delay on fe_clk | met | met |
| Candidate link | 650 ps in and out, against the clock pin | met: cand_credit +39.1 ps setup, +17.2 ps shift hold (FF) | met |
| Result port | 400 ps in and out | met | met |
| Scan enable (shift) | 40% of the 10 ns shift period from the port | SE pins hold +20.1 ps (FF), setup +4.66 ns (SS), slew 254 ps | timed in the same SDC |
| Throughput | one candidate per 1,152 cycles | 1,152 cycles (bench, workload run) | unchanged RTL |
| Combiner loop | at most 8 cycles | 8 cycles; the assertion held in every bench run | unchanged RTL |
| Outline | 1.5:1, 52% starting utilization | 216.702 x 144.450 um (1.500:1), 52.0% at the floorplan, 59.7% routed | the same outline, pins and macros |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 | the same |
| Static IR drop | 3% per rail | 2.25% (15.7 mV) | 2.25% |
| SLVT share | at most 35% of cells | 4.6% | 4.6% |
| DRC, LVS | no error beyond a stock block's; clean | 0 markers; LVS passes | 0 markers; LVS passes |
| Scan | every flop on a chain, shift through each | 8 chains (183, 7 x 2,255-2,256), shift run passes | shift run passes on the ECO netlist |
| Kit update | no banned cell, under 8% changed | 23 banned instances before the ECO (10 ICGs, 9 NAND2x1p5, 4 NOR2x1p5) | 0 banned, 41 of 78,483 cells changed (0.05%) |
| Logic power | at most 21.9 mW (goal), aim 20.6 mW | 21.49 mW | 21.74 mW |
| Placed standard cells | about 50,000 | 78,483: 1.57 times the plan (66,607 at synthesis) | 78,491 |

Flat timing across a hierarchy does not apply: the block is flat.

## Closed and open

Closed: specification, interface and review table; the bit-accurate reference
model and its vectors; the RTL of all seven units, frozen again at f65191b
after the power recovery; the locked top-level bench (eleven runs on the
four-correlator default and four on the eight-correlator build, 1,152 cycles
per candidate, coverage 99.5% of lines and 99.0% of branches, 29 of 30
mutants and 15 of 20 in control logic) and the units' hold checks of the
power enables; the constraints by mode, with the scan enable timed in shift;
synthesis with register clock gates, floorplan, grid, scan, placement, clock
tree, routing and GDS; the whole sign-off from a clean checkout; the power
table and register shares; the four-state reset run; the scan shift run; the
kit-update derivation, the ECO stages, their own checks and the ECO's
sign-off; the hand-off views of both designs and the pin order check;
releases 1.0 and 1.1.

Open, and written down rather than hidden:

- Logic power is 21.49 mW: the 21.9 mW goal is met, the 20.6 mW aim is not.
  The FFT (7.25 mW) and the clock tree (3.81 mW) are the largest parts left;
  the FFT's data are valid on 88% of the frame, so enables gain little there.
- The design is over its planned size of about 50,000 placed cells (78,483).
  Four DMRS correlators come nearest; the corrected planned size is in
  doc/spec.rst.
- The func setup at FF (+135.2 ps) and the crossing bounds in shift (+842 ps
  of 1 ns) are 13 and 5 ps under r04's.
- Macro timing and power rest on typical-only views, so paths through the
  macros, the drop and the macro power are estimates.
- The deck checked 66 of the die's windows, and the kit has no antenna rules.
- Six mutants survive; doc/verification.rst gives the reason for each. One of
  them removes a power-only enable, which only the FFT unit bench's hold
  check sees.
- The rtl check rests 1,535 of 50,335 compare points on random cycles, most
  of them products of the split multipliers.
- Four layout scripts call repair_design with an option of the layout tool's
  own (-case_ports, which repairs nets behind ports held by case analysis,
  such as scan_en) that OpenROAD's command lacks; tools/README.rst names it.
  A portable flow needs a hook in tools/ in its place.

The pending list is empty.

## Release 1.1

Release 1.1 is commit dd2955d, which carries run r09's figures in
runs/signoff.csv; run r10 signed it off with the release bars from a clean
checkout. Later commits hold only notes, pictures and records. Against
release 1.0 it changes:

- Power: register enables on pipeline registers that loaded values nothing
  read (FFT butterflies and twiddles, combiner rotate pipeline, SSS candidate
  chain, DMRS metric, channel estimate for used tones only, capture rotator
  on a changed angle); the flip-flop lines of 16, 8 and 4 words in the FFT
  and the SSS transform as ring buffers; the FFT rotators' operand and
  product registers held for the trivial twiddle W = 1 with a bypass of the
  same latency; a clock tree with BUFx10 leaf buffers under the BUFx16f
  trunk. Logic power fell from 25.78 to 21.49 mW. Each change's reason is a
  line of release 1.0's power table (doc/spec/power.rst).
- Outline: the enables added 386 um2 of cells, so the outline was derived
  again at 52% and 1.5:1 (die 216.702 x 144.450 um, under the 31,903 um2 of
  the first freeze); macros and pins keep their places and edges.
- Scan enable: the shift mode times scan_en from its port to every SE and
  TE pin (release 1.0 held it by case analysis), and the flow gives scan_en
  a port buffer and keeps SE pins at least four repeaters deep.
- Timing: setup +39.1 ps at SS (release 1.0: +40.2), hold +14.0 ps at FF
  (+11.7).
- ECO: the same stages on the new closed layout, 41 cells changed (0.05%).

## Release 1.0

Release 1.0 is commit bf90a58: the register-gated closed design (die 214.002
x 142.560 um, 74,692 placed cells, +40.2 ps of setup at SS, 25.8 mW of logic)
and its kit-update ECO, both signed off with the release bars by run r07. To
rebuild it, check out that commit in a fresh clone, link build/ to an empty
folder, and run `make signoff SIGNOFF_RECORD=--release`; it compares its
figures with that commit's runs/signoff.csv (runs/r07_release.rst).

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
    make place           # synthesis through placement repair
    make eco             # kit-update ECO on the closed layout, GDS and its checks
    make handoff         # hand-off views of the closed and the ECO layout
    make records         # worst paths, clock tree, enables and scan enable of the last sign-off
    make power-table     # power by component, unit and clock network of a sign-off run
    make register-shares # how often each listed register's load is used, on the workload run
    make signoff         # every level to GDS, both sign-offs, own scripts, hand-off
    make ci              # what CI runs

`make signoff` records the sign-off figures into runs/signoff.csv; with
`SIGNOFF_RECORD=--release` it runs the release bars and compares the figures
with the record instead. CI runs `.ci/run`, which installs what it needs and
calls `make ci`.
