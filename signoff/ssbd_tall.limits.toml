kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeregfile_32x46 = 2.0
fakeram7_128x64 = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "fe_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_candidate"
max = 1152

# The derivative's outline: a rectangle 1.5 times as high as wide at 52%
# starting utilization of its own netlist. Its function is the base's with
# change CR-1, so its die may not exceed the base's outline at the first
# RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 31903

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.660
max = 0.673
