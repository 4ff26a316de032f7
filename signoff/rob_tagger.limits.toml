kind = "block"
kit = "asap7"
cells = 32000                      # about 16,000 synthesized, doubled for synthesis settings

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# SRAM POWER
[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# OUTLINE
# Die area at 64% utilization, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
min = 8680
max = 9220
