# Electrical and setup repair after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage stitch

estimate_parasitics -placement

# The functional constraints hold scan_en and test_mode by case analysis, which would
# leave their ports and nets unbuffered, so port buffering and the repair run without it. Both need a buffer tree
# for the shift mode.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs

# Port buffers
# Every input that is neither a clock nor constant gets one, where buffer_ports left it
# out, and all are kept through later repairs, since each port that switches needs one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -quiet *] {
  set bterm [[block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered [expr {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {!$buffered && [$bterm getIoType] eq "INPUT" && [get_full_name $port] ni $clock_ports} {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_R \
      -buffer_name port_buffer_$name -net_name port_net_$name
    set loads [$net getITerms]
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports

# Setup repair at placement keeps the ports' register-to-pin paths, which global
# placement does not pull to their pins, within the period before the clock tree.
repair_timing -setup -skip_pin_swap
report_design_area

save_stage repair_design
