sim/models/ICGx1_ASAP7_75t_R.sv
sim/models/fakeram7_128x64.sv
sim/models/fakeregfile_128x64.sv
sim/models/fakeregfile_32x46.sv
sim/models/fakeregfile_64x64.sv
tests/scan/scan_cells.sv
