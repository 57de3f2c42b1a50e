# Top ECO round

source flow/elgafar_lpm/read_design.tcl
source flow/elgafar_lpm/clock_report.tcl
source flow/report_modes.tcl
set ::clock_tree_built 1
read_stage 6_final
add_corner_scenes
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]
read_spef $results/6_final_SS.spef
set block [ord::get_db_block]

# Count the ends and limits that miss
# An end counts when it misses hold, or setup by less than ECO_SETUP_MARGIN, in either mode at either corner. The
# margin covers the sign-off command's own extraction and derates, which read a scan hop of layout R11 26 ps worse.
proc count_misses {} {
  set setup 0
  set hold 0
  foreach scene {func_SS func_FF shift_SS shift_FF} {
    with_output_to_variable text {
      report_checks -path_delay max -scenes [get_scenes $scene] -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [setting ECO_SETUP_MARGIN] -format end
    }
    incr setup [llength [endpoint_slacks $text]]
    with_output_to_variable text {
      report_checks -path_delay min -scenes [get_scenes $scene] -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -format end
    }
    incr hold [llength [endpoint_slacks $text]]
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  list $setup $hold [regexp -all -line {\(VIOLATED\)} $text]
}
# Repair them in incremental rounds
# Cells that keep their master and place are locked around legalization, so only new and resized cells move. Each
# net with a new or moved pin loses its wire and is routed again from fresh guides. A round's repair is judged on
# the extracted layout that the next round reads, and the rounds stop once nothing misses.
set eco_rounds [setting ECO_ROUNDS]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [count_misses] setup hold limits
  puts "eco: round $round starts with $setup setup ends, $hold hold ends and $limits limits missing"
  if {!($setup + $hold + $limits)} {
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  if {$setup} {
    repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
  }
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
  set_dont_use $delay_cells

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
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
  global_route -end_incremental -congestion_report_file $results/7_eco_congestion.rpt
  detailed_route -output_drc $results/7_eco_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1
  filler_placement [setting FILL_CELLS]
  global_connect
  check_placement -verbose
  check_supplies
  extract_parasitics -ext_model_file [setting RCX_RULES]
}
if {$round == 1} {
  puts "eco: nothing left to repair, so the routed layout stays as it is"
}

# Write the outputs again
# The final DEF, netlist and parasitics are rewritten, because sign-off and the hand-off read those names. The final
# database is left as it is, so that it stays older than this stage's.
write_db $results/7_eco.odb
write_routed 7_eco
write_routed 6_final
extract_parasitics -ext_model_file [setting RCX_RULES]
foreach corner {SS FF} {
  write_spef $results/6_final_$corner.spef
}
read_spef $results/6_final_SS.spef

# Report the clock trees and both modes at both corners
report_clock_trees 7_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {SS FF} {
  foreach mode {func shift} {
    report_mode 7_eco $mode $corner
  }
}
lassign [count_misses] setup hold limits
puts "eco: after the round $setup setup ends, $hold hold ends and $limits limits miss"
