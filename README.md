# ssbd

ssbd is the SSS and PBCH-DMRS hypothesis detector of a 5G handset modem. For
each candidate timing, CFO and PSS sector from the PSS searcher it returns the
cell-ID group N_ID(1), the SSB index, their metrics and the residual CFO. It is
one flat ASAP7 block with 19 SRAM macros, closed at 1.0 GHz at the SS corner
(0.63 V, 100 C): a capture buffer with a CFO rotator, a 256-point FFT, channel
estimation and equalization into a ping-pong tone buffer, a cross-occasion
combiner with a residual-CFO tracker, an SSS detector built on a 128-point
Hadamard transform, and four Gold-sequence DMRS correlators.

![routed layout](doc/layout.png)

The specification is doc/spec.rst, the interface doc/interface.rst, the review
of the plan doc/design_review.rst, the verification plan doc/verification.rst
and the reference model's note doc/model.rst. The run records are in runs/.

## Status

The design is **not signed off**. The whole sign-off ran on the routed layout
of run r03 (flow at commit 0c6aa4d, RTL frozen at beb0262) and passed 28 of
its 30 checks. The deck found 7,096 markers of one rule (M7.W.5) in the power
grid's via pads, and the record check had no recorded run yet. Both stand in
signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, func | 1.000 ns | setup +20.4 ps, hold +35.5 ps (sign-off) | r03 |
| All corners and modes | slack at least 0 | worst setup +20.4 ps, worst hold +10.1 ps (shift, FF) | r03 |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% derates | in the SDC; sign-off sdc check passes | r03 |
| Sample bus | 1.8 ns input delay on fe_clk | met (sign-off slack and sdc) | r03 |
| Candidate link | 650 ps in and out, against the clock pin | cand_credit +21.5 ps | r03 |
| Result port | 400 ps in and out | met (sign-off slack) | r03 |
| Throughput | one candidate per 1,152 cycles | 1,152 cycles (bench figure, workload run) | r03 |
| Combiner loop | at most 8 cycles | 8 cycles, RTL assertion holds in every bench run | r03 |
| Outline | 1.5:1, 52% starting utilization | 218.808 x 145.800 um (1.501:1), 52% at the floorplan, 58.5% routed | r03 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9; sign-off routing passes | r03 |
| Static IR drop | 3% per rail, 2.0 / 1.5 mW per macro | 2.17% (15.2 mV) | r03 |
| SLVT share | at most 35% of cells | 4.2% | r03 |
| Placed standard cells | about 50,000 | 80,939: over plan (72,554 at synthesis) | r03 |
| DRC | no class of error beyond a stock block's | 7,096 markers of M7.W.5 (open) | r03 |
| LVS | clean | passes | r03 |
| Scan | every flop on a chain, shift through every chain | 8 chains (183, 7 x 2,199-2,200), shift run passes | r03 |

Power on the workload run is 64.8 mW, of which 36.0 mW is the macros at the
specification's figures. Flat timing across a hierarchy does not apply: the
block is flat.

## Closed and open

Closed: specification, interface and review table; the bit-accurate reference
model and its vectors; the RTL of all seven units; the top-level bench (eleven
runs, all passing at 1,152 cycles per candidate, coverage 99.4% of lines and
98.8% of branches, 29 of 30 mutants and 15 of 20 in control logic); the
constraints by mode; synthesis, floorplan, grid, scan, placement, clock tree,
routing and GDS; equivalence of the placed netlist; the four-state reset run;
the scan shift run; RTL freeze.

Open:

- drc: the M7.W.5 markers. The grid now keeps the platform's wide power vias
  off the M6 to M8 stacks (flow/grid.tcl); the layout has not yet been signed
  off with that change.
- record: runs/signoff.csv has no recorded run.
- The design is well over its planned size of about 50,000 placed cells with
  either correlator count (runs/r01_first_placement.rst).
- Macro timing rests on typical-only views, so macro paths are estimates.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Python 3 with NumPy, OpenROAD and KLayout, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their
versions and the steps they run.

## Use

    make help
    make model      # reference model and test vectors
    make sim        # top-level bench, every run, both correlator counts
    make unit       # unit benches
    make place      # synthesis through placement repair
    make signoff    # layout to GDS, the whole sign-off and the own scripts
    make ci         # what CI runs

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
