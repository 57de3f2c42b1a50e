# Replica ECO round

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
read_stage_on_tree 6_1_power
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
read_spef $results/6_1_power_SS.spef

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
  set before [eco_places]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
  repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
  place_changed_cells $before
  route_changed_cells $before 7_eco
} else {
  puts "eco: nothing to repair, the routed layout stays as it is"
}

# Write the final outputs again
# The final database stays as it is, because it is this round's input.
write_routed 6_final
write_db $results/7_eco.odb
write_routed 7_eco
extract_final_parasitics

# Report both modes at both corners
report_stage 7_eco
lassign [count_misses] setup hold limits
puts "eco: after the round $setup setup ends, $hold hold ends and $limits limits miss"
