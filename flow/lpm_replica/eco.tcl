# Replica ECO round

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
read_stage 6_final
add_corners
read_constraints_on_tree
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
read_spef $results/6_final_SS.spef

# Count what is left to repair
# An end counts when it misses the ECO margins at either corner in either mode.
proc count_misses {} {
  set setup_margin [setting ECO_SETUP_MARGIN]
  set hold_margin [setting ECO_HOLD_MARGIN]
  set setup 0
  set hold 0
  foreach scene [get_scenes *] {
    with_output_to_variable text {
      report_checks -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $setup_margin -format end
    }
    incr setup [llength [endpoint_slacks $text]]
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $hold_margin -format end
    }
    incr hold [llength [endpoint_slacks $text]]
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set limits [regexp -all -line {\(VIOLATED\)} $text]
  return [list $setup $hold $limits]
}
lassign [count_misses] setup hold limits
puts "eco: $setup setup ends, $hold hold ends and $limits limits to repair"

# Repair them as one incremental round
# Only new and resized cells may move. The nets whose pins changed lose their wires and are
# routed again from fresh guides.
if {$setup + $hold + $limits > 0} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
  repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/7_eco_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1
  filler_placement [setting FILL_CELLS]
  global_connect
  check_placement -verbose
} else {
  puts "eco: nothing to repair, the routed layout stays as it is"
}

# Write the final outputs again
write_final_outputs 6_final 0
write_final_outputs 7_eco
extract_parasitics -ext_model_file [setting RCX_RULES]
foreach corner {SS TT FF} {
  write_spef $results/6_final_$corner.spef
}
read_spef $results/6_final_SS.spef

# Report both modes at both corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_eco_electrical.rpt
foreach corner {SS FF} {
  report_clock_tree 7_eco func_$corner
  foreach mode {func shift} {
    report_mode 7_eco $mode $corner
  }
}
lassign [count_misses] setup hold limits
puts "eco: after the round $setup setup ends, $hold hold ends and $limits limits miss"
