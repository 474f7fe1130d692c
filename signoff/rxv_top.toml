include = "signoff/rxv_top.limits.toml"
design = "designs/rxv_top.json"

[files]
synth = "build/rxv_top/synth/rxv_top.v"
def = "build/rxv_top/layout/final.def"
gds = "build/rxv_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxv_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxv_top_shift.sdc"]

# Scan inputs carry no functional data; in the functional mode they take the west budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll.v"]

[[macro]]
name = "rxv_hub"
lef = "build/rxv_hub/abstract/rxv_hub.lef"
gds = "build/rxv_hub/layout/final.gds"
lib = { slow = "build/rxv_hub/abstract/rxv_hub_SS.lib", typical = "build/rxv_hub/abstract/rxv_hub_TT.lib", fast = "build/rxv_hub/abstract/rxv_hub_FF.lib" }

[[macro]]
name = "rxv_slice"
lef = "build/rxv_slice/abstract/rxv_slice.lef"
gds = "build/rxv_slice/layout/final.gds"
lib = { slow = "build/rxv_slice/abstract/rxv_slice_SS.lib", typical = "build/rxv_slice/abstract/rxv_slice_TT.lib", fast = "build/rxv_slice/abstract/rxv_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
