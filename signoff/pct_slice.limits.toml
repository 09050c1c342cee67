# pct_slice: the hardened slice of the Ashwell-PCT engine, placed eight times.
# Limits from the specification. Port budgets other than the row port are the
# slice constraint set's own, and are rebudgeted from flat timing.
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the slice estimate of 26,000

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3% static drop

[routing]
top_layer = "M6"               # slice signals up to M6
top_supply_layer = "M6"        # M7 is for engine signals, M8 and M9 for engine power

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Outline at 54% utilization of the frozen netlist: the routed slice used
# 6,378 um2 of cells and register files at 53.0% of a 12,034 um2 core, which
# at 54% and 1.5:1 gives a 133.1 x 88.7 um core, 135.3 x 90.9 um with the
# 1.08 um core margin.
[[goal]]
figure = "die_area_um2"
max = 12300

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

# Row port: the distributor keeps 650 ps of the cycle in both directions.
[[timing.port]]
name = "row_valid"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "row_data*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "row_ready"
modes = ["func"]
output_ns = [0.0, 0.65]
