sim/models/fakeregfile_128x64.sv
rtl/ssbd_pkg.sv
rtl/lib/ssbd_rf_128x64.sv
rtl/ssbd_sss_order.sv
rtl/ssbd_combiner_cordic.sv
rtl/ssbd_combiner_phasor.sv
rtl/ssbd_combiner_tracker.sv
rtl/ssbd_combiner_rotate.sv
rtl/ssbd_combiner.sv
tests/unit/combiner/combiner_hold_check.sv
tests/unit/combiner/tb_combiner.sv
