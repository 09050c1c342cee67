# pct_engine: the Ashwell-PCT engine, top level with eight pct_slice instances.
# Limits from the specification.
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the top-level estimate of 17,000

[limits]
ir_drop_pct = 1.0              # the engine level's share of the 3% static drop

[routing]
top_layer = "M7"               # engine signals up to M7
top_supply_layer = "M9"        # M8 and M9 for power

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

# Row stream
[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

# Result stream
[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.50]

# Throughput: a batch of N rows takes about 4 x (N/4 + 140) cycles.
# The workload run prints FIGURE batch_cycles and FIGURE batch_rows.
[[goal]]
figure = "batch_cycle_ratio"
value = "bench_batch_cycles / (bench_batch_rows + 560)"
max = 1.05

# Outline: four slices at their 54% outline (135.3 x 90.9 um) and three
# 5.4 um channels, by two slice rows and a 43 um band, with 1.08 um margins:
# 559.4 x 226.9 um, about 126,900 um2.
[[goal]]
figure = "die_area_um2"
max = 128000
