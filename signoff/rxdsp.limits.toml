kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the 32,000-cell estimate, a ceiling on synthesis

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_slew_ns = 0.8              # data nets; clock nets 0.35 ns in the SDC

# CLOCKS
# func and shift carry the aging derate, func_fresh and shift_fresh the fresh one
[[timing.clock]]
name = ["clk_sym"]
modes = ["func", "func_fresh"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_mgmt"]
modes = ["func", "func_fresh"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_sym", "clk_mgmt"]
modes = ["shift", "shift_fresh"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["adc_*"]
modes = ["func", "func_fresh", "shift", "shift_fresh"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["corr_*"]
modes = ["func", "func_fresh", "shift", "shift_fresh"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["td_*"]
modes = ["func", "func_fresh", "shift", "shift_fresh"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "func_fresh", "shift", "shift_fresh"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "func_fresh", "shift", "shift_fresh"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# test interface, 40% of the capturing clock's period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "func_fresh", "shift", "shift_fresh"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "func_fresh", "shift", "shift_fresh"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_max_tentative_latency_cycles"   # FIGURE tentative_latency_cycles, every run, from the main-tap sample
max = 10

[[goal]]
figure = "bench_decoded_per_cycle"          # FIGURE decoded_per_cycle, workload run at full rate
min = 1.0

# OUTLINE, fixed at RTL freeze: die 2779.20 x 1111.74 um (2.5:1), 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3089000
max = 3090500
