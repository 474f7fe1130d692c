# Layout settings of a small top that the floorplan check judges
set die_width 161.6
set die_height 100.0
set min_layer M2
set max_layer M7
set partition_views {partition_wide partition_short partition_column}
set pll_halo 5.0
set pin_plan {
  bottom 20.0 140.0 {hdr_*}
}
