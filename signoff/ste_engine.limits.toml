kind = "block"
kit = "ihp-sg13g2"
cells = 41000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "die_area_um2"
max = 1700000.0

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

[[goal]]
figure = "tracking_frame_cycles"
value = "bench_estimate_interval * 256"
max = 12288.0
