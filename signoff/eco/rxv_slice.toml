include = "signoff/rxv_slice.limits.toml"
name = "rxv_slice-eco-$eco"
design = "designs/rxv_slice.json"

# The level's configuration with the files of the metal-only ECO named by eco
# (build/rxv_slice/metal_eco/<eco>/), and what the ECO must keep from the routed start.
[vars]
eco = "rehearsal"

[files]
synth = "build/rxv_slice/synth/rxv_slice.v"
def = "build/rxv_slice/metal_eco/$eco/final.def"
gds = "build/rxv_slice/metal_eco/$eco/final.gds"

[frozen]
start = "build/rxv_slice/layout/final.def"
keep = ["base_layers", "pins", "outline"]
# Every layer of the slice's grid is a routing layer as well: the M1 rails take the new V1
# pads, and M2, M5 and M6 carry signal wires beside the grid. No layer is held, and base_layers
# holds the cells.
layers = []

[[mode]]
name = "func"
sdc = ["constraints/rxv_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxv_slice_shift.sdc"]

# Partition budgets: a boundary path splits into 250 ps in the sender, 200 ps of
# top wire and the rest in the receiver (doc/constraints.rst)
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
name = ["scan_*"]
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
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/models/fakeregfile_64x64.v"]

[[macro]]
name = "core_pll"
lef = "views/core_pll/core_pll.lef"
lib = { slow = "views/core_pll/core_pll_ss.lib", typical = "views/core_pll/core_pll_tt.lib", fast = "views/core_pll/core_pll_ff.lib" }
model = ["views/core_pll/core_pll.v"]

# Reserved bits
[[allow]]
what = "unread_input"
names = ["hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "bits 127 to 116 of a slice header are reserved"

[[allow]]
what = "constant_output"
names = ["res_ack_data[115]", "res_ack_data[116]", "res_ack_data[117]", "res_ack_data[118]", "res_ack_data[119]", "res_ack_data[120]", "res_ack_data[121]", "res_ack_data[122]", "res_ack_data[123]", "res_ack_data[124]", "res_ack_data[125]", "res_ack_data[126]", "res_ack_data[127]", "res_dma_data[115]", "res_dma_data[116]", "res_dma_data[117]", "res_dma_data[118]", "res_dma_data[119]", "res_dma_data[120]", "res_dma_data[121]", "res_dma_data[122]", "res_dma_data[123]", "res_dma_data[124]", "res_dma_data[125]", "res_dma_data[126]", "res_cpl_data[40]", "res_cpl_data[41]", "res_cpl_data[42]", "res_cpl_data[43]", "res_cpl_data[44]", "res_cpl_data[45]", "res_cpl_data[46]", "res_cpl_data[47]", "res_cpl_data[48]", "res_cpl_data[49]", "res_cpl_data[50]", "res_cpl_data[51]", "res_cpl_data[52]", "res_cpl_data[53]", "res_cpl_data[54]", "res_cpl_data[55]", "res_cpl_data[56]", "res_cpl_data[57]", "res_cpl_data[58]", "res_cpl_data[59]", "res_cpl_data[60]", "res_cpl_data[61]", "res_cpl_data[62]", "res_cpl_data[63]", "res_cpl_data[14]", "res_cpl_data[15]"]
reason = "reserved result bits, driven low: ACK bits 127 to 115, placement bits 126 to 115, completion bits 63 to 40, and the completion status, whose only code from a slice is 0 (success)"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_front.sleep_ack", "u_sweep.sweep_done"]
reason = "sleep and sweep status for the ring's status register, each through a two-flop synchronizer"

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
