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
proc load_stage {name {corner SS}} {
  read_libraries $corner
  read_db $::layout_dir/$name.odb
  read_sdc $::env(FUNC_SDC)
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
