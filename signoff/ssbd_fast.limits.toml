kind = "block"
kit = "asap7"
cells = 100000

# The faster speed grade: the base's function with change CR-1, on the
# updated kit, in the base's slot, with the core clock at 1.1 GHz.

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power at full rate: the requirements' 2.0 and 1.5 mW per macro at 1.0 GHz,
# scaled with the core clock to 1.1 GHz.
[power.macro_mw]
fakeregfile_128x64 = 2.2
fakeregfile_64x64 = 2.2
fakeregfile_32x46 = 2.2
fakeram7_128x64 = 1.65

# The longest set_max_delay (reset inputs, the capture pointer's crossing)
# is one core clock period.
[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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

# The searcher's channel has no repeater flop, so the candidate link counts
# from the clock pin; its 650 ps outside do not shrink with the period.
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In scan shift the candidate link keeps its reference: the searcher's clock
# does not change with the block's mode, so it counts from the clock pin here
# too.
[[timing.port]]
name = ["cand_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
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

# The base's slot: a rectangle 1.5 times as wide as high, at 52% starting
# utilization of the grade's own netlist, no larger than the base's outline
# at the first RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 31903

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515
