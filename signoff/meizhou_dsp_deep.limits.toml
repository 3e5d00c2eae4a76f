kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_step_cycles"
max = 8

[[goal]]
figure = "bench_ring_peak"
min = 448
max = 448

[[goal]]
figure = "die_area_um2"
max = 1968000

[[goal]]
figure = "die_width_um"
min = 1563.35
max = 1563.37

[[goal]]
figure = "die_height_um"
min = 1258.73
max = 1258.75

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.2
max = 1.3
