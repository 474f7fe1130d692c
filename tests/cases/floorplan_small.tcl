# Layout settings of a small block that the floorplan check judges
set die_width 60.0
set die_height 100.0
set target_utilization 0.25
set min_layer M2
set max_layer M6
set grid_pin_layer M6
set pin_plan {
  bottom 20.0 50.0 {hdr_*}
  top 20.0 50.0 {res_*}
}
