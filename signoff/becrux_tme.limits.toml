kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x256 = 5.0, fakeram7_64x256 = 2.0 }

[timing]
max_slew_ns = 0.160
max_delay_ns = 1.176

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 2.352

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 2.352

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "probe_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_matches_per_kcycle"
min = 333

[[goal]]
figure = "bench_first_row_latency_cycles"
max = 8

# outline fixed at RTL freeze: a 291.06 um square less its northeast quarter, from 52% utilization;
# the figure is the bounding box of the die
[[goal]]
figure = "die_area_um2"
max = 84716
