# ============================================================================
# pct_slice.toml : sign-off configuration of the hardened slice
# ============================================================================
include = "signoff/pct_slice.limits.toml"
design  = "designs/pct_slice.json"

[files]
synth = "build/pct_slice/results/asap7/pct_slice/base/1_synth.v"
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
