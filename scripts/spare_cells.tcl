# Picture of a level's spare groups over its routed cells

set_thread_count 1

foreach file $::env(LEFS) {
  read_lef $file
}
read_def $::env(DEF)

# Frames
# save_image draws no rulers outside the GUI, so each frame is made of four obstructions in
# this session's database, which is never saved. Complete groups are framed on M3 (green),
# incomplete ones on M2 (red) and the cell farthest from a complete group on M1 (blue). The
# nets are hidden, so these layers show only the frames and the cells' own shapes.
proc frame {layer box margin width} {
  set layer [[ord::get_db_tech] findLayer $layer]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set margin [ord::microns_to_dbu $margin]
  set width [ord::microns_to_dbu $width]
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set block [ord::get_db_block]
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $width}]
  odb::dbObstruction_create $block $layer $x0 [expr {$y1 - $width}] $x1 $y1
  odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + $width}] $y1
  odb::dbObstruction_create $block $layer [expr {$x1 - $width}] $y0 $x1 $y1
}

set boxes [open $::env(BOXES)]
while {[gets $boxes line] >= 0} {
  switch [lindex $line 0] {
    group {
      set layer [expr {[lindex $line 2] eq "complete" ? "M3" : "M2"}]
      frame $layer [lrange $line 3 6] 3.0 1.0
    }
    farthest {
      frame M1 [lrange $line 1 4] 2.0 1.0
    }
    default {
      error "$::env(BOXES): unparsed line: $line"
    }
  }
}
close $boxes

save_image -resolution 0.25 \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} -display_option {{Misc/Instances/Pins} false} \
  $::env(IMAGE)
