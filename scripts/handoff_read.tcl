# One level's hand-off SDC of one mode and corner, read alone: the level's netlist, SPEF and
# libraries from the hand-off folder (the partitions' timing views for the top), the kit's
# libraries, and the SDC, which may source files of its own folder only. The timer runs in
# its strict mode, so a line that is not applied ends the session.

set level $::env(LEVEL)
set corner $::env(CORNER)
set folder $::env(HANDOFF)/$level
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(HANDOFF)/core_pll/core_pll_[string tolower $corner].lib
if {$level eq "rxv_top"} {
  foreach partition {rxv_hub rxv_slice} {
    read_liberty $::env(HANDOFF)/$partition/${partition}_$corner.lib
  }
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_$corner.spef

proc source_check {command op} {
  set file [file normalize [lindex $command end]]
  if {[file dirname $file] ne [file normalize $::folder]} {
    error "$file is sourced from outside the hand-off folder $::folder"
  }
}
trace add execution source enter source_check
read_sdc $folder/${level}_$::env(MODE)_$corner.sdc
trace remove execution source enter source_check
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -digits 1 > $::env(OUT_DIR)/checks.rpt
