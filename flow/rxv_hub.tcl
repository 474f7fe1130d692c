# Hub partition: outline, queue macros, pins and grid

# Outline
# The spine's length comes from the hand-off to the slices, not from its area: slices 0
# and 1 are identical, so their header pins stand at the same place in each, and both
# rows of pins lie straight above the hub only if it reaches from the west slice's
# logic region to the east one's, 247 um; the PLL's halo at the east end of the spine
# row allows 268 um. We take 260 um (4,815 sites), so the channels to the slices carry
# no long horizontal runs. Synthesis gives 657 um2 of logic with 1,325 flops, 754 um2
# after the scan swap, and the eight register files 1,873 um2: 2,650 um2 with taps and
# ties over 8,850 um2 is 30%, well below the 62% that the first estimate of 30,000
# cells would have filled.
set die_width [expr {4815 * 0.054}]
set die_height [expr {126 * 0.27}]
set target_utilization 0.30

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
# Each queue is two register files side by side, under the slice that it serves:
# queues 0 and 2 in the west group, below slices 0 and 2, and queues 1 and 3 in the
# east group. The files' pins face the slice ports at the hub's ends, each across its
# own 5.4 um channel (5 um and room for the site grid). The input stage, the ring
# node and the setup logic take the middle.
set regfile_width 8.36
set pin_channel 5.4
set column_pitch [expr {$regfile_width + $pin_channel}]
set column_y 2.976
set west_x [expr {60.0 + $pin_channel}]
set east_x [expr {$die_width - 60.0 - $pin_channel - $regfile_width}]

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
# neighbouring pin wires out of each other's way.
set pin_min_distance 3
# Slice k's port lies straight under slice k's header pins at the top, 9 to 55 um
# from each end of the spine. The ring passes the middle, toward the channel between
# the slice columns.
set middle [expr {$die_width / 2}]
set pin_plan [list \
  left 1.0 [expr {$die_height - 1.0}] {hdr_valid hdr_ready hdr_data*} \
  top 9.0 55.0 {slice0_*} \
  top [expr {$die_width - 55.0}] [expr {$die_width - 9.0}] {slice1_*} \
  bottom 9.0 55.0 {slice2_*} \
  bottom [expr {$die_width - 55.0}] [expr {$die_width - 9.0}] {slice3_*} \
  top [expr {$middle - 10.0}] [expr {$middle + 10.0}] {ring_in* ring_out* ring_clk ring_rst_n} \
  right 0.5 [expr {$die_height - 0.5}] {clk rst_n test_mode scan_en scan_in* scan_out* queue_busy* queue_sleep}]

# Grid
# Each entry: layer, width, spacing, pitch, offset.
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 10.8 2.7}
  {M6 0.288 0.096 5.4 2.7}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
# The register files are 8.36 um wide, so the core straps every 10.8 um cross some of them
# once and some not at all, and the first run dropped 2.79% there. Each gets M5 straps of its
# own every 1.5 um, joined to its M4 pins and to M6 straps every 5.4 um, which took the drop
# to 0.65% with 0.12 um macro straps and M6 every 10.8 um.
# The register files have no layout, so the M4 end of each via stands alone in the GDS.
# It is 96 nm high, an even multiple of M4's 24 nm width, which the rules forbid (M4.W.3).
# One row of cuts was meant to leave it 38 nm high, but pdngen widened the via's M4
# enclosure to the pin's 96 nm; the rule stays broken (signoff/pending).
set grid_blocks {regfile fakeregfile_.* {0 0 0 0} {{M4 M5 {} 1} {M5 M6}}}
set grid_macro_straps(regfile) {{M5 0.216 0.072 1.5 0.4}}

# Scan
# Chains for each clock root, in port order. The constraints time each chain's ports to its clock.
set scan_chain_plan {clk 3 ring_clk 1}

# Placement
set place_density 0.60
