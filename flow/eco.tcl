# Hold ECO on the routed database
#
# Hold is repaired before routing on an estimate of the wires. Where the extracted wires
# leave an endpoint under eco_hold_margin at either corner, this stage inserts hold
# buffers on the extracted parasitics, places only the new cells, and routes only the
# nets whose pins changed. A layout that meets the margin passes through unchanged.

source [file join [file dirname [info script]] setup.tcl]
load_stage detailed_route 1
set reports $layout_dir/reports

# Hold that every endpoint keeps on the extracted wires, unless the level sets its own
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 3
}
# An endpoint gets a buffer only with this much setup slack to give, and at most this many
# rounds run.
set eco_setup_room 40
set eco_rounds 3
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Shift paths into SI and SE are repaired too, as before routing.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

proc eco_worst_hold {} {
  set worst {}
  foreach corner $::timing_corners {
    set slack [sta::worst_slack -min -corner $corner]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::layout_dir/$name.spef
  read_spef $::layout_dir/$name.spef
}

# One delay buffer before each endpoint short of the margin, placed at the pin. The resizer's
# own repair is not used here: on extracted parasitics it cannot see a split net improve
# and inserted 709 buffers for 6 endpoints.
proc eco_buffer_round {round} {
  set pins [dict create]
  foreach corner $::timing_corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $::eco_hold_margin \
                        -group_path_count 10000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      dict set pins [get_full_name $pin] $pin
    }
  }
  set inserted {}
  set index 0
  dict for {name pin} $pins {
    set setup [get_property $pin slack_max]
    if {$setup < $::eco_setup_room} {
      puts [format "eco: %s left alone, setup slack %.1f ps" $name $setup]
      continue
    }
    set iterm [[block] findITerm $name]
    set location [$iterm getAvgXY]
    set dbu [[block] getDbUnitsPerMicron]
    set x [expr {[lindex $location 1] / double($dbu)}]
    set y [expr {[lindex $location 2] / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $::eco_hold_buffer -load_pins [list $pin] -location [list $x $y] \
                  -buffer_name eco${round}_hold_$index -net_name eco${round}_hold_net_$index]
    lappend inserted [get_full_name $buffer]
    incr index
  }
  return $inserted
}

eco_extract eco_before
set worst [eco_worst_hold]
puts [format "eco: worst hold %.1f ps on the extracted wires, margin %.1f ps" $worst $eco_hold_margin]

# Guides for the routed nets, so that only the changed nets are routed again.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set round 0
while {$worst < $eco_hold_margin && $round < $eco_rounds} {
  incr round
  if {$round == 1} {
    global_route -allow_congestion
  }
  global_route -start_incremental
  set inserted [eco_buffer_round $round]
  if {[llength $inserted] == 0} {
    global_route -end_incremental
    break
  }

  # Only the new cells move.
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of every net on a new cell are destroyed and routed again.
  set nets [dict create]
  foreach name $inserted {
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [llength $inserted] hold buffers, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

  eco_extract eco_round$round
  set worst [eco_worst_hold]
  puts [format "eco: worst hold %.1f ps after round %d" $worst $round]
}

# Slice clock pins on the routed wires
# The tree stage holds the delay of the clock buffers in front of a slice pin to the
# slice's limit on the placement's estimate, which read 51 ps at SS where the extracted
# wires of release 1.2 give 60 ps. The limit is judged again here, and a pin over it ends
# the stage before the database is saved. The delay is the late arrival at the pin less
# that at the first buffer's input. The buffers stand at the pin, so that input sees the
# tree's own wire, but it loads the tree with a buffer instead of the slice pin's 4.4 fF,
# which makes the figure a little high.
if {[info exists clock_pin_alignment]} {
  set report [open $reports/clock_pin_delays_routed.txt w]
  set over {}
  foreach {inst captures limit} $clock_pin_alignment {
    set pin [get_pins $inst/clk]
    set chain_input $pin
    set count 0
    while {1} {
      set driver ""
      foreach iterm [[[[block] findITerm [get_full_name $chain_input]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match ${inst}_clock_delay* [$driver getName]]} {
        break
      }
      set chain_input [get_pins [$driver getName]/A]
      incr count
    }
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property $chain_input arrival_max_rise]}]
    puts $report [format "%s: %d buffers, %.1f ps at SS on the extracted wires, limit %s ps" \
      $inst $count $delay $limit]
    if {$delay > $limit} {
      lappend over [format "%s %.1f ps, limit %s ps" $inst $delay $limit]
    }
  }
  close $report
  if {[llength $over] > 0} {
    error "slice clock pin delay over its limit on the routed wires: [join $over {; }]"
  }
}

set_case_analysis 0 [get_ports scan_en]
save_stage eco
