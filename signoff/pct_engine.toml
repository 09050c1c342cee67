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

[[allow]]
what   = "constant_output"
names  = ["res_data[39]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]",
          "res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]",
          "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]",
          "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]"]
reason = "record bits that no record kind uses are 0 (doc/spec.rst, section 4)"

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
