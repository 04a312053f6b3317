include = "signoff/ssbd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ssbd.v"
def = "build/flow/final/ssbd.def"
gds = "build/flow/final/ssbd.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ssbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ssbd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[extra_bench]]
top = "ssbd_tb"
files = ["tb/ssbd_tb_credits.sv", "tb/ssbd_tb_markers.sv", "tb/ssbd_tb_results.sv", "tb/ssbd_tb.sv"]
defines = ["SSBD_DMRS_CORRELATORS=8"]
plusargs = ["+test=workload", "+test=track_oneshot", "+test=halfframe", "+test=cfo"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "fe_rst_n"]
reason = "reset inputs from outside, each through a two-flop synchronizer in every domain that uses it"

[[fault]]
patch = "tests/faults/credit_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"
