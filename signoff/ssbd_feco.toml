include = "signoff/ssbd.limits.toml"
design = "$cr2/design.json"

# The layout, the patched RTL with CR-1, CR-2 and the held-exponent fix, and
# the updated kit's derived files.
[vars]
feco = "build/feco"
cr2 = "build/feco/cr2"
kit = "build/kit_update"

[files]
synth = "$feco/synth/ssbd.v"
def = "$feco/final/ssbd.def"
gds = "$feco/final/ssbd.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ssbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ssbd_shift.sdc"]

# UPDATED KIT
# Every corner takes the restricted Liberty, without the banned cells, and
# the extraction rules with the raised wire capacitance.
[[corner]]
name = "SS"
lib = ["$kit/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz", "$kit/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib"]
rcx = "$kit/rcx_patterns.rules"

# The macros' own Liberty states placeholder power, which sign-off would add
# to power.macro_mw, so each macro is timed and counted by the flow's view
# without power groups (timing unchanged).
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]
lib = { slow = "$feco/views/fakeregfile_128x64.lib", typical = "$feco/views/fakeregfile_128x64.lib", fast = "$feco/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]
lib = { slow = "$feco/views/fakeregfile_64x64.lib", typical = "$feco/views/fakeregfile_64x64.lib", fast = "$feco/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.sv"]
lib = { slow = "$feco/views/fakeregfile_32x46.lib", typical = "$feco/views/fakeregfile_32x46.lib", fast = "$feco/views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]
lib = { slow = "$feco/views/fakeram7_128x64.lib", typical = "$feco/views/fakeram7_128x64.lib", fast = "$feco/views/fakeram7_128x64.lib" }

# The modem's grid lands on the block's M9 straps at points 20 um apart
# along each strap, and the straps of one net are 21.6 um apart, so no spot
# of M9 is over 25 um from a feed. Sign-off feeds there, not along whole
# straps, which would hide the drop along M9.
[power]
sources.VDD = [
  ["M9", 6.16, 12.0], ["M9", 6.16, 32.0], ["M9", 6.16, 52.0], ["M9", 6.16, 72.0], ["M9", 6.16, 92.0], ["M9", 6.16, 112.0], ["M9", 6.16, 132.0],
  ["M9", 27.76, 12.0], ["M9", 27.76, 32.0], ["M9", 27.76, 52.0], ["M9", 27.76, 72.0], ["M9", 27.76, 92.0], ["M9", 27.76, 112.0], ["M9", 27.76, 132.0],
  ["M9", 49.36, 12.0], ["M9", 49.36, 32.0], ["M9", 49.36, 52.0], ["M9", 49.36, 72.0], ["M9", 49.36, 92.0], ["M9", 49.36, 112.0], ["M9", 49.36, 132.0],
  ["M9", 70.96, 12.0], ["M9", 70.96, 32.0], ["M9", 70.96, 52.0], ["M9", 70.96, 72.0], ["M9", 70.96, 92.0], ["M9", 70.96, 112.0], ["M9", 70.96, 132.0],
  ["M9", 92.56, 12.0], ["M9", 92.56, 32.0], ["M9", 92.56, 52.0], ["M9", 92.56, 72.0], ["M9", 92.56, 92.0], ["M9", 92.56, 112.0], ["M9", 92.56, 132.0],
  ["M9", 114.16, 12.0], ["M9", 114.16, 32.0], ["M9", 114.16, 52.0], ["M9", 114.16, 72.0], ["M9", 114.16, 92.0], ["M9", 114.16, 112.0], ["M9", 114.16, 132.0],
  ["M9", 135.76, 12.0], ["M9", 135.76, 32.0], ["M9", 135.76, 52.0], ["M9", 135.76, 72.0], ["M9", 135.76, 92.0], ["M9", 135.76, 112.0], ["M9", 135.76, 132.0],
  ["M9", 157.36, 12.0], ["M9", 157.36, 32.0], ["M9", 157.36, 52.0], ["M9", 157.36, 72.0], ["M9", 157.36, 92.0], ["M9", 157.36, 112.0], ["M9", 157.36, 132.0],
  ["M9", 178.96, 12.0], ["M9", 178.96, 32.0], ["M9", 178.96, 52.0], ["M9", 178.96, 72.0], ["M9", 178.96, 92.0], ["M9", 178.96, 112.0], ["M9", 178.96, 132.0],
  ["M9", 200.56, 12.0], ["M9", 200.56, 32.0], ["M9", 200.56, 52.0], ["M9", 200.56, 72.0], ["M9", 200.56, 92.0], ["M9", 200.56, 112.0], ["M9", 200.56, 132.0],
]
sources.VSS = [
  ["M9", 16.96, 12.0], ["M9", 16.96, 32.0], ["M9", 16.96, 52.0], ["M9", 16.96, 72.0], ["M9", 16.96, 92.0], ["M9", 16.96, 112.0], ["M9", 16.96, 132.0],
  ["M9", 38.56, 12.0], ["M9", 38.56, 32.0], ["M9", 38.56, 52.0], ["M9", 38.56, 72.0], ["M9", 38.56, 92.0], ["M9", 38.56, 112.0], ["M9", 38.56, 132.0],
  ["M9", 60.16, 12.0], ["M9", 60.16, 32.0], ["M9", 60.16, 52.0], ["M9", 60.16, 72.0], ["M9", 60.16, 92.0], ["M9", 60.16, 112.0], ["M9", 60.16, 132.0],
  ["M9", 81.76, 12.0], ["M9", 81.76, 32.0], ["M9", 81.76, 52.0], ["M9", 81.76, 72.0], ["M9", 81.76, 92.0], ["M9", 81.76, 112.0], ["M9", 81.76, 132.0],
  ["M9", 103.36, 12.0], ["M9", 103.36, 32.0], ["M9", 103.36, 52.0], ["M9", 103.36, 72.0], ["M9", 103.36, 92.0], ["M9", 103.36, 112.0], ["M9", 103.36, 132.0],
  ["M9", 124.96, 12.0], ["M9", 124.96, 32.0], ["M9", 124.96, 52.0], ["M9", 124.96, 72.0], ["M9", 124.96, 92.0], ["M9", 124.96, 112.0], ["M9", 124.96, 132.0],
  ["M9", 146.56, 12.0], ["M9", 146.56, 32.0], ["M9", 146.56, 52.0], ["M9", 146.56, 72.0], ["M9", 146.56, 92.0], ["M9", 146.56, 112.0], ["M9", 146.56, 132.0],
  ["M9", 168.16, 12.0], ["M9", 168.16, 32.0], ["M9", 168.16, 52.0], ["M9", 168.16, 72.0], ["M9", 168.16, 92.0], ["M9", 168.16, 112.0], ["M9", 168.16, 132.0],
  ["M9", 189.76, 12.0], ["M9", 189.76, 32.0], ["M9", 189.76, 52.0], ["M9", 189.76, 72.0], ["M9", 189.76, 92.0], ["M9", 189.76, 112.0], ["M9", 189.76, 132.0],
  ["M9", 211.36, 12.0], ["M9", 211.36, 32.0], ["M9", 211.36, 52.0], ["M9", 211.36, 72.0], ["M9", 211.36, 92.0], ["M9", 211.36, 112.0], ["M9", 211.36, 132.0],
]

# The candidate link is timed against the clock pin, and the searcher has no
# repeater flop in front of the block, so cand_credit must leave its register
# within about 320 ps of the clock edge at the pin. It sits on a branch of
# its own about 20 ps before the mean arrival, which also keeps its shift
# hold against the mean. The link's pin registers sit on a branch about
# 120 ps early, so that little hold padding lies in front of them, and hold
# into the candidate FIFO is padded for that skew instead.
[[timing.offset]]
name = ["u_ctrl.u_candidates.pin_*", "u_ctrl.u_candidates.cand_credit*"]
reason = "candidate link registers on early clock branches, so that cand_credit meets its 650 ps output budget against the clock pin and the pin registers need little hold padding"

[[allow]]
what = "unread_input"
names = ["cand_data[8]", "cand_data[9]", "cand_data[10]", "cand_data[11]", "cand_data[12]"]
reason = "reserved bits 12:8 of the candidate and configuration packets, zero by the interface and read by nothing, so synthesis keeps no pin register for them"

[[extra_bench]]
top = "ssbd_tb"
files = ["tb/ssbd_tb_credits.sv", "tb/ssbd_tb_markers.sv", "tb/ssbd_tb_results.sv", "tb/ssbd_tb.sv"]
defines = ["SSBD_DMRS_CORRELATORS=8"]
plusargs = ["+test=cr2_workload", "+test=cr2_track_oneshot", "+test=cr2_halfframe", "+test=cr2_cfo"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "fe_rst_n"]
reason = "reset inputs from outside, each through a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_write.pointer_gray"]
reason = "the capture write pointer, Gray coded on fe_clk so that it moves one bit at a time, through a two-flop synchronizer into clk"

[[fault]]
patch = "tests/faults/credit_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# Logic power on the workload run, as for the base.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 21.9
