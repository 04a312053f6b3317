rtl/ssbd_pkg.sv
rtl/lib/ssbd_sync.sv
rtl/ssbd_ctrl_candidates.sv
rtl/ssbd_ctrl_sequencer.sv
rtl/ssbd_ctrl_results.sv
rtl/ssbd_ctrl.sv
tests/unit/ctrl/tb_ctrl.sv
