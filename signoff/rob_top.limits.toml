kind = "block"
kit = "asap7"
cells = 70000                      # planned 35,000 own cells, doubled for synthesis settings

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_slew_ns = 0.120
max_delay_ns = 0.851               # no crossing or asynchronous input bound beyond one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

# WEST: descriptors in at 465 ps, credits out at 425 ps
[[timing.port]]
name = "fp_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.426]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# EAST: enqueue out at 300 ps, ready in at 340 ps
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.551]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# NORTH: tag requests in at 340 ps, responses out at 385 ps
[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.466]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SOUTH: ring at 5 ns
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 3960

[[goal]]
figure = "bench_tag_latency_cycles"
max = 8

[[goal]]
figure = "bench_cut_through_cycles"
max = 10

# OUTLINE
# Die area of the 2:1 rectangle set by the bank row, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 213700
