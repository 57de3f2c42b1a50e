# Spare cells for the B0 changes

set ::touched_nets [dict create]
set ::taken_spares {}
set ::original_pins [dict create]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give an instance's name without the escapes that the database keeps before brackets
proc plain_name {inst} {
  string map [list "\\" ""] [$inst getName]
}

proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {($direction eq "output") != [$iterm isOutputSignal]} continue
    set iterm
  }
}

# List the spare groups whose cells are all unused
# A group is found by its tie cell, which holds every input of its gates and the data input of its flop. A gate is
# unused while its output is open. A group counts only when it holds exactly the cells of SPARE_CELLS.
proc free_spare_groups {} {
  set kinds [lsort [setting SPARE_CELLS]]
  set groups [dict create]
  foreach tie [[ord::get_db_block] getInsts] {
    if {[[$tie getMaster] getName] ne [setting TIE_LOW]} continue
    set tie_net [[lindex [signal_iterms $tie output] 0] getNet]
    if {$tie_net eq "NULL"} continue
    set members {}
    set unused 1
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $tie || $inst in $members} continue
      lappend members $inst
      if {[[$inst getMaster] isSequential]} {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] ne $tie_net} {
          set unused 0
        }
        continue
      }
      foreach input [signal_iterms $inst input] {
        if {[$input getNet] ne $tie_net} {
          set unused 0
        }
      }
      foreach output [signal_iterms $inst output] {
        if {[$output getNet] ne "NULL"} {
          set unused 0
        }
      }
    }
    set masters [lsort [lmap inst $members { [$inst getMaster] getName }]]
    if {$unused && $masters eq $kinds} {
      dict set groups [$tie getName] [list $tie_net $members]
    }
  }
  puts "b0: [dict size $groups] spare groups are free"
  return $groups
}

# List the free spares of one cell, nearest first, up to a count
# The distance is the sum of Manhattan distances from the cell's centre to the points.
proc nearest_spares {groups master points count} {
  set found {}
  dict for {name group} $groups {
    foreach inst [lindex $group 1] {
      if {[[$inst getMaster] getName] ne $master || $inst in $::taken_spares} continue
      lassign [center $inst] x y
      set distance 0
      foreach point $points {
        lassign $point px py
        incr distance [expr {abs($x - $px) + abs($y - $py)}]
      }
      lappend found [list $inst $distance]
    }
  }
  if {![llength $found]} {
    error "no free spare $master is left"
  }
  lmap item [lrange [lsort -integer -index 1 $found] 0 [expr {$count - 1}]] { lindex $item 0 }
}

# Move a pin to another net and note both nets for routing
# Spare cells and kept nets are held by dont_touch, which is lifted for the move only.
set ::report_rewiring 1
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {![dict exists $::original_pins "[$inst getName]/$pin"]} {
    dict set ::original_pins "[$inst getName]/$pin" [list $inst $pin $old]
  }
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {$::report_rewiring} {
    puts "b0: [$inst getName]/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to\
      [expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the kept net $name is not in the layout"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driving cell"
}

proc microns_between {a b} {
  lassign $a ax ay
  lassign $b bx by
  microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Put every pin that was moved back on its A0 net
proc restore_pins {} {
  set report $::report_rewiring
  set ::report_rewiring 0
  dict for {name original} $::original_pins {
    lassign $original inst pin net
    rewire $inst $pin $net
  }
  set ::report_rewiring $report
  set ::original_pins [dict create]
  set ::touched_nets [dict create]
}

# List a spare's joins
# A join is the distance from the spare to the nearest other cell on one of its nets.
proc joins_of {spare} {
  set found {}
  foreach iterm [concat [signal_iterms $spare input] [signal_iterms $spare output]] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set nearest ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} continue
      set distance [microns_between [center $spare] [center [$other getInst]]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      lappend found [[$iterm getMTerm] getName] $nearest
    }
  }
  return $found
}

proc longest_join {spares} {
  set longest 0
  foreach spare $spares {
    foreach {pin distance} [joins_of $spare] {
      set longest [expr {max($longest, $distance)}]
    }
  }
  return $longest
}

# Give a pin's worst setup slack in the functional mode at SS
proc setup_slack {pin} {
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $pin]
  with_output_to_variable text {
    report_checks -path_delay max -scenes [get_scenes func_SS] -to [get_pins $pattern] -format end -digits 1
  }
  set slacks [endpoint_slacks $text]
  if {![llength $slacks]} {
    error "$pin has no setup check"
  }
  lindex $slacks 0
}

# Record every cell's master and place, and compare them later
# A metal-only change keeps both, fill and taps included.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc check_cells_unchanged {before} {
  set after [cell_places]
  set changed {}
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend changed "$name added"
    } elseif {[dict get $before $name] ne $place} {
      lappend changed "$name now [join $place]"
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    }
  }
  if {[llength $changed]} {
    error "[llength $changed] cells differ from A0: [join [lrange $changed 0 9] {, }]"
  }
  puts "b0: all [dict size $after] cells keep their A0 master and place"
}

# Route the touched nets again
# Their old wires are destroyed, so that they are routed from fresh guides, and every other wire stays.
proc route_touched_nets {drc_report} {
  dict for {name net} $::touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "b0: [dict size $::touched_nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1
}
