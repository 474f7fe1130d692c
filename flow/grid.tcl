# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {[info exists pll_supply]} {
  lassign $pll_supply pll_net pll_instance
  add_global_connection -net $pll_net -inst_pattern $pll_instance -pin_pattern ^$pll_net\$ -power
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power $pll_net
} else {
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -nets {VDD VSS}
}
# Each connect: lower layer, upper layer, and optionally the cut pitch and the most rows
# of cuts (an empty pitch keeps the default).
proc grid_connect {grid connect} {
  lassign $connect lower upper cut_pitch max_rows
  set options {}
  if {$cut_pitch ne ""} {
    lappend options -cut_pitch $cut_pitch
  }
  if {$max_rows ne ""} {
    lappend options -max_rows $max_rows
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}
foreach connect $grid_connects {
  grid_connect core $connect
}

# Block grids
foreach {name cells halo connects} $grid_blocks {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
  if {[info exists grid_macro_straps($name)]} {
    foreach strap $grid_macro_straps($name) {
      lassign $strap layer width spacing pitch offset
      add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -nets {VDD VSS}
    }
  }
  foreach connect $connects {
    grid_connect $name $connect
  }
}

# PLL supply
# Its own grid joins the PLL's M7 pins on M8 and rises to the bump strap on M9.
if {[info exists pll_supply]} {
  define_pdn_grid -name pll -voltage_domains CORE -macro -instances $pll_instance -halo {0 0 0 0}
  foreach strap $pll_straps {
    lassign $strap layer width spacing pitch offset nets
    add_pdn_stripe -grid pll -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $offset -nets $nets
  }
  add_pdn_connect -grid pll -layers {M7 M8}
  add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# The deck forbids M4 that is an even multiple of its minimum width high. pdngen fills a
# memory's 96 nm M4 supply pin with the via's M4 pad, and the memories have no layout of
# their own, so the pad is all the M4 there is: each such via is replaced by a copy whose
# pad ends one minimum width lower, which keeps its edges on the 24 nm grid and the cut
# enclosed.
proc odd_m4_pads {} {
  set block [ord::get_db_block]
  set min_width [[[[ord::get_db] getTech] findLayer M4] getWidth]
  set replacement [dict create]
  foreach via [$block getVias] {
    set pad ""
    set cut_top ""
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M4"} {
        set pad $box
      } elseif {$layer eq "V4" && ($cut_top eq "" || [$box yMax] > $cut_top)} {
        set cut_top [$box yMax]
      }
    }
    if {$pad eq "" || $cut_top eq ""} continue
    set height [expr {[$pad yMax] - [$pad yMin]}]
    if {$height % $min_width != 0 || $height / $min_width % 2 != 0} continue
    if {[$pad yMax] - $min_width < $cut_top} {
      error "via [$via getName]: its M4 pad cannot be made lower"
    }
    set new [odb::dbVia_create $block [$via getName]_odd]
    foreach box [$via getBoxes] {
      set top [$box yMax]
      if {$box eq $pad} {
        set top [expr {$top - $min_width}]
      }
      odb::dbBox_create $new [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top
    }
    dict set replacement [$via getName] $new
  }
  set count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![dict exists $replacement [$via getName]]} continue
        lassign [$sbox getViaXY] x y
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $replacement [$via getName]] $x $y $shape
        incr count
      }
    }
  }
  puts "odd_m4_pads: $count vias on [dict size $replacement] via definitions"
}
odd_m4_pads

# PLL ground
# pdngen ends the PLL's M9 ground strap at its last M8 strap and the core's ground strap
# in line with it about 1 um outside the PLL, which leaves the PLL's ground cut off.
# The gaps between the two are filled with the same strap.
if {[info exists pll_supply]} {
  set pll_box [[[block] findInst $pll_instance] getBBox]
  set ground [[block] findNet VSS]
  set pll_wires {}
  set core_wires {}
  foreach swire [$ground getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      if {[$wire xMin] >= [$pll_box xMin] && [$wire xMax] <= [$pll_box xMax]
          && [$wire yMin] >= [$pll_box yMin] && [$wire yMax] <= [$pll_box yMax] + [dbu 1.0]} {
        lappend pll_wires $wire
      } else {
        lappend core_wires $wire
      }
    }
  }
  set bridges 0
  foreach wire $pll_wires {
    foreach core $core_wires {
      if {[$core xMin] != [$wire xMin] || [$core xMax] != [$wire xMax]} continue
      if {[$core yMin] > [$wire yMax]} {
        odb::dbSBox_create [$wire getSWire] [$wire getTechLayer] [$wire xMin] [$wire yMax] \
          [$wire xMax] [$core yMin] STRIPE
        incr bridges
      } elseif {[$core yMax] < [$wire yMin]} {
        odb::dbSBox_create [$wire getSWire] [$wire getTechLayer] [$wire xMin] [$core yMax] \
          [$wire xMax] [$wire yMin] STRIPE
        incr bridges
      }
    }
  }
  if {$bridges != 2} {
    error "the PLL's ground strap met $bridges core strap ends on M9, not 2"
  }
}

# The PLL's M9 straps become the pins that its bumps feed: its own supply, and its
# ground beside it, so that the PLL's current does not cross the core's grid.
if {[info exists pll_supply]} {
  set pll_box [[[block] findInst $pll_instance] getBBox]
  foreach net_name [list $pll_net VSS] {
    set net [[block] findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
    }
    set bpin [odb::dbBPin_create $bterm]
    set boxes 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        if {[$wire xMin] < [$pll_box xMin] || [$wire xMax] > [$pll_box xMax] ||
            [$wire yMin] < [$pll_box yMin] || [$wire yMax] > [$pll_box yMax]} continue
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr boxes
      }
    }
    if {!$boxes} {
      error "no M9 strap of $net_name lies over $pll_instance"
    }
    $bpin setPlacementStatus FIRM
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
if {[info exists pll_supply]} {
  check_power_grid -net $pll_net
}

save_stage grid
