kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "bf_*"
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "estimate_cadence"
value = "bench_estimate_interval * bench_lanes"
max = 192.0

[[goal]]
figure = "die_area_um2"
max = 8370000.0

[[goal]]
figure = "tracking_frame_cycles"
value = "bench_estimate_interval * 256"
max = 12288.0
