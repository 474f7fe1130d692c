include = "signoff/rxv_hub.limits.toml"
design = "designs/rxv_hub.json"

[files]
synth = "build/rxv_hub/synth/rxv_hub.v"
def = "build/rxv_hub/layout/final.def"
gds = "build/rxv_hub/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxv_hub_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxv_hub_shift.sdc"]

# Partition budgets: a boundary path splits into 250 ps in the sender, 200 ps of
# top wire and the rest in the receiver (doc/constraints.rst)
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.02]
output_ns = [0.0, 2.97]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.672]

[[timing.port]]
name = ["hdr_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.02]
output_ns = [0.0, 4.02]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.02]
output_ns = [0.0, 7.97]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
model = ["views/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/models/fakeram_256x64.v"]

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
