# Slice partition: outline, macro columns, pins and grid

# Outline
# Synthesis gives 2,428 um2 of logic with 4,789 flops, which the scan swap takes to
# 2,777 um2, and the SRAMs 4 x 16.72 x 84 + 4 x 16.72 x 42 = 8,427 um2. With about
# 75 um2 of taps and ties that is 11,280 um2, so 62% needs 18,190 um2. The top wants a
# die of 1.6 to 1 from two slice columns plus 56 um and two slice rows plus 82 um,
# so the slice is 1.6 times as wide as high plus 38 um: 190.3 x 95.6 um, in sites
# (0.054 um) and rows (0.27 um).
set die_width [expr {3524 * 0.054}]
set die_height [expr {354 * 0.27}]
set target_utilization 0.62

# Layers
set min_layer M2
set max_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macro views
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
proc macro_liberty {corner} {
  return [list $::platform/lib/NLDM/fakeram_256x128.lib $::platform/lib/NLDM/fakeram_256x64.lib]
}

# Macro columns
# Two bank groups of three columns each, bank 0 at the west end and bank 1 at the
# east end. From the outer edge inwards: a 256x128, a 256x128, and the two 256x64
# stacked. All pins face the logic in the middle (MY in the west group, R0 in the east),
# and each column keeps a cell-free channel on its pin side.
set sram_width 16.72
set pin_channel 6.0
set column_pitch [expr {$sram_width + $pin_channel}]
set column_y 5.76
set group_width [expr {3 * $column_pitch}]
# The stacked 256x64 pair keeps 20 M4 tracks apart: abutted, the upper one's lowest pin
# left its wire too close to the lower one's obstruction.
set stack_gap 0.96

# Each entry takes the instances of one master in name order.
set macro_plan [list \
  fakeram_256x128 [list \
    [list 0.0 $column_y MY] \
    [list $column_pitch $column_y MY] \
    [list [expr {$die_width - $sram_width}] $column_y R0] \
    [list [expr {$die_width - $sram_width - $column_pitch}] $column_y R0]] \
  fakeram_256x64 [list \
    [list [expr {2 * $column_pitch}] $column_y MY] \
    [list [expr {2 * $column_pitch}] [expr {$column_y + 42.0 + $stack_gap}] MY] \
    [list [expr {$die_width - $sram_width - 2 * $column_pitch}] $column_y R0] \
    [list [expr {$die_width - $sram_width - 2 * $column_pitch}] [expr {$column_y + 42.0 + $stack_gap}] R0]]]

# Rows stay clear of each column by the width of its pin channel.
set macro_row_halo [list $pin_channel 2.0]

# Pins
# Pins keep two tracks apart, since the results edge is full.
set pin_min_distance 2
# Header pins take the south edge of the logic region, which faces the hub (slices 2
# and 3 are mirrored at the top), and results its north edge, toward the top's capture
# registers. Ring and scan pins lie over the macro groups, where only M1 to M4 are
# closed. Clock, resets, test and sleep pins sit at the east end of the south edge,
# which in slices 1 and 3 lies next to the PLL and the root clock gates.
set logic_west [expr {$group_width + 2.0}]
set logic_east [expr {$die_width - $group_width - 2.0}]
set pin_plan [list \
  bottom [expr {$logic_west - 50.0}] [expr {$logic_west - 4.0}] {ring_in* ring_clk ring_rst_n} \
  bottom $logic_west $logic_east {hdr_valid hdr_ready hdr_data*} \
  bottom [expr {$logic_east + 4.0}] [expr {$logic_east + 40.0}] {ring_out* scan_in* scan_out*} \
  bottom [expr {$die_width - 20.0}] [expr {$die_width - 2.0}] {clk rst_n test_mode scan_en sleep_req sleep_ack} \
  top $logic_west $logic_east {res_*}]

# Grid
# M6 straps over the SRAMs are kept sparse, because the outer columns' pins escape
# over the inner columns on M6. Each entry: layer, width, spacing, pitch, offset.
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 10.8 2.7}
  {M6 0.288 0.096 10.8 2.7}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
# The SRAMs' supply pins are M4 stripes across their width, and the core's M5 straps
# every 10.8 um crossed each SRAM once or twice, so the current ran along thin M4 stripes
# and through few M5 to M6 vias: 0.69% of drop at a 256x64 records SRAM against 0.5%.
# Each SRAM gets M5 straps of its own every 1.5 um, joined to its M4 pins and to the M6
# straps. The escapes cross the SRAMs on M6, which keeps its sparse straps.
# The SRAMs have no layout, so the M4 end of each via stands alone in the GDS, where
# pdngen's 96 nm pad would break M4.W.3; flow/grid.tcl swaps it for a 72 nm pad.
set grid_blocks {sram fakeram_.* {0 0 0 0} {{M4 M5 {} 1} {M5 M6}}}
set grid_macro_straps(sram) {{M5 0.216 0.072 1.5 0.4}}

# Spare cells
set spare_clock_root clk
# At the common 27 um the slice got 14 groups, 0.87% of its cell area, under the plan's
# 1%; at 21 um 18 groups, 1.12% at placement and about 1.0% once the tree and the
# repairs have added their cells. At 18 um it gets 25 groups.
set spare_reach 18.0

# Scan
# Chains for each clock root, in port order. The constraints time each chain's ports to its clock.
set scan_chain_plan {clk 12 ring_clk 1}

# Placement
set place_density 0.68
