# Electrical and setup repair after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage stitch

# Registers beside partition pins
# Each listed partition input is driven from a top register through at most a few
# inverters or buffers. Global placement puts that register where its own inputs are,
# which can be across the die from the pin, while the pin's budget leaves the top only
# the wire from the register. The register and its inverters and buffers move to the
# pin, just outside the partition; the register's own inputs then take the long wire,
# inside the top's whole cycle. Detailed placement legalizes them.
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "[$iterm getInst] [[$iterm getMTerm] getName]: no driver inside the top"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    lappend chain $inst
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      return $chain
    }
    if {![regexp {^(INV|BUF)} [$master getName]] || [llength $chain] > 8} {
      error "[$iterm getInst] [[$iterm getMTerm] getName]: [$inst getName] ([$master getName]) is neither a register nor an inverter or buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "[$iterm getInst] [[$iterm getMTerm] getName]: the chain ends on an open input"
}
foreach pin [expr {[info exists pin_registers] ? $pin_registers : {}}] {
  lassign [split $pin /] partition_name port
  set partition [[block] findInst $partition_name]
  set iterm [$partition findITerm $port]
  set box [$partition getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [dbu $pin_register_gap]
  # The pin lies on the partition's nearest edge, and the register goes out from it.
  set edges [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 -stride 2 $edges] 1] x y
  foreach inst [driver_chain $iterm] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "pin register: %s beside %s at %.2f %.2f" [$inst getName] $pin [microns $x] [microns $y]]
  }
}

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
# A buffer that buffer_ports puts on a clock port is part of the clock path, where the
# specification allows no SLVT cell: it takes the LVT cell of the clock buffers instead,
# and later repairs leave it alone.
foreach port $clock_ports {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      continue
    }
    if {[regexp {_SL$} [$master getName]]} {
      set lvt [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
      $inst swapMaster $lvt
      puts "clock port buffer: [$inst getName] on $port from [$master getName] to [$lvt getName]"
    }
    $inst setDoNotTouch 1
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
