# Top level: die, partitions, PLL, pins and grid

# Die
# The die is 1.6:1, long side east-west, with every channel between partitions within
# 12 um. Two slice columns of 190.30 um with a 11.98 um channel, a 4.99 um west margin
# and an east column of 79.7 um make 477.25 um (8,838 sites). Two slice rows of 95.58 um,
# the spine row (the hub's 34.02 um with an 11.88 um channel on each side) and north and
# south strips of 24.57 um make 298.08 um (1,104 rows), 1.601:1 and 142,259 um2. Over the
# partitions the top has only M7, which runs north and south, so every east-west wire
# runs in a strip or a channel. The strips carry the results of two slices to their
# capture registers and the east column, about 500 wires, and hold the capture
# registers, whose ready outputs have to stay within reach of their slice's pins. The
# ring, scan and reset wires cross the slices on M7 rather than fill the channel between
# the slice columns.
set die_width [expr {8838 * 0.054}]
set die_height [expr {1104 * 0.27}]
set west_margin 4.992
set column_channel 11.976
set spine_channel 11.88

# Layers
set min_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Views
set partition_views {rxv_hub rxv_slice}
set macro_lefs [list views/core_pll/core_pll.lef]
foreach partition $partition_views {
  lappend macro_lefs build/$partition/abstract/$partition.lef
}
proc macro_liberty {corner} {
  set files [list views/core_pll/core_pll_[string tolower $corner].lib]
  foreach partition $::partition_views {
    lappend files build/$partition/abstract/${partition}_$corner.lib
  }
  return $files
}

# Blocks
# Slices 0 and 1 sit north of the hub, 2 and 3 south of it, mirrored about the x axis
# so that every slice's header edge faces the hub. The hub runs from the west edge of
# the slice columns to the PLL's halo, and the PLL with its halo closes the spine row at
# the east end, so no two slices face each other across the spine. The PLL is mirrored
# so that its clock output faces east, into the east column where the root gates stand.
# Its halo is 5 um rounded up to the M5 grid, so that it meets the hub's edge.
set pll_halo 5.04
set macro_plan {}
proc block_plan {} {
  foreach master {rxv_slice rxv_hub core_pll} {
    set width($master) [microns [[[ord::get_db] findMaster $master] getWidth]]
    set height($master) [microns [[[ord::get_db] findMaster $master] getHeight]]
  }
  set spine_height [expr {$height(rxv_hub) + 2 * $::spine_channel}]
  set strip [expr {($::die_height - 2 * $height(rxv_slice) - $spine_height) / 2}]
  set west_column $::west_margin
  set east_column [expr {$west_column + $width(rxv_slice) + $::column_channel}]
  set south_row $strip
  set spine_row [expr {$strip + $height(rxv_slice)}]
  set north_row [expr {$spine_row + $spine_height}]
  set pll_x [expr {$west_column + $width(rxv_hub) + $::pll_halo}]
  set pll_y [expr {$spine_row + ($spine_height - $height(core_pll)) / 2}]

  return [list \
    u_slice0 $west_column $north_row R0 \
    u_slice1 $east_column $north_row R0 \
    u_slice2 $west_column $south_row MX \
    u_slice3 $east_column $south_row MX \
    u_hub $west_column [expr {$spine_row + $::spine_channel}] R0 \
    u_pll $pll_x $pll_y MY]
}

# Root clock gates
# They stand in a column just east of the PLL's halo, level with its clock output.
set root_gates {u_slice_gate0 u_slice_gate1 u_slice_gate2 u_slice_gate3 u_merge_gate}
set root_gate_block u_pll
set root_gate_pin clk_out

# No top signal crosses the PLL below M8. Its view already closes M4 but for the pin
# notches, so the other layers are closed here.
# The partitions' abstracts show their metal near the edges but no cuts, and top vias
# dropped onto the partitions' pins stood within 33 nm of the partitions' own V4 cuts
# (V4.S.1-2-3). Every partition pin lies on an edge, on M4 or M5, and is reached from
# outside on its own layer, so no cut from V1 to V5 is placed over a partition.
set routing_keepouts {u_pll {M1 M2 M3 M5 M6 M7}}

# The tree gives its nets a non-default rule, double spacing (on M4 24 nm wide with 48 nm
# spacing), which the global route charges as 3 M4 tracks. In the GCell of each PLL clock
# pin, which lies 0.45 um inside the PLL, only the pin's M4 notch is open, and the route
# counts 2 tracks there: the wire from the last ref_clk buffer and the one from clk_out to
# the root buffer each ended 1 track over (5 tracks of overflow on 5 edges at commit
# 5fb3f80, these two at the PLL). The notch, 168 nm high, already keeps any wire in it 72 nm
# from the PLL's metal. These two nets, which only cross the 5 um halo, take the default
# rule.
set default_rule_pins {u_pll/ref_clk u_pll/clk_out}
set cut_keepouts {{u_slice0 u_slice1 u_slice2 u_slice3 u_hub} {V1 V2 V3 V4 V5}}

# Rows keep 2 um from every block and the PLL's halo from the PLL.
set macro_row_halo {2.0 2.0}
set row_keepouts [list u_pll $pll_halo]

# Pins
set pin_min_distance 2
# The ring pins gather over the channel between the slice columns, which leads to the
# hub's ring port. Spread over the north edge, their wires crowded that channel.
set slice_settings [interp create]
$slice_settings eval [list set platform $platform]
$slice_settings eval [list source $flow_dir/rxv_slice.tcl]
set slice_width [$slice_settings eval {set die_width}]
interp delete $slice_settings
set ring_middle [expr {$west_margin + $slice_width + $column_channel / 2}]
set spine_middle [expr {$die_height / 2}]
set pin_plan [list \
  left [expr {$spine_middle - 15.0}] [expr {$spine_middle + 15.0}] {hdr_valid hdr_ready hdr_data*} \
  right 10.0 [expr {$die_height - 10.0}] {dma_* ack_* cpl_*} \
  bottom 20.0 [expr {$die_width - 20.0}] {ref_clk pll_rst_n rst_n test_mode scan_en scan_in* scan_out* core_clk_out} \
  top [expr {$ring_middle - 30.0}] [expr {$ring_middle + 30.0}] {ring_in* ring_out* ring_clk ring_rst_n}]

# Grid
# The top's cells connect from M2 straight to M7; M7 lands on the partitions' M6 supply
# pins, and M9 carries the bump mesh on a 40 um pitch. M8 spreads the bumps' current
# between the M9 straps and down to M7. With M8 every 20 um and M7 every 10.8 um, the
# hub, whose own run gives 42.8 mW over 8,846 um2, dropped 2.64% against 1.5%. M8
# carries no signal at the top, so it runs every 6 um; that left 1.74% at the hub and
# 1.84% at a slice once the slices' own runs gave their 45.5 mW, about half of it in
# the partitions' M6 pins on the way to the next M7 strap and half in M8. Over the
# partitions, where M7 carries few signals, M7 runs every 5.4 um. Over the top's own
# logic it stays at 10.8 um: there each M7 strap takes a via stack from M2, and straps
# every 5.4 um everywhere cost 30 ps of setup and tripled the hold buffers. That left
# the hub's ground at 1.51%, so M8 takes its widest straps, 2.0 um at the 1.0 um
# spacing that wide M8 needs, a quarter more metal than 1.6 um straps.
set grid_pin_layer M9
set grid_straps {
  {M7 0.544 0.544 10.8 2.7}
  {M8 2.0 1.0 6.0 2.0}
  {M9 1.6 18.4 40.0 10.0}
}
# The via stacks from M2 to M7 keep their V6 cuts 78 nm apart, since the rules want
# 45 nm between cuts of 32 nm (V6.S.1-2-3), and the default stood them 66 nm apart.
set grid_connects {{M1 M2} {M2 M7 0.078} {M7 M8} {M8 M9 0.114}}
# The hub draws 42.7 mW over 11,654 um2 against a slice's 45.5 mW over 18,188 um2, and
# on the 342.58 um hub of commit 0ed1303 its ground dropped 1.56% with M7 every 5.4 um
# over it. Over the hub, M7 runs every 2.7 um, which halves the way along the hub's M6
# pins to the next M7 strap. Few top wires cross the spine.
set grid_blocks {
  slices rxv_slice {0 0 0 0} {{M6 M7 0.078} {M7 M8}}
  hub rxv_hub {0 0 0 0} {{M6 M7 0.078} {M7 M8}}
}
set grid_macro_straps(slices) {{M7 0.544 0.544 5.4 2.7}}
set grid_macro_straps(hub) {{M7 0.544 0.544 2.7 1.35}}

# The PLL's supply is a net of its own, fed from a bump of its own above the PLL. Its
# ground has an M9 strap of its own there too, in line with the core's ground strap that
# stops at the PLL: fed only through the core's M7 straps and the M8 strap along its
# north edge, the PLL's ground dropped 4.27% (29.9 mV) against 1.5%. The core's ground
# straps on M9 lie at 30 um plus multiples of 40 um, so with the PLL's west edge at
# 352.61 um its ground strap takes x = 390 um, 37.39 um into the PLL, and its supply
# strap lies 6.24 um west of that.
set pll_supply {VDDPLL u_pll}
set pll_straps {
  {M8 1.6 2.4 8.0 2.0 {VDDPLL VSS}}
  {M9 1.6 4.64 40.0 31.152 {VDDPLL VSS}}
}

# Spare cells
set spare_clock_tap u_merge_gate.u_icg/GCLK

# Scan
# Chains for each clock root, in port order. The constraints time each chain's ports to its clock.
set scan_chain_plan {u_pll/clk_out 16 ring_clk 1 ref_clk 1}

# Placement
# The sleep requests leave the sleep controller in the spine for all four slices; the
# register of each is placed beside its slice's pin (the input has 470 ps outside the
# slice, and the controller's register for slice 0 stood 190 um away: 487.9 ps).
set pin_registers {u_slice0/sleep_req u_slice1/sleep_req u_slice2/sleep_req u_slice3/sleep_req}
set pin_register_gap 4.0
set place_density 0.60

# Hold margin
# Timed flat, the mean register clock arrival that the port budgets count from takes in
# the partitions' registers too, which at FF lie up to about 20 ps before the top's own
# (slices 297 to 314 ps in the flat timing of commit b4e7e60, the top's register groups
# 316 to 330 ps on the layout of commit 664c935), while
# the top's own timing counts from its registers alone. An input port with a minimum delay
# of 0 then reaches a top register earlier in the flat timing: scan_in[0] missed hold by
# 3.2 ps there with the common 10 ps margin. The top keeps 15 ps.
#
# The header inputs reach the hub's input registers straight from the west pins, since the
# hub now starts at the slices' west edge. Timed flat, with the mean that counts the
# partitions' registers, hdr_data[78] missed hold by 4.3 ps at SS and hdr_data[94] by 1.3
# ps at FF (flat timing of commit aa78d38 with the flow's parasitics). Hold repair takes
# the core-clock data inputs 20 ps earlier than their constraint, which covers that offset.
set input_hold_allowance 20
set input_hold_ports {hdr_valid hdr_data* dma_ready ack_ready cpl_ready}
set hold_margin 15

# Hold repair at global routing
# The global route's estimate takes the clock wires at their layers' own capacitance,
# where the tree's double spacing gives them less, and the top's tree runs long trunks
# from the root gates to the strips. On the routed layout of commit 664c935 at FF it put
# the capture registers 29 to 36 ps further behind the slices' clock pins than
# extraction, where the placement's estimate with clock wires on M5 was 8 to 10 ps off;
# repair on the global route's wires paid for the difference with 6,507 hold buffers,
# and the placement's estimate with 500. The partitions keep the global route's
# estimate: with the placement's, their flow's hold at FF fell to 0.5 ps (hub) and
# 2.3 ps (slice), less than flat timing takes from them.
set hold_wires placement

# Setup repair at global routing
# The setup repair on the global route's wires sizes every cell for slack and area, and in
# release 1.2 it took 539 cells down. One was the BUFx6f that the slew repair had put at
# the hub's south edge to drive the wire over the hub into u_cpl_order.marked_taken. The
# repair saw that new net as 5.5 fF on its estimate, but the router ran it 20 um west along
# the hub's edge, across the hub on M7 and back, 84 um and 11.6 fF in all. The BUFx2
# left in its place drove the wire at 80 ps, which cost the register 15 ps of setup time.
# The top's repair on global routes therefore sizes no cell down.
set global_route_size_down 0

# Slice clock pins
# The tree meets each slice's clock pin with the latency of the slice's latest registers
# (187 ps behind the pin at FF), while the result registers that launch into g_capture
# clock 152 ps behind it, and the tree reaches slices 1 and 3, nearest the root gates,
# some 25 ps earlier than slices 0 and 2. On the release 1.1 layout 2,143 of the top's
# 2,725 hold buffers sat on the result paths, 1,746 of them from slices 1 and 3. Each
# slice pin gets clock buffers until its result registers meet the mean arrival of their
# captures at FF within half a buffer (12 ps each at FF). The limit is the most that the
# pin may come later at SS, since a later slice spends that much of its output budgets:
# sleep_ack of slices 0 and 2 kept 31.4 and 34.9 ps of budget in release 1.1, and every
# output of slices 1 and 3 at least 136.9 ps. scan_out of slice 1 reached scan_out[42]
# with 52 ps of setup slack in the functional mode, hence its 60 ps. With the spare cells
# the slice's result registers clock 133 ps behind its pin at FF, and slices 0 and 2
# without a buffer left 604 hold buffers on their result paths, while their sleep_ack kept
# 57.8 and 76.8 ps of budget (flat timing of that layout). They take one buffer, which the
# routed wires give about 30 ps at SS, hence 40 ps.
set clock_pin_delay_buffer BUFx4_ASAP7_75t_L
set clock_pin_delay_step 12
set clock_pin_alignment {
  u_slice0 {g_capture[0].*/CLK} 40
  u_slice1 {g_capture[1].*/CLK} 60
  u_slice2 {g_capture[2].*/CLK} 40
  u_slice3 {g_capture[3].*/CLK} 100
}

# Hold ECO margin
# Sign-off's extraction read the top's worst hold path (a shift path into an SI pin at FF)
# 0.9 ps below the flow's own in release 1.1, and flat timing reads the same path. The
# ECO leaves 6 ps so that the sign-off hold stays above that release's 2.9 ps.
set eco_hold_margin 6
