rtl/ssbd_pkg.sv
rtl/lib/ssbd_sync.sv
rtl/lib/ssbd_icg.sv
rtl/lib/ssbd_rf_128x64.sv
sim/models/ICGx1_ASAP7_75t_R.sv
sim/models/fakeregfile_128x64.sv
rtl/ssbd_capture_write.sv
rtl/ssbd_capture_pointer.sv
rtl/ssbd_capture_read.sv
rtl/ssbd_capture_sine.sv
rtl/ssbd_capture_rotator.sv
rtl/ssbd_capture.sv
tests/unit/capture/tb_capture.sv
tests/unit/capture/capture_hold.sv
