include = "signoff/rxv_top.limits.toml"
name = "rxv_top-eco-$eco"
design = "designs/rxv_top.json"

# The level's configuration with the files of the metal-only ECO named by eco
# (build/rxv_top/metal_eco/<eco>/), and what the ECO must keep from the routed start.

# The partitions' timing models are written from their whole sign-off runs' extraction, as
# the hand-off's are, so make signoff-levels builds them between the partitions' runs and
# the top's. A run before those (CI's early run) takes the layout flow's with
# -D partition_models=abstract.
[vars]
partition_models = "signoff_views"
eco = "rehearsal"

[files]
synth = "build/rxv_top/synth/rxv_top.v"
def = "build/rxv_top/metal_eco/$eco/final.def"
gds = "build/rxv_top/metal_eco/$eco/final.gds"

[frozen]
start = "build/rxv_top/layout/final.def"
keep = ["base_layers", "pins", "outline"]
# The top routes on M2 to M7, and M8, M9 and the cuts that join them to M7 hold only the grid.
layers = ["V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/rxv_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxv_top_shift.sdc"]

# Scan ports carry no functional data; in the functional mode they take the west budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll.v"]

[[macro]]
name = "rxv_hub"
lef = "build/rxv_hub/abstract/rxv_hub.lef"
gds = "build/rxv_hub/layout/final.gds"
lib = { slow = "build/rxv_hub/$partition_models/rxv_hub_SS.lib", typical = "build/rxv_hub/$partition_models/rxv_hub_TT.lib", fast = "build/rxv_hub/$partition_models/rxv_hub_FF.lib" }

[[macro]]
name = "rxv_slice"
lef = "build/rxv_slice/abstract/rxv_slice.lef"
gds = "build/rxv_slice/layout/final.gds"
lib = { slow = "build/rxv_slice/$partition_models/rxv_slice_SS.lib", typical = "build/rxv_slice/$partition_models/rxv_slice_TT.lib", fast = "build/rxv_slice/$partition_models/rxv_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/models/fakeregfile_64x64.v"]

# Reserved result bit
[[allow]]
what = "constant_output"
names = ["dma_data[127]"]
reason = "bit 127 of a placement command is reserved at the pins and driven low; inside the block it marks placements that completions follow"

# Clock crossings
[[crossing]]
scheme = "qualified"
from = ["u_ring.apply_value"]
reason = "the PLL setting stays still from the apply request until its acknowledge returns, and the reference side takes it only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "pll_rst_n", "u_pll_control.clock_good"]
modes = ["func"]
reason = "raw resets and the clock good flag go into reset synchronizers here and at the partitions' reset pins, behind which each partition's own sign-off checks its synchronizers; the PLL's reset also reaches the lock output, which the apply control samples through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll_control.apply_acknowledge", "u_pll_control.reset_n", "u_pll_control.lock_sample", "u_pll_control.pll_mult", "u_pll_control.clock_good", "u_ring.apply_request", "u_sleep.gate_state"]
reason = "PLL apply handshake with the reference domain's registered reset, lock sample, clock good flag and sleep state, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "pll_rst_n"]
modes = ["shift"]
reason = "scan takes the resets past their synchronizers, and the tester holds them still while it shifts"

[[crossing]]
scheme = "other"
from = ["u_slice*.res_dma_data", "u_slice*.res_ack_data", "u_slice*.res_cpl_data"]
reason = "slice results leave registers on the slice's gated core clock and are captured on the core clock; both branches come from one root and are timed as one clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
