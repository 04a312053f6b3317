r28: the six layouts after the repair option's move
====================================================

Commits 81924f6 and 99aa61a move the layout tool's own repair_design
option (-case_ports) out of the four layout scripts that named it
(placement repair, clock-tree repair, global-route repair and the ECO's
repair) into the layout make include, as REPAIR_DESIGN_OPTIONS, which
every repair_design call expands. The calls expand to the same commands
as before, and the stages that repair count the variable among their
settings. r28 checks that the layouts do not change.

r28 is a fresh clone of 99aa61a with build/ linked to an empty folder and
THREADS=8, one command after the other::

  make -f tools/flow.mk gds THREADS=8
  make eco THREADS=8
  make meco THREADS=8
  make feco-gds THREADS=8
  make tall-gds THREADS=8
  make fast-gds THREADS=8

It ended with exit 0 after 926 s, with nothing else running on the
machine.

Result
------

The 17 synthesis netlists, final DEFs and final netlists that
runs/r26_release_record.rst names have the same MD5 sums as in r26 and
r27. The six GDS files differ from r27's in the library's and the
structures' date stamps alone: with the dates of the BGNLIB and BGNSTR
records set to zero, each equals r27's. That comparison was a one-off
script outside the project; it told ssbd's GDS from ssbd_eco's, and
ssbd_eco's from ssbd_meco's, as different.

CI
--

.ci/run on a clean clone of 1241f2b (the commit that carries this record),
with an empty HOME and the locked limits beside it, ended with exit 0
after 1,179 s, with nothing else on the machine. It takes the base,
ssbd_feco, ssbd_tall and ssbd_fast through placement on the moved option.

Not run
-------

No sign-off, own script or hand-off build ran on r28's layouts. Since
every DEF and netlist is r27's, r27's verdicts and figures stand for
them. A flow on OpenROAD alone, with REPAIR_DESIGN_OPTIONS empty, was not
tried.
