# ssbd

ssbd is the SSS and PBCH-DMRS hypothesis detector of a 5G handset modem. For
each candidate timing, CFO and PSS sector from the PSS searcher it returns the
cell-ID group N_ID(1), the SSB index, their metrics and the residual CFO. It is
one flat ASAP7 block with 19 SRAM macros, closed at 1.0 GHz at the SS corner
(0.63 V, 100 C): a capture buffer with a CFO rotator, a 256-point FFT, channel
estimation and equalization into a ping-pong tone buffer, a cross-occasion
combiner with a residual-CFO tracker, an SSS detector built on a 128-point
Hadamard transform, and four Gold-sequence DMRS correlators.

![placed layout](doc/layout.png)

The specification is doc/spec.rst, the interface doc/interface.rst, the review
of the plan doc/design_review.rst and the verification plan
doc/verification.rst. The run records are in runs/.

## Status

The design is **not signed off**. The RTL, reference model, bench, constraints
and the flow through placement repair are in place; the clock tree, routing
and the whole sign-off run are the open work.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS | 1.000 ns | placed WNS +5.9 ps (func), no clock tree yet | r01, 6a0948b |
| Throughput | one candidate per 1,152 cycles | 1,152 cycles (bench figure) | bench, workload run |
| Placed standard cells | about 50,000 | 78,285 (eight correlators); over plan | r01, 6a0948b |
| SLVT share | at most 35% | 6.2% after placement repair | r01, 6a0948b |
| Outline | 1.5:1, 52% at the floorplan | 219.24 x 146.07 um, 52.0% | r01, 6a0948b |
| Combiner loop | at most 8 cycles | 7 cycles (RTL assertion, every bench run) | bench |
| Static IR drop | 3% per rail | not run (hand estimate 1.8%) | |
| Routing layers | signals M1 to M7, power M8 and M9 | not routed yet | |

## Open items

- Clock tree, routing, GDS and the whole sign-off run.
- The design exceeds its planned size (about 50,000 placed cells) with either
  correlator count; the figures are in runs/r01_first_placement.rst.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Python 3 with NumPy, OpenROAD and KLayout, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their
versions and the steps they run.

## Use

    make help
    make model      # reference model and test vectors
    make sim        # top-level bench, every run
    make place      # synthesis through placement repair
    make ci         # what CI runs

CI runs `.ci/run`, which calls `make ci`.
