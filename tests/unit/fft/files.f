sim/models/ICGx1_ASAP7_75t_R.sv
sim/models/fakeregfile_128x64.sv
sim/models/fakeregfile_64x64.sv
sim/models/fakeregfile_32x46.sv
rtl/lib/ssbd_icg.sv
rtl/lib/ssbd_rf_128x64.sv
rtl/lib/ssbd_rf_64x64.sv
rtl/lib/ssbd_rf_32x46.sv
rtl/ssbd_fft_cosine.sv
rtl/ssbd_fft_delay.sv
rtl/ssbd_fft_butterfly.sv
rtl/ssbd_fft_twiddle.sv
rtl/ssbd_fft_rotate.sv
rtl/ssbd_fft.sv
tests/unit/fft/tb.sv
