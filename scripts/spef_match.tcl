# SPEF against the database read in the same session

# The SPEF must name the block as its design and hold exactly one D_NET for each routed
# signal net. A SPEF of another layout names nets that the block lacks or leaves routed
# nets without parasitics, and read_spef only warns about either, so the session ends here.
proc check_spef_match {spef} {
  set block_name [[block] getName]
  set design {}
  set names [dict create]
  set nets [dict create]
  set in_map 0
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*[A-Z_]+} $line]} {
      set in_map [string match {\*NAME_MAP*} $line]
    }
    if {[string match {\*DESIGN *} $line]} {
      if {![regexp {^\*DESIGN\s+"([^"]*)"\s*$} $line -> design]} {
        close $file
        error "$spef: unparsed line: $line"
      }
    } elseif {$in_map && [regexp {^\*([0-9]+)\s+(\S+)\s*$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[string match {\*D_NET *} $line]} {
      if {![regexp {^\*D_NET\s+(\S+)\s+\S+\s*$} $line -> name]} {
        close $file
        error "$spef: unparsed line: $line"
      }
      if {[string match {\*[0-9]*} $name]} {
        if {![dict exists $names $name]} {
          close $file
          error "$spef: D_NET $name is not in the name map"
        }
        set name [dict get $names $name]
      }
      set name [regsub -all {\\(.)} $name {\1}]
      if {[dict exists $nets $name]} {
        close $file
        error "$spef: two D_NET records for $name"
      }
      dict set nets $name 1
    }
  }
  close $file

  if {$design eq ""} {
    error "$spef: no *DESIGN line"
  }
  if {$design ne $block_name} {
    error "$spef is for design $design, the database for $block_name"
  }
  if {![dict size $nets]} {
    error "$spef: no D_NET"
  }

  # Nets of the SPEF
  set absent {}
  set unrouted {}
  foreach name [dict keys $nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      lappend absent $name
    } elseif {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $absent]} {
    error "$spef: nets not in $block_name: [llength $absent] (first [lindex [lsort $absent] 0])"
  }

  # Routed signal nets of the database
  set routed 0
  set bare {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    if {![dict exists $nets [$net getName]]} {
      lappend bare [$net getName]
    }
  }
  if {!$routed} {
    error "$block_name has no routed signal net"
  }
  if {[llength $unrouted]} {
    error "$spef: nets without wires in $block_name: [llength $unrouted] (first [lindex [lsort $unrouted] 0])"
  }
  if {[llength $bare]} {
    error "$spef: routed signal nets of $block_name without a D_NET: [llength $bare] of $routed (first [lindex [lsort $bare] 0])"
  }
  puts "SPEF $spef matches $block_name: $routed routed signal nets, each with one D_NET"
  return $routed
}
