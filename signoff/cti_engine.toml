include = "signoff/cti_engine.limits.toml"
design = "designs/cti_engine.json"

# About 45,000 cells after the tree and repair, with nine memories
patience = 2

[files]
synth = "build/cti_engine/synth.v"
odb = "build/cti_engine/final.odb"
gds = "build/cti_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cti_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cti_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Port budgets: every engine port meets a spine register of the top, and
# each side of the boundary takes its share of the spine stage
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the engine's flops become mux-scan flops at the floorplan and its four chains are stitched after global placement, so the synthesized netlist has neither"

# Power of engine 0 under the bench's sustained workload. The grid is fed
# over its M6 supply pins, which the top's stacked vias land on.
[power]
workload = "test=workload"
