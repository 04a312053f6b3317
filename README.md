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

The design is **signed off**: the whole sign-off gave `SIGNOFF PASS ssbd: 30
passed` on the routed layout of run r04 (layout built by the flow at commit
b3b7ef1, signed off at commit 5b45fd8, RTL frozen at beb0262), and the project's own scripts pass on the
same layout. runs/r04_signoff_pass.rst has the run; runs/signoff.csv holds its
recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, func | 1.000 ns | setup +23.7 ps, hold +32.9 ps (sign-off) | r04 |
| Every mode and corner | slack at least 0 | worst setup +23.7 ps (func SS), worst hold +6.9 ps (shift FF) | r04 |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% derates | in the SDC; sign-off sdc passes | r04 |
| Sample bus | 1.8 ns input delay on fe_clk | met (sign-off slack and sdc) | r04 |
| Candidate link | 650 ps in and out, against the clock pin | met (sign-off slack, timing offsets listed) | r04 |
| Result port | 400 ps in and out | met (sign-off slack) | r04 |
| Throughput | one candidate per 1,152 cycles | 1,152 cycles (bench figure, workload run) | r04 |
| Combiner loop | at most 8 cycles | 8 cycles; the RTL assertion held in all 22 bench runs | r04 |
| Outline | 1.5:1, 52% starting utilization | 218.808 x 145.800 um (1.501:1), 52% at the floorplan, 58.5% routed | r04 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9; sign-off routing passes | r04 |
| Static IR drop | 3% per rail, 2.0 / 1.5 mW per macro | 2.25% (15.7 mV) | r04 |
| SLVT share | at most 35% of cells | 3.5% | r04 |
| DRC, LVS | no error beyond a stock block's; clean | 0 markers; LVS passes | r04 |
| Scan | every flop on a chain, shift through each | 8 chains (183, 7 x 2,199-2,200), shift run passes | r04 |
| Placed standard cells | about 50,000 | 80,880: 1.62 times the plan (72,554 at synthesis) | r04 |

Power on the workload run is 64.7 mW, of which 36.0 mW is the macros at the
specification's figures. Flat timing across a hierarchy does not apply: the
block is flat.

## Closed and open

Closed: specification, interface and review table; the bit-accurate reference
model and its vectors; the RTL of all seven units, frozen; the top-level bench
(eleven runs on the four-correlator default and four on the eight-correlator
build, 1,152 cycles per candidate, coverage 99.4% of lines and 98.8% of
branches, 29 of 30 mutants and 15 of 20 in control logic); the constraints by
mode; synthesis, floorplan, grid, scan, placement, clock tree, routing and
GDS; the whole sign-off; the four-state reset run; the scan shift run.

Open, and written down rather than hidden:

- The design is well over its planned size of about 50,000 placed cells
  (80,880). Four DMRS correlators come nearest; the corrected planned size is
  in doc/spec.rst.
- Macro timing and power rest on typical-only views, so paths through the
  macros and the drop are estimates.
- The deck checked 66 of the die's 330 windows, and the kit has no antenna
  rules.
- Six mutants survive; doc/verification.rst gives the reason for each.
- The kit-update ECO has not been started.
- The hand-off views (LEF, Liberty per corner, SPEF) and the pin order file
  have no make target yet; the GDS, netlist, DEF and SDC are built.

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
