# Tap and end cells

source [file join [file dirname [info script]] setup.tcl]
load_stage pins

# Rows around wide halos
# A block whose halo is wider than the others' has its rows cut here, before the taps.
foreach {name margin} [expr {[info exists row_keepouts] ? $row_keepouts : {}}] {
  set box [[[block] findInst $name] getBBox]
  set margin [dbu $margin]
  set x_low [expr {[$box xMin] - $margin}]
  set x_high [expr {[$box xMax] + $margin}]
  set y_low [expr {[$box yMin] - $margin}]
  set y_high [expr {[$box yMax] + $margin}]
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high
        || [$row_box yMax] <= $y_low || [$row_box yMin] >= $y_high} {
      continue
    }
    set row_name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    set orientation [$row getOrient]
    set x [$row_box xMin]
    set y [$row_box yMin]
    set x_end [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x_low - $x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create [block] ${row_name}_west $site $x $y $orientation HORIZONTAL $west_sites $step
    }
    set east_x [expr {$x + (($x_high - $x + $step - 1) / $step) * $step}]
    set east_sites [expr {($x_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create [block] ${row_name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $step
    }
  }
}

# Taps
# Rows keep clear of the blocks by the halo, so pin channels stay free of cells.
lassign $macro_row_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Root clock gates
# A column of fixed cells just outside the block's halo, on the side of its clock pin and
# level with it, placed after the rows are cut and clear of the taps.
if {[info exists root_gates]} {
  set site_width 0.054
  set row_height 0.27
  set anchor [[block] findInst $root_gate_block]
  set pin_box [[$anchor findITerm $root_gate_pin] getBBox]
  set anchor_box [$anchor getBBox]
  set east_side [expr {[$pin_box xMin] + [$pin_box xMax] > [$anchor_box xMin] + [$anchor_box xMax]}]
  if {$east_side} {
    set column_west [expr {[microns [$anchor_box xMax]] + $pll_halo + 0.5}]
    set column_low $column_west
    set column_high [expr {$column_west + 20.0}]
  } else {
    set column_east [expr {[microns [$anchor_box xMin]] - $pll_halo - 0.5}]
    set column_low [expr {$column_east - 20.0}]
    set column_high $column_east
  }
  set gate_y [expr {(floor([microns [$pin_box yMin]] / $row_height) - 2) * $row_height}]
  set fixed {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [microns [$box xMax]] > $column_low
        && [microns [$box xMin]] < $column_high} {
      lappend fixed [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach gate $root_gates {
    set cells [get_cells -quiet -filter "ref_name =~ ICG*" ${gate}*]
    if {[llength $cells] != 1} {
      error "root gate $gate: [llength $cells] clock gate cells"
    }
    set inst [[block] findInst [get_full_name $cells]]
    set width [microns [[$inst getMaster] getWidth]]
    if {$east_side} {
      set x [expr {ceil($column_west / $site_width - 1e-6) * $site_width}]
    } else {
      set x [expr {floor(($column_east - $width) / $site_width) * $site_width}]
    }
    set clear 0
    while {!$clear} {
      set clear 1
      foreach box $fixed {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $gate_y < $y1 - 0.01 && $gate_y + $row_height > $y0 + 0.01} {
          if {$east_side} {
            set x [expr {ceil($x1 / $site_width - 1e-6) * $site_width}]
          } else {
            set x [expr {floor(($x0 - $width) / $site_width) * $site_width}]
          }
          set clear 0
        }
      }
    }
    set orientation ""
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {abs([microns [$box yMin]] - $gate_y) < 0.001 && [microns [$box xMin]] <= $x
          && [microns [$box xMax]] >= $x + $width} {
        set orientation [$row getOrient]
      }
    }
    if {$orientation eq ""} {
      error "root gate $gate: no row at $x $gate_y"
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $gate_y]
    $inst setPlacementStatus FIRM
    puts [format "placed %s at %.3f %.3f" [$inst getName] $x $gate_y]
    set gate_y [expr {$gate_y + $row_height}]
  }
}

save_stage taps
