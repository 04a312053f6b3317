r01: first placement of the full design
=======================================

The first pass took the whole RTL (eight DMRS correlators) through synthesis,
the floorplan, macro and pin placement, the power grid, the scan swap, global
placement, chain stitching and placement repair, at 1.0 GHz with both corners
loaded. It ran from commit 6a0948b.

Synthesis gave 73,790 cells (15,605 flip-flops), against 47,000 planned for the
units. The outline was derived from it at 52% and 1.5:1: a die of 219.24 x
146.07 um.

============ ========== =========== ===========
Unit         8 DMRS     4 DMRS      Plan
============ ========== =========== ===========
capture      4,896      4,902       5,000
fft          15,761     15,741      15,000
chest        13,009     12,930      6,000
combiner     13,555     13,641      7,000
sss          14,655     14,639      7,000
dmrs         7,974      5,159       4,000
ctrl         3,906      3,910       3,000
all          73,790     70,956      47,000
============ ========== =========== ===========

Placement repair closed setup at +5.9 ps in func and +850.9 ps in shift, with
no TNS. The worst paths were all three-multiplier complex products:

- ``u_capture.u_rotator`` from ``sample_sum5`` to ``k1_high6`` (+5.9 ps)
- ``u_dmrs`` tone line into a correlator's ``sum_re`` (+18.4 ps)
- ``u_capture.u_rotator`` to ``k2_high6`` (+20.8 ps)

Synthesis had estimated the combiner's rotate stage (``y_sum`` to
``y_k1_high``) 195 ps short, and repair only just recovered it.

Decisions that followed:

- Four DMRS correlators, which come nearest the planned size (70,956 cells
  against 73,790), with the outline derived again from that synthesis.
- A pipeline stage on each of the tight products, since the clock tree, OCV
  and wires will take far more than 6 ps.
- The design is well above its planned size with either correlator count. We
  record the figure and leave the function whole.

Not run here: clock tree, hold repair, routing, extraction and sign-off's drop
analysis. The drop figure of the floorplan section is a hand estimate.
