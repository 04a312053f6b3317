r06 ECO: the kit update on the register-gated closure
====================================================

The ECO ran inside the make signoff of run r06 (fresh clone of commit
32edd6a), on the closed routed layout of that run. The kit update bans the
fractional drives above x1 (32 cells in four families) and raises wire
capacitance by 10% on M1 to M3 and 15% on M4 to M7.

Damage
------

Before any change, the closed layout was timed with the scaled extraction
rules at every corner in both modes::

  signoff run signoff/ssbd_eco.toml -D closed=CLOSED -D eco=CLOSED \
      --only slack,electrical,clocks,parasitics,corners

where CLOSED is the run's build/flow. All five checks passed. Wire
capacitance rose from 47.04 to 52.80 pF (+12.2%).

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +33.1      +100.5     +134.8     +35.4      +22.1      +11.8
shift  +819.0     +878.2     +909.3     +35.4      +22.1      +11.8
====== ========== ========== ========== ========== ========== ==========

Slack in ps, against +40.2 ps of setup and +11.7 ps of hold before. The
worst setup path stays the credit register's output, whose budget counts
from the clock pin, so the later clock at the register costs it whole.

scripts/check_banned.py counts 10 banned instances in the closed netlist:

=========================== ============ =====
Master                      Unit         Count
=========================== ============ =====
ICGx6p67DC_ASAP7_75t_L      u_combiner   1
ICGx6p67DC_ASAP7_75t_L      u_sss        1
NAND2x1p5_ASAP7_75t_L       u_fft        1
NAND2x1p5_ASAP7_75t_R       top level    2
NAND2x1p5_ASAP7_75t_R       u_combiner   1
NAND2x1p5_ASAP7_75t_R       u_dmrs       2
NAND2x1p5_ASAP7_75t_SL      u_combiner   1
NAND2x1p5_ASAP7_75t_SL      u_ctrl       1
=========================== ============ =====

Synthesis places none of them. They come from the repair in the layout,
which sized two register gates and eight NAND2 gates up to these drives.

The ECO
-------

The swap stage put ICGx8DC in place of each ICGx6p67DC and NAND2x1 in place
of each NAND2x1p5, same threshold, same name and nets. The repair at the new
capacitance then resized 20 cells and added 57 hold buffers, and the
touched nets were routed again:

============================== =====
Change                         Cells
============================== =====
swapped (banned to allowed)    10
resized by the repair          20
added (hold buffers)           57
removed or moved               0
changed in all                 87 of 74,692 (0.12%)
============================== =====

BANNED PASS and CHANGES PASS on the final netlist and DEF. The whole
sign-off of the ECO configuration passed 29 of its 30 checks::

  FAIL  frozen  9 of 10 items passed
        fail logic: 1180 changes: remap4942 (removed), remap5041 (removed), ...
  SIGNOFF FAIL ssbd_eco (not signed off): 29 passed; failed: frozen

Both remap cells are swapped NAND2 gates that are still in the final
layout under their names. At the time the configuration gave the corners
the Liberty without the banned cells, and the frozen logic check reads the
closed layout's cells by those Liberty functions too, so it saw no
NAND2x1p5 or ICGx6p67DC there and counted their whole fan-out as changed.
On r04, which had no banned cell, the same configuration had passed. The
corners now take the kit's own Liberty, and the frozen check alone, run again
on the same two layouts with that configuration, passed 10 of 10::

  PASS  frozen       10 of 10 items passed, 133 s

The ECO's own banned-cell check rejects a banned instance in place of
sign-off's timing.

After the ECO (sign-off of run r06, slack in ps):

====== ========== ========== ========== ========== ========== ==========
Mode   setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
====== ========== ========== ========== ========== ========== ==========
func   +33.1      +100.6     +134.8     +35.4      +24.6      +12.8
shift  +819.0     +878.2     +909.3     +35.4      +24.6      +12.8
====== ========== ========== ========== ========== ========== ==========

Static drop 2.25%, power 62.1 mW, 0 router violations, 0 deck markers, LVS
passes. The ECO's repair works on the func mode with a 5 ps margin, so it
left the credit output (+33.1 ps) as it was. The release run of both
configurations is the next run.
