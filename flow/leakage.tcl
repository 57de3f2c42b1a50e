# Leakage recovery on a routed layout

proc flavored {master_name flavor} {
  return "[footprint $master_name]_ASAP7_75t_$flavor"
}

# Give the worst setup slack through a cell's outputs, over every scene
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# List the repeaters of the nets that a set of ports drives
proc port_trees {ports} {
  set found [dict create]
  set queue [lmap port $ports { [[ord::get_db_block] findBTerm $port] getNet }]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
          ![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Find a port or a net by its name
proc port_or_net {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_nets -quiet $name]
  }
  if {$object eq ""} {
    error "leakage: no port or net is named $name"
  }
  return $object
}

# List the cells on the paths into and out of named ports and nets
proc path_cells {into out_of} {
  set cells {}
  foreach name $into {
    set cells [concat $cells [get_fanin -to [port_or_net $name] -only_cells]]
  }
  foreach name $out_of {
    set cells [concat $cells [get_fanout -from [port_or_net $name] -only_cells]]
  }
  return $cells
}

# List the cells that keep their master
# Clock tree cells and clock gates belong to the tree's own choice of cells. Cells that the flow holds by dont_touch,
# spares, fillers and taps stay too, and so do the paths into and out of the registers that a later stepping's
# change lands on. The repeaters of ports that the constraints hold constant stay as well, because case analysis
# hides their slew, which sign-off still judges at every pin.
proc fixed_cells {registers held_ports into out_of} {
  set fixed [dict create]
  set held [port_trees $held_ports]
  if {[llength $into] || [llength $out_of]} {
    foreach cell [path_cells $into $out_of] {
      dict set fixed [get_full_name $cell] 1
    }
    puts "leakage: [dict size $fixed] cells on the paths into [llength $into] and out of [llength $out_of] ports and nets keep their masters"
  }
  if {[llength $registers]} {
    set flops [get_cells $registers]
    set cone [concat [get_fanin -to [get_pins -of_objects $flops -filter "direction == input"] -only_cells] \
      [get_fanout -from [get_pins -of_objects $flops -filter "direction == output"] -only_cells]]
    foreach cell $cone {
      dict set fixed [get_full_name $cell] 1
    }
    puts "leakage: [dict size $fixed] cells on the paths of [llength $flops] registers keep their masters"
  }
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [$inst isDoNotTouch] || [$master getType] ne "CORE" || [string match spare* [$inst getName]] ||
        [dict exists $held [$inst getName]]} {
      dict set fixed [get_full_name $cell] 1
    }
  }
  return $fixed
}

# Give the worst slew on the nets that a cell drives
proc driven_slew {cell} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Try a new master on each cell, best slack first, and keep it where every path through the cell keeps the margin
# Each cell is timed after its own change, and a later change can only slow a path down, so every path through a
# changed cell still has the margin at the end, and the nets that it drives keep their slew under the limit. The
# count of kept changes is returned.
proc change_cells_by_slack {changes margin max_slew} {
  set kept 0
  foreach change [lsort -real -decreasing -index 1 $changes] {
    lassign $change cell slack master
    if {$slack < $margin} continue
    set old [get_property $cell ref_name]
    replace_cell $cell $master
    if {[cell_slack $cell] < $margin || [driven_slew $cell] > $max_slew} {
      replace_cell $cell $old
    } else {
      incr kept
    }
  }
  return $kept
}

# Move cells to the lowest-leakage flavor
proc swap_flavor {fixed flavor margin max_slew} {
  set changes {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set target [flavored $master $flavor]
    if {$target eq $master || [dict exists $fixed [get_full_name $cell]] || [get_lib_cells -quiet */$target] eq ""} {
      continue
    }
    lappend changes [list $cell [cell_slack $cell] $target]
  }
  set kept [change_cells_by_slack $changes $margin $max_slew]
  puts [format "leakage: %d of %d cells moved to flavor %s" $kept [llength $changes] $flavor]
}

# Give hold cells that repair sized up the hold cell's master again
# Setup repair makes a hold cell faster where its path was short of setup, which a later repair may have made up for.
proc restore_hold_cells {fixed master margin max_slew} {
  set changes {}
  foreach cell [get_cells hold*] {
    if {[dict exists $fixed [get_full_name $cell]] || [get_property $cell ref_name] eq $master} continue
    lappend changes [list $cell [cell_slack $cell] $master]
  }
  set kept [change_cells_by_slack $changes $margin $max_slew]
  puts [format "leakage: %d of %d hold cells given %s again" $kept [llength $changes] $master]
  return $kept
}

# Give the next smaller size of a cell in its flavor, or nothing
# Sizes of one function share the name up to the drive strength, which is a fraction below 1 (xp33 for 0.33), and
# have the same pins. Cells that the stage may not take are never taken.
proc smaller_size {master} {
  if {![regexp {^([A-Za-z0-9]+)x(p?[0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function size fast flavor]} {
    return ""
  }
  set best ""
  set best_area 0
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavor] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}xp?\[0-9\]+f?_ASAP7_75t_$flavor\$" $name]} continue
    set dont_use 0
    foreach pattern [setting LEAKAGE_DONT_USE] {
      if {[string match $pattern $name]} {
        set dont_use 1
      }
    }
    set other [get_property $lib_cell area]
    if {!$dont_use && $other < $area && $other > $best_area} {
      set best $name
      set best_area $other
    }
  }
  return $best
}

# Give each cell with slack the next smaller size
# Each pass takes one step, so a cell can step down once a pass.
proc downsize {fixed margin max_slew} {
  set changes {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $fixed [get_full_name $cell]]} continue
    set target [smaller_size $master]
    if {$target ne ""} {
      lappend changes [list $cell [cell_slack $cell] $target]
    }
  }
  set kept [change_cells_by_slack $changes $margin $max_slew]
  puts [format "leakage: %d of %d cells downsized" $kept [llength $changes]]
  return $kept
}

# Give buffers with slack a delay cell's master
# A delay cell is a buffer whose slow stages leak a quarter to two fifths as much as the smallest buffer, and the
# smallest of them is smaller than that buffer too. Each buffer that is not a hold cell tries the given masters in
# turn and keeps the first that holds its paths' margin and its nets' slew. A slower buffer only lengthens the paths
# through it, so no hold check loses slack.
proc delay_cell_buffers {fixed masters margin max_slew} {
  set candidates {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $fixed $name] || [string match hold* $name] ||
        ![string match BUFx* [get_property $cell ref_name]]} continue
    lappend candidates [list $cell [cell_slack $cell]]
  }
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate cell slack
    if {$slack < $margin} continue
    set old [get_property $cell ref_name]
    foreach master $masters {
      replace_cell $cell $master
      if {[cell_slack $cell] >= $margin && [driven_slew $cell] <= $max_slew} {
        incr kept
        break
      }
      replace_cell $cell $old
    }
  }
  puts [format "leakage: %d of %d buffers given a delay cell's master" $kept [llength $candidates]]
  return $kept
}

# Take back the downsized cells that drive a net over its slew or capacitance limit
proc undo_limit_misses {before} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set undone 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
        -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set old [lindex [dict get $before [[sta::sta_to_db_inst $cell] getName]] 0]
      if {[footprint $old] ne [footprint [get_property $cell ref_name]]} {
        replace_cell $cell $old
        incr undone
      }
    }
  }
  puts "leakage: $undone downsized cells taken back for slew or capacitance"
}

# Recover leakage on the routed layout read into this session
# The final stage's parasitics files are written again by the ECO round, so they may be newer than its database, and
# the layout is extracted afresh. Cells move to RVT, hold cells get the hold cell's master again where one is named,
# cells are downsized, and buffers take a delay cell's master where a list of them is given, wherever slack allows.
# A change of flavor keeps the footprint and its wires. A smaller cell stays where it stood, inside its old outline,
# a wider one is legalized among the cells that stay, and the nets of changed footprints are routed again.
proc recover_leakage {keep_registers held_ports hold_cell {delay_cells {}} {keep_into {}} {keep_out_of {}}} {
  set_cut_resistances
  extract_parasitics -ext_model_file [setting RCX_RULES]
  write_spef $::results/6_1_power_input.spef
  read_spef $::results/6_1_power_input.spef
  set before [eco_places]
  puts [format "leakage: setup %.1f ps, hold %.1f ps before" [worst_slack -max] [worst_slack -min]]

  set margin [setting LEAKAGE_SETUP_MARGIN]
  set max_slew [setting LEAKAGE_MAX_SLEW]
  set fixed [fixed_cells $keep_registers $held_ports $keep_into $keep_out_of]
  swap_flavor $fixed R $margin $max_slew
  set resized 0
  if {$hold_cell ne ""} {
    set resized [restore_hold_cells $fixed $hold_cell $margin $max_slew]
  }
  for {set pass 0} {$pass < [setting LEAKAGE_DOWNSIZE_PASSES]} {incr pass} {
    incr resized [downsize $fixed $margin $max_slew]
  }
  if {[llength $delay_cells]} {
    incr resized [delay_cell_buffers $fixed $delay_cells $margin $max_slew]
  }
  undo_limit_misses $before
  puts [format "leakage: setup %.1f ps, hold %.1f ps after" [worst_slack -max] [worst_slack -min]]

  if {$resized} {
    remove_fillers
    global_route -start_incremental
    place_changed_cells $before
    route_changed_cells $before 6_1_power
  }
}
