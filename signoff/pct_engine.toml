# ============================================================================
# pct_engine.toml : sign-off configuration of the engine top level
# ============================================================================
include = "signoff/pct_engine.limits.toml"
design  = "designs/pct_engine.json"

[files]
synth = "build/pct_engine/results/asap7/pct_engine/base/1_synth.v"
odb   = "build/pct_engine/results/asap7/pct_engine/base/6_final.odb"
gds   = "build/pct_engine/results/asap7/pct_engine/base/6_final.gds"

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
