sim/models/ICGx1_ASAP7_75t_R.sv
sim/models/fakeregfile_64x64.sv
sim/models/fakeregfile_32x46.sv
rtl/lib/ssbd_icg.sv
rtl/lib/ssbd_rf_64x64.sv
rtl/lib/ssbd_rf_32x46.sv
rtl/ssbd_sss_order.sv
rtl/ssbd_sss_group.sv
rtl/ssbd_sss_butterfly.sv
rtl/ssbd_sss_stage_ram.sv
rtl/ssbd_sss_stage_flop.sv
rtl/ssbd_sss_square.sv
rtl/ssbd_sss.sv
tests/unit/sss/sss_hold_check.sv
tests/unit/sss/tb_ssbd_sss.sv
