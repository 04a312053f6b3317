# ssbd

ssbd is the SSS and PBCH-DMRS hypothesis detector of a 5G handset modem. For
each candidate timing, CFO and PSS sector from the PSS searcher it returns the
cell-ID group N_ID(1), the SSB index, their metrics and the residual CFO. It is
one flat ASAP7 block with 19 SRAM macros, closed at 1.0 GHz at the SS corner
(0.63 V, 100 C): a capture buffer with a CFO rotator, a 256-point FFT, channel
estimation and equalization into a ping-pong tone buffer, a cross-occasion
combiner with a residual-CFO tracker, an SSS detector built on a 128-point
Hadamard transform, and four Gold-sequence DMRS correlators. Every register
enable is a clock gate. A kit update (fractional drives above x1 banned, wire
capacitance up 10% on M1 to M3 and 15% on M4 to M7) is absorbed by an ECO on
the closed layout.

![routed layout](doc/layout.png)

The specification is doc/spec.rst, the interface doc/interface.rst, the review
of the plan doc/design_review.rst, the verification plan doc/verification.rst,
the reference model's note doc/model.rst and the hand-off views
doc/handoff.rst. The run records are in runs/.

## Status

Both designs are **signed off**. One call of `make signoff
SIGNOFF_RECORD=--release` in a fresh clone of commit bf90a58, with build/
linked to an empty folder, rebuilt every level from the RTL to GDS, ran the
kit-update ECO and the hand-off views in 74 minutes, and gave (run r07,
runs/r07_release.rst):

    SIGNOFF PASS ssbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ssbd_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both runs took the release bars and compared their figures with
runs/signoff.csv, which run r06 (commit 32edd6a, the same flow) had
recorded; every figure came out the same. Scan shift, targets, the
four-state reset run, the floorplan check, the ECO's banned-cell and
changed-cell checks and every bad case passed in the same run. The RTL is
frozen at beb0262.

| Target | Limit | Closed design (r07) | ECO design (r07, new capacitance) |
|---|---|---|---|
| Core clock at SS, func | 1.000 ns | setup +40.2 ps, hold +34.7 ps | setup +33.1 ps, hold +35.4 ps |
| Every mode and corner | slack at least 0 | worst setup +40.2 ps (func SS), worst hold +11.7 ps (FF) | worst setup +33.1 ps (func SS), worst hold +12.8 ps (FF) |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% derates | in the SDC; sdc passes | the same SDC; sdc passes |
| Sample bus | 1.8 ns input delay on fe_clk | met | met |
| Candidate link | 650 ps in and out, against the clock pin | met, timing offsets listed | met |
| Result port | 400 ps in and out | met | met |
| Throughput | one candidate per 1,152 cycles | 1,152 cycles (bench, workload run) | unchanged RTL |
| Combiner loop | at most 8 cycles | 8 cycles; the assertion held in all 22 bench runs | unchanged RTL |
| Outline | 1.5:1, 52% starting utilization | 214.002 x 142.560 um (1.501:1), 52.0% at the floorplan, 59.1% routed | the same outline, pins and macros |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 | the same |
| Static IR drop | 3% per rail | 2.25% (15.7 mV) | 2.25% |
| SLVT share | at most 35% of cells | 5.1% | 5.1% |
| DRC, LVS | no error beyond a stock block's; clean | 0 markers; LVS passes | 0 markers; LVS passes |
| Scan | every flop on a chain, shift through each | 8 chains (183, 7 x 2,199-2,200), shift run passes | shift run passes on the ECO netlist |
| Kit update | no banned cell, under 8% changed | 10 banned instances before the ECO (2 ICGx6p67DC, 8 NAND2x1p5) | 0 banned, 87 of 74,692 cells changed (0.12%) |
| Placed standard cells | about 50,000 | 74,692: 1.49 times the plan (65,786 at synthesis) | 74,749 |

Power on the workload run is 61.8 mW (62.1 mW after the ECO), of which
36.0 mW is the macros at the specification's figures; r04, with per-unit
gates only, drew 64.7 mW. Flat timing across a hierarchy does not apply:
the block is flat.

## Closed and open

Closed: specification, interface and review table; the bit-accurate reference
model and its vectors; the RTL of all seven units, frozen; the top-level bench
(eleven runs on the four-correlator default and four on the eight-correlator
build, 1,152 cycles per candidate, coverage 99.4% of lines and 98.8% of
branches, 29 of 30 mutants and 15 of 20 in control logic); the constraints by
mode; synthesis with register clock gates, floorplan, grid, scan, placement,
clock tree, routing and GDS; the whole sign-off from a clean checkout; the
four-state reset run; the scan shift run; the kit-update derivation, the ECO
stages, their own checks and the ECO's sign-off; the hand-off views of both
designs and the pin order check; release 1.0.

Open, and written down rather than hidden:

- The design is over its planned size of about 50,000 placed cells (74,692).
  Four DMRS correlators come nearest; the corrected planned size is in
  doc/spec.rst.
- The func setup at FF (+139.3 ps) and the crossing bounds in shift (+830 ps
  of 1 ns) are 9 and 17 ps under r04's; runs/r06_gated_signoff.rst gives the
  cause.
- Macro timing and power rest on typical-only views, so paths through the
  macros and the drop are estimates.
- The deck checked 66 of the die's 330 windows, and the kit has no antenna
  rules.
- Six mutants survive; doc/verification.rst gives the reason for each.
- The rtl check rests 1,616 of 49,150 compare points on random cycles, most
  of them products of the split multipliers.

The pending list is empty.

## Release 1.0

Release 1.0 is commit bf90a58: the register-gated closed design (die 214.002
x 142.560 um, 74,692 placed cells, +40.2 ps of setup at SS) and its
kit-update ECO (87 cells changed, 0 banned, +33.1 ps of setup at the new
capacitance), both signed off with the release bars by run r07 from a clean
checkout. `make handoff` builds the database, DEF, GDS, netlist, SDC by mode,
SPEF by corner, LEF abstract, Liberty by corner and pin order of both
designs (doc/handoff.rst). Later commits hold only notes and the records of that run.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Python 3 with NumPy, OpenROAD, OpenSTA, Yosys and KLayout, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst lists with their
versions and the steps they run.

## Use

    make help
    make model      # reference model and test vectors
    make sim        # top-level bench, every run, both correlator counts
    make unit       # unit benches
    make place      # synthesis through placement repair
    make eco        # kit-update ECO on the closed layout, GDS and its checks
    make handoff    # hand-off views of the closed and the ECO layout
    make records    # worst paths, clock tree and enables of the last sign-off
    make signoff    # every level to GDS, both sign-offs, own scripts, hand-off
    make ci         # what CI runs

`make signoff` records the sign-off figures into runs/signoff.csv; with
`SIGNOFF_RECORD=--release` it runs the release bars and compares the figures
with the record instead. CI runs `.ci/run`, which installs what it needs and
calls `make ci`.
