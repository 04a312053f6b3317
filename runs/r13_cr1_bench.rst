r13: the CR-1 bench runs on the patched and the released RTL
============================================================

Change CR-1 (the lost counter counts bad results too, and status beat 1 bit
54 flags a discard since the last status result) is kept as a patch of the
RTL and the model (eco/cr1/). r13 is the set of bench runs that judge it on
RTL, at commit b9218f0, in build/ linked to an empty folder, at three
threads::

  make cr1-sim-case CR1_THREADS=3
  make cr1-sim CR1_THREADS=3
  make cr1-coverage CR1_THREADS=3
  make cr1-mutants CR1_THREADS=3

Each target applies both patches to copies in build/cr1 (rtl/ and model/
stay as released) and writes build/cr1/design.json with the twelve runs
tests/cases/cr1_*: every released run's script again, with the results of
the patched model, and cr1_discard for the corner cases that the interface
note names. The runs on the ssbd_meco netlist are part of make signoff and
are given in the record of run r14.

The released RTL fails the CR-1 runs
------------------------------------

make cr1-sim-case runs the twelve CR-1 runs on the released RTL. It passes
only if exactly the runs whose results CR-1 changes fail, each on a result;
the released RTL failed cr1_config and cr1_discard on the lost count and on
bit 54, and passed the other ten (excerpt, the first lines of each)::

  FAIL  cr1_config         changed by CR-1
        result 19 beat 0 field lost_results is 0x0, expected 0x2
        result 19 beat 1 is 7080000000000000, expected 70c0000000000000 under mask ffffffffffffffff
  FAIL  cr1_discard        changed by CR-1
        result 4 beat 0 field lost_results is 0x0, expected 0x1
        result 4 beat 1 is 2080000000000000, expected 20c0000000000000 under mask ffffffffffffffff
        result 10 beat 0 field lost_results is 0x1, expected 0x3
        result 13 beat 1 is 2f00000000000000, expected 2f40000000000000 under mask ffffffffffffffff
  CR-1 CASE PASS: the released RTL fails every CR-1 run whose results CR-1 changes, and passes the others

The patched RTL passes them
---------------------------

make cr1-sim: all twelve CR-1 runs pass on the patched RTL in both builds
(four and eight correlators), 5.1 s of simulation for the four-correlator
build, and cr1_workload keeps 1,152 cycles a candidate.

Coverage of the added lines
---------------------------

Verilator's line and toggle counts over the twelve runs on the patched RTL
(make cr1-coverage)::

       15 ssbd_ctrl_sequencer.sv:228: logic        discard_queued;
       15 ssbd_ctrl_sequencer.sv:229: logic        discard_seen;
      547 ssbd_ctrl_sequencer.sv:245: discard_seen <= 1'b0;
       28 ssbd_ctrl_sequencer.sv:255: discard_seen <= 1'b1;
       19 ssbd_ctrl_sequencer.sv:257: discard_seen <= 1'b0;
    27026 ssbd_ctrl_sequencer.sv:285: result_beat1 <= {..., discard_seen, 54'd0};
  CR-1 COVERAGE PASS: 9 of 9 counted lines that the patch adds are reached

Mutants of the changed logic
----------------------------

make cr1-mutants: 25 mutants of discard_queued, discard_seen, the lost
counter's enable and bit 54, each run against the CR-1 runs until one
fails. 24 were killed, each by cr1_discard. Mutant 19 (the clear's status
compare stuck at 1) is equivalent: a retire whose head is not a status read
is a lost or bad candidate, for which discard_queued is high and the set
wins. Yosys proved the mutant's sequencer equal to the patched one register
by register, and the script takes only such a proof in place of a kill::

  24 of 25 mutants killed, 1 proved equivalent, 0 survived

The released bench on the released RTL
--------------------------------------

make sim in the same folder ran the locked bench on the released RTL, which
the base is built from; every run passed in both builds. The same bench on
the base and kit-update netlists is sign-off's gatesim in run r14.

Not run here
------------

The wrap of the lost counter at 2^16 is not reached by any run (each
discard takes a packet of its own and a run reads at most 4,096). The
eight-correlator build's coverage was not counted.
