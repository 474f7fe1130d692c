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
input_ns = [0.0, 0.58]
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

# Reserved header bits
[[allow]]
what = "unread_input"
names = ["hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "bits 127 to 115 of a header are reserved at the pins, and the hub ignores them"

[[allow]]
what = "constant_output"
names = ["slice0_data[116]", "slice0_data[117]", "slice0_data[118]", "slice0_data[119]", "slice0_data[120]", "slice0_data[121]", "slice0_data[122]", "slice0_data[123]", "slice0_data[124]", "slice0_data[125]", "slice0_data[126]", "slice0_data[127]", "slice1_data[116]", "slice1_data[117]", "slice1_data[118]", "slice1_data[119]", "slice1_data[120]", "slice1_data[121]", "slice1_data[122]", "slice1_data[123]", "slice1_data[124]", "slice1_data[125]", "slice1_data[126]", "slice1_data[127]", "slice2_data[116]", "slice2_data[117]", "slice2_data[118]", "slice2_data[119]", "slice2_data[120]", "slice2_data[121]", "slice2_data[122]", "slice2_data[123]", "slice2_data[124]", "slice2_data[125]", "slice2_data[126]", "slice2_data[127]", "slice3_data[116]", "slice3_data[117]", "slice3_data[118]", "slice3_data[119]", "slice3_data[120]", "slice3_data[121]", "slice3_data[122]", "slice3_data[123]", "slice3_data[124]", "slice3_data[125]", "slice3_data[126]", "slice3_data[127]"]
reason = "bits 127 to 116 of a slice header are reserved and driven low"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.setup_request", "u_setup.setup_acknowledge"]
reason = "QP setup request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.setup_qpn", "u_ring.setup_psn"]
reason = "QP and PSN stay still from the request until the acknowledge returns, and the core side takes them only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the core reset state reaches the ring side through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, each into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan takes the resets past their synchronizers, and the tester holds them still while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
