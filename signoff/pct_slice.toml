# ============================================================================
# pct_slice.toml : sign-off configuration of the hardened slice
# ============================================================================
include = "signoff/pct_slice.limits.toml"
design  = "designs/pct_slice.json"

[files]
synth = "build/pct_slice/results/asap7/pct_slice/base/1_2_yosys.v"
odb   = "build/pct_slice/results/asap7/pct_slice/base/6_final.odb"
gds   = "build/pct_slice/results/asap7/pct_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pct_slice.sdc"]
vars = { SLICE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pct_slice.sdc"]
vars = { SLICE_MODE = "shift" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { dft_se = 0, dft_tm = 0 }
ports  = ["dft_si*", "dft_so*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Slice port budgets (constraints/pct_slice_budgets.tcl, set rebudget). The
# entry for every port is the loosest of the groups, and each group's own
# entries then hold it to its budget. The row port's entries are the
# specification's (signoff/pct_slice.limits.toml). Shift mode scales the
# -max budgets with its 10,000 ps period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.000, 0.500]
output_ns = [0.075, 0.630]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.000, 5.000]
output_ns = [0.075, 6.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.005, 0.735]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [-0.005, 0.735]

[[timing.port]]
name      = "ctl_*"
modes     = ["func"]
input_ns  = [-0.005, 0.735]

[[timing.port]]
name      = "res_req"
modes     = ["func"]
input_ns  = [-0.015, 0.500]

[[timing.port]]
name      = "res_bank*"
modes     = ["func"]
input_ns  = [-0.015, 0.500]

[[timing.port]]
name      = "dft_se"
modes     = ["func"]
input_ns  = [-0.030, 0.755]

[[timing.port]]
name      = "dft_tm"
modes     = ["func"]
input_ns  = [-0.030, 0.755]

[[timing.port]]
name      = "dft_si*"
modes     = ["func"]
input_ns  = [-0.030, 0.755]

[[timing.port]]
name      = "res_valid"
modes     = ["func"]
output_ns = [-0.020, 0.630]

[[timing.port]]
name      = "res_data*"
modes     = ["func"]
output_ns = [-0.020, 0.630]

[[timing.port]]
name      = "sta_idle"
modes     = ["func"]
output_ns = [-0.020, 0.630]

[[timing.port]]
name      = "dft_so*"
modes     = ["func"]
output_ns = [0.075, 0.705]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [-0.005, 7.350]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [-0.005, 7.350]

[[timing.port]]
name      = "ctl_*"
modes     = ["shift"]
input_ns  = [-0.005, 7.350]

[[timing.port]]
name      = "res_req"
modes     = ["shift"]
input_ns  = [-0.015, 5.000]

[[timing.port]]
name      = "res_bank*"
modes     = ["shift"]
input_ns  = [-0.015, 5.000]

[[timing.port]]
name      = "dft_se"
modes     = ["shift"]
input_ns  = [-0.030, 7.550]

[[timing.port]]
name      = "dft_tm"
modes     = ["shift"]
input_ns  = [-0.030, 7.550]

[[timing.port]]
name      = "dft_si*"
modes     = ["shift"]
input_ns  = [-0.030, 7.550]

[[timing.port]]
name      = "res_valid"
modes     = ["shift"]
output_ns = [-0.020, 6.300]

[[timing.port]]
name      = "res_data*"
modes     = ["shift"]
output_ns = [-0.020, 6.300]

[[timing.port]]
name      = "sta_idle"
modes     = ["shift"]
output_ns = [-0.020, 6.300]

[[timing.port]]
name      = "dft_so*"
modes     = ["shift"]
output_ns = [0.075, 7.050]
