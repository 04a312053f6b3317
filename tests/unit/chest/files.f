rtl/ssbd_pkg.sv
rtl/lib/ssbd_sp_128x64.sv
sim/models/fakeram7_128x64.sv
rtl/ssbd_chest_pss.sv
rtl/ssbd_chest_cmul.sv
rtl/ssbd_chest_cordic.sv
rtl/ssbd_chest_estimate.sv
rtl/ssbd_chest.sv
tests/unit/chest/chest_hold.sv
tests/unit/chest/tb_chest.sv
