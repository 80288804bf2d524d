kind = "block"
kit = "ihp-sg13g2"
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pose_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "pose_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[goal]]
figure = "macro_area_um2"
min = 745000

[[goal]]
figure = "bench_cycles_per_pose"
max = 24

[[goal]]
figure = "multiplier_cycles_per_pose"
value = "bench_cycles_per_pose * bench_lane_multipliers"
max = 48

[[goal]]
figure = "bench_latency_cycles"
max = 76

[[goal]]
figure = "die_area_um2"
max = 5633517
