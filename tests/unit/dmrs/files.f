rtl/ssbd_dmrs_advance.sv
rtl/ssbd_dmrs_correlator.sv
rtl/ssbd_dmrs_power.sv
rtl/ssbd_dmrs.sv
tests/unit/dmrs/dmrs_hold_check.sv
tests/unit/dmrs/tb_dmrs.sv
