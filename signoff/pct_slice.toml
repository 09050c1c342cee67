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

# Slice budgets of the other ports: every one is a pin flop, so 600 ps of the
# cycle is left outside and 400 ps inside.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4
