# Hub partition: outline, queue macros, pins and grid

# Outline
# The hub fills the spine row between the slice rows from the west edge of slices 0 and 2
# to the PLL's halo, since slices facing each other across an open stretch of the spine
# would leave a channel of 58 um where the rule allows 12. That sets its width to 342.58
# um (6,344 sites, also a whole number of 0.432 um steps, so that its east edge and the
# PLL's halo meet on the top's M5 grid). Its height follows from the register files (28
# um). Synthesis gives 657 um2 of logic with 1,325 flops, 754 um2 after the scan swap,
# and the eight register files 1,873 um2: about 2,900 um2 once routed over 11,654 um2 is
# 25%, against the 62% that the first estimate of 30,000 cells would have filled.
set die_width [expr {6344 * 0.054}]
set die_height [expr {126 * 0.27}]
set target_utilization 0.25

# Layers
set min_layer M2
set max_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macro views
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
proc macro_liberty {corner} {
  return [list $::platform/lib/NLDM/fakeregfile_64x64.lib]
}

# Queue macros
# Each queue is two register files side by side, beside the port of the slice that it
# serves: queues 0 and 2 east of the west ports, below slices 0 and 2, and queues 1 and 3
# west of the east ports. The files' pins face their ports, each across its own 5.4 um
# channel (5 um and room for the site grid). The input stage, the ring node and the
# setup logic take the middle and the west end, where the headers arrive.
set regfile_width 8.36
set pin_channel 5.4
set column_pitch [expr {$regfile_width + $pin_channel}]
set column_y 2.976

# Slice ports
# Slice k's port lies straight under slice k's header pins at the top: the slices' header
# pins span 70.2 to 120.1 um from a slice's west edge, the hub starts at the west edge of
# slices 0 and 2, and slices 1 and 3 stand 202.27 um further east.
set west_port {70.4 119.9}
set east_port [list [expr {70.4 + 202.272}] [expr {119.9 + 202.272}]]
set west_x [expr {[lindex $west_port 1] + $pin_channel}]
set east_x [expr {[lindex $east_port 0] - $pin_channel - $regfile_width}]

# Slots in name order of the instances: queue 0, 1, 2, 3, two files each.
set macro_plan [list \
  fakeregfile_64x64 [list \
    [list $west_x $column_y R0] \
    [list [expr {$west_x + $column_pitch}] $column_y R0] \
    [list $east_x $column_y MY] \
    [list [expr {$east_x - $column_pitch}] $column_y MY] \
    [list [expr {$west_x + 2 * $column_pitch}] $column_y R0] \
    [list [expr {$west_x + 3 * $column_pitch}] $column_y R0] \
    [list [expr {$east_x - 2 * $column_pitch}] $column_y MY] \
    [list [expr {$east_x - 3 * $column_pitch}] $column_y MY]]]

set macro_row_halo [list $pin_channel 1.0]

# Pins
# The hub's edges have room, so pins keep three tracks apart, which keeps the ends of
# neighbouring pin wires out of each other's way. The ring passes over the channel
# between the slice columns. The east edge abuts the PLL's halo, so clock, resets, test
# and sleep pins take the east end of the north edge, next to the PLL's clock output.
set pin_min_distance 3
set ring_middle [expr {190.296 + 11.976 / 2}]
set pin_plan [list \
  left 1.0 [expr {$die_height - 1.0}] {hdr_valid hdr_ready hdr_data*} \
  top {*}$west_port {slice0_*} \
  top {*}$east_port {slice1_*} \
  bottom {*}$west_port {slice2_*} \
  bottom {*}$east_port {slice3_*} \
  top [expr {$ring_middle - 10.0}] [expr {$ring_middle + 10.0}] {ring_in* ring_out* ring_clk ring_rst_n} \
  top [expr {$die_width - 18.0}] [expr {$die_width - 1.0}] {clk rst_n test_mode scan_en scan_in* scan_out* queue_busy* queue_sleep}]

# Grid
# Each entry: layer, width, spacing, pitch, offset.
set grid_pin_layer M6
# M5 runs every 5.4 um: with 10.8 um, the rows ending at the west queues' pin channel
# had 9 um of rail beyond their last strap, and a clock buffer there dropped 0.80%
# against 0.5% (sign-off run of the first 342.58 um layout).
set grid_straps {
  {M5 0.12 0.072 5.4 2.7}
  {M6 0.288 0.096 5.4 2.7}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
# The register files are 8.36 um wide, so the core straps every 10.8 um cross some of them
# once and some not at all, and the first run dropped 2.79% there. Each gets M5 straps of its
# own every 1.5 um, joined to its M4 pins and to M6 straps every 5.4 um, which took the drop
# to 0.65% with 0.12 um macro straps and M6 every 10.8 um.
# The register files have no layout, so the M4 end of each via stands alone in the GDS,
# where pdngen's 96 nm pad would break M4.W.3; flow/grid.tcl swaps it for a 72 nm pad.
set grid_blocks {regfile fakeregfile_.* {0 0 0 0} {{M4 M5 {} 1} {M5 M6}}}
set grid_macro_straps(regfile) {{M5 0.216 0.072 1.5 0.4}}

# Spare cells
set spare_clock_root clk

# Scan
# Chains for each clock root, in port order. The constraints time each chain's ports to its clock.
set scan_chain_plan {clk 3 ring_clk 1}

# Placement
set place_density 0.60

# Hold margin
# The header registers at the west end are clocked 16 ps after the mean arrival that the
# input budget counts from, and routing took 11 ps of the common 10 ps margin from them.
set hold_margin 15
