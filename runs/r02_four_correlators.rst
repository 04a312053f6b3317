r02: four correlators and split products
========================================

This run took commit 08372d9 from a clean checkout through CI: synthesis,
floorplan, scan swap, global placement, stitching and placement repair, then
the equivalence proof, the early sign-off and the floorplan check. It is the
design with four DMRS correlators and with each three-multiplier product of
the rotator, the FFT rotations and the combiner loop split into three partial
products.

Synthesis gave 72,573 cells (15,577 flip-flops, 5.5% SLVT), against 70,956 for
the same correlator count before the split. The combiner loop reached its bound
of 8 cycles from read to write-back, and the assertion holds in every bench run.

============ ============ ============
Unit         r01 (8 DMRS) r02 (4 DMRS)
============ ============ ============
capture      4,896        5,149
fft          15,761       16,930
chest        13,009       12,273
combiner     13,555       13,989
sss          14,655       14,885
dmrs         7,974        5,416
ctrl         3,906        3,878
all          73,790       72,573
============ ============ ============

Placed timing at SS, before the clock tree (setup, ideal clocks):

===== ======== ===== ============================================
Mode  WNS (ps) TNS   Worst paths
===== ======== ===== ============================================
func  +17.9    0     u_dmrs tone line to a correlator's sum_re (+17.9);
                     u_sss.u_square_im and u_square_re, magnitude to
                     product20 (+18.0, +18.1)
shift +843.3   0     the Gray pointer into its synchronizer against the
                     1 ns bound (+843.3 to +846.5)
===== ======== ===== ============================================

Hold read -8.4 ps with ideal clocks; it is repaired after the clock tree. The
core area is 30,465 um2, of which 11,971 um2 is standard cells and 5,429 um2
macros, so 57.1% after placement repair.

The split moved the rotators off the worst list. Placement repair still spends
the rest of the slack on area, so the remaining paths sit within 20 ps of the
clock whatever their depth, and the clock tree stage must aim repair at a
margin. The early sign-off gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing, and the whole CI run took 8 min 23 s.
