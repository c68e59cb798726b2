kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rsm_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "casc_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [-0.025, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lock_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"
max = 20500
