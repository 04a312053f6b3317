r09 ECO: the kit update on release 1.1's closed layout
======================================================

The ECO ran inside the make signoff of run r09 (fresh clone of commit
dfe4792), on that run's closed routed layout, with the same stages and
settings as release 1.0's ECO (runs/r06_eco.rst).

Damage
------

Before any change, the closed layout was timed with the scaled extraction
rules at every corner in both modes::

  signoff run signoff/ssbd_eco.toml -D closed=CLOSED -D eco=CLOSED \
      --only slack,electrical,clocks,parasitics,corners

where CLOSED is r09's build/flow. All five checks passed. Wire capacitance
rose from 52.41 to 58.86 pF (+12.3%).

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +31.1      +96.4      +129.8     +36.3      +24.3      +14.6
shift  +840.3     +897.4     +926.1     +32.9      +23.2      +14.6
====== ========== ========== ========== ========== ========== ==========

Slack in ps, against +39.1 ps of setup and +14.0 ps of hold before. The
worst setup path stays the credit register's output, whose budget counts
from the clock pin. scripts/check_banned.py counts 23 banned instances in
the closed netlist: 10 clock gates (ICGx5p33DC and ICGx6p67DC, placed by the
layout's resizing in u_chest, u_combiner, u_fft and u_sss), 9 NAND2x1p5 and
4 NOR2x1p5.

ECO
---

The swap stage replaced the 23 banned instances by allowed cells of the same
function, the repair stage resized 10 cells and added 8 hold buffers, and the
changed nets were routed again::

  BANNED PASS: no banned instance
  added 8, removed 0, resized 33, resized and moved 0
  changed 41, changed share 0.05% (limit: under 8%)
  CHANGES PASS

Sign-off of the ECO layout::

  PASS  frozen       (ports, logic, placement, outline, pins, pin order, M8, M9: 0 changes)
  SIGNOFF PASS ssbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +31.1      +96.5      +129.8     +36.3      +24.0      +15.0
shift  +840.3     +897.4     +926.1     +31.6      +23.1      +15.0
====== ========== ========== ========== ========== ========== ==========

Logic power rose from 21.49 to 21.74 mW with the capacitance, still under
the 21.9 mW goal. IR drop 2.25%, SLVT 4.6% of 78,491 cells. TARGETS PASS and
SCAN PASS on the ECO netlist in the same run.
