# Pictures of the placed or the routed design

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set image_dir $::env(IMAGE_DIR)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach file [glob -nocomplain $platform/lef/fakeram_256x*.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $file
}
if {$level eq "rxv_top"} {
  read_lef views/core_pll/core_pll.lef
  foreach file [glob build/rxv_hub/abstract/rxv_hub.lef build/rxv_slice/abstract/rxv_slice.lef] {
    read_lef $file
  }
}
set stage $::env(IMAGE_STAGE)
read_def $layout_dir/$stage.def

# Display options stay set from one picture to the next, so each picture sets all
# that it changes. Cells vanish at coarser than 0.25 um a pixel.
set resolution 0.25
set plain {
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}
  -display_option {{Misc/Instances/Names} false} -display_option {{Misc/Instances/Pins} false}
}

if {$stage eq "final"} {
  # Routed design, and the clock nets alone
  save_image -resolution $resolution \
    -display_option {{Misc/Instances/Names} false} -display_option {{Misc/Instances/Pins} false} \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} true} -display_option {{Nets/Clock} true} \
    $image_dir/final.png
  save_image -resolution $resolution \
    -display_option {{Misc/Instances/Names} false} -display_option {{Misc/Instances/Pins} false} \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} true} \
    $image_dir/final_clock.png
  exit
}

# Placement
save_image -resolution $resolution {*}$plain \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $image_dir/placed.png

# Congestion estimate
save_image -resolution $resolution {*}$plain \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $image_dir/congestion.png

# Grid over the blocks
save_image -resolution $resolution {*}$plain \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} false} \
  -display_option {{Nets/Power} true} -display_option {{Nets/Ground} true} $image_dir/grid.png
