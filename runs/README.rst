Layout runs
===========

One row for each layout run that decided something. WNS and TNS are setup at
the SS corner in the func mode, hold is the worst hold slack, overflow is the
global router's overflowing edges, and DRC is the detailed router's violation
count. Area is the standard-cell area over the core, with macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - r01
     - 6a0948b
     - placement repair
     - +5.9
     - 0
     - -8.5 (ideal clocks)
     - 2 edges (trial global route)
     - not run
     - 78,285
     - 57.3%
     - r01_first_placement.rst
   * - r02
     - 08372d9
     - placement repair (CI run from a clean checkout)
     - +17.9
     - 0
     - -8.4 (ideal clocks)
     - not run
     - not run
     - 72,573 at synthesis
     - 57.1%
     - r02_four_correlators.rst
   * - r03
     - 0c6aa4d
     - routed, GDS, whole sign-off
     - +20.4 (sign-off, SS)
     - 0
     - +10.1 (shift, FF)
     - 0
     - 0 router, 7,096 deck (M7.W.5)
     - 80,939
     - 58.5%
     - r03_first_routed_signoff.rst
   * - r04
     - b3b7ef1
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +23.7 (sign-off, SS)
     - 0
     - +6.9 (shift, FF)
     - 0
     - 0 router, 0 deck
     - 80,880
     - 58.5%
     - r04_signoff_pass.rst
