# ============================================================================
# pct_engine.toml : sign-off configuration of the engine top level
# ============================================================================
include = "signoff/pct_engine.limits.toml"
design  = "designs/pct_engine.json"

[vars]
views   = "build/pct_slice/views"
variant = "base"

[files]
synth = "build/pct_engine/results/asap7/pct_engine/$variant/1_2_yosys.v"
odb   = "build/pct_engine/results/asap7/pct_engine/$variant/6_final.odb"
gds   = "build/pct_engine/results/asap7/pct_engine/$variant/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pct_engine.sdc"]
vars = { ENGINE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pct_engine.sdc"]
vars = { ENGINE_MODE = "shift" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { dft_se = 0, dft_tm = 0 }
ports  = ["dft_si*", "dft_so*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[macro]]
name = "pct_slice"
lef  = "$views/pct_slice.lef"
lib  = { slow = "$views/pct_slice_ss.lib", typical = "$views/pct_slice_tt.lib", fast = "$views/pct_slice_ff.lib" }
gds  = "build/pct_slice/results/asap7/pct_slice/base/6_final.gds"

# Other engine ports: reset and scan, with a quarter of the cycle outside.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4
