kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "crn_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

[[goal]]
figure = "corner_interval_times_lanes"
value = "bench_corner_interval_cycles * bench_lanes"
max = 1200

[[goal]]
figure = "latency_less_correlation"
value = "bench_latency_cycles - 4160 / bench_lanes"
max = 380

[[goal]]
figure = "die_area_um2"
max = 7616486
