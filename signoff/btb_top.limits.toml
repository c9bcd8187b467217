kind = "block"
kit = "asap7"
cells = 27000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["fetch_taken*"]
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["redirect_*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["resolve_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_blocks_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
min = 167960
max = 168805
