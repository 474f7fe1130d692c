# Settings and loading common to every layout stage

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

set_thread_count $::env(THREADS)

# Cell libraries
# Synthesis takes SLVT for logic only, so repairs may not turn a flop, latch or clock
# gate into SLVT either.
set cell_flavors {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $cell_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFF* DHL* DLL*}

proc cell_liberty {corner} {
  set files {}
  foreach flavor $::cell_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain \
        $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group library for flavor $flavor at corner $corner"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# Clock tree
# LVT buffers keep the insertion delay short. Skew stays within the 30 ps that the
# registers at the ports may lie from the mean arrival, and the slew aim leaves room under
# the 60 ps limit at the typical corner.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 45

# Repair margins
# Routing and extraction cost setup slack, and the partitions lose a few ps of hold when
# timed flat, so both repairs keep some in hand.
set setup_margin 20
set hold_margin 10

# Routing
set routing_adjustment 0.25

# Fill
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Spare cells
# Groups of the mix stand over every row, so that each cell, also those that the tree and
# the repairs add later, lies within 30 um of a whole group. A group covers the 3 um bins
# within 27 um of its own bin, which keeps the bins' size inside the plan's 30 um. At
# 24 um the top's groups took 4.8% of its cell area, over the plan's 4%.
source $flow_dir/spare_mix.tcl
set spare_bin 3.0
set spare_reach 27.0

# Level settings
source $flow_dir/$level.tcl

proc read_libraries {corner} {
  foreach file [cell_liberty $corner] {
    read_liberty $file
  }
  foreach file [macro_liberty $corner] {
    read_liberty $file
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
  }
}

# Stage databases
# Before the clock tree a stage is timed at the slow corner alone. From the tree on, the
# fast corner is loaded too, so that hold repair sees it, and the constraints are read
# with ::clock_tree_built set, which puts the port budgets on the tree's mean arrival.
set timing_corners {SS FF}
proc load_stage {name {clock_tree 0}} {
  if {$clock_tree} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
      foreach file [concat [cell_liberty $corner] [macro_liberty $corner]] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    read_libraries SS
  }
  read_db $::layout_dir/$name.odb
  set ::clock_tree_built $clock_tree
  read_sdc $::env(FUNC_SDC)
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_layer-$::max_layer -clock M4-$::max_layer
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Clock root of a register
# The trace passes clock gates, buffers and inverters, so a register behind a gate gets
# the root of the gate's clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "[[$iterm getInst] getName] has an unconnected clock pin"
}
