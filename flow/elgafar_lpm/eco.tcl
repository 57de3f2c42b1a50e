# Top ECO round

source flow/elgafar_lpm/read_design.tcl
source flow/elgafar_lpm/clock_report.tcl
source flow/elgafar_lpm/hold_repair.tcl
source flow/report_modes.tcl
set ::clock_tree_built 1
set round [setting ECO_ROUND]
set state $results/7_eco_round.odb
set outcome [open $results/7_eco_round.txt w]

# Count the ends and limits that miss
# An end counts when it misses hold, or setup by less than ECO_SETUP_MARGIN, in either mode at either corner.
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
  set_test_ports_free 1
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set_test_ports_free 0
  list $setup $hold [regexp -all -line {\(VIOLATED\)} $text]
}

# Lift or restore the constants of the scan enable and test mode ports
# The constants keep the timer from carrying slews along these ports' trees, while sign-off judges the slew at every
# pin that they reach. The route stage repairs the trees on global routes, and sign-off's extraction of one layout
# still put 30 SE pins up to 75 ps over the 320 ps limit, so each round counts and repairs them on sign-off's
# parasitics as well.
proc set_test_ports_free {free} {
  set ports [get_ports {scan_en test_mode}]
  foreach scene {func_SS func_FF shift_SS shift_FF} {
    set_mode $scene
    if {$free} {
      unset_case_analysis $ports
    } else {
      set_case_analysis [string match shift_* $scene] $ports
    }
  }
}

# Repair setup with RVT cells first
# The leakage stage left in RVT every cell that had the slack, by the flow's own parasitics. Where sign-off's
# extraction leaves ends short, an LVT buffer leaks seven times as much as an RVT one, and unchecked the repair put
# one ahead of each of 86 result ports. LVT cells therefore mend only what RVT cells can't. The delay cells that the
# stage gave to buffers may be sized again.
proc repair_with_rvt_first {} {
  set delay_cells [get_lib_cells [lmap name [setting LEAKAGE_DELAY_CELLS] { string cat */ $name }]]
  set lvt_cells [get_lib_cells */*_ASAP7_75t_L]
  unset_dont_use $delay_cells
  set_dont_use $lvt_cells
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
  unset_dont_use $lvt_cells
  set_dont_use [setting DONT_USE]
  unset_dont_use $delay_cells
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
  set_dont_use [setting DONT_USE]
}

if {$round == 0} {

  # Write the routed layout for the first extraction
  # A former run of this stage may have rewritten the DEF that the sign-off command reads.
  read_libraries
  read_db $results/6_1_power.odb
  write_db $state
  write_routed 6_final
  puts $outcome start

} else {

  # Read the layout with the sign-off command's parasitics
  # The command times each mode at each corner in a session of its own, and the port budgets take their reference
  # register by the clock arrivals of that session when the constraints are read. Each mode and corner is therefore
  # a mode of its own here, named as its scene, and its parasitics go in ahead of its constraints.
  set parasitics [setting ECO_PARASITICS]
  read_libraries
  read_libraries FF
  read_db $state
  foreach corner {SS FF} {
    foreach mode {func shift} {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
      read_spef -corner ${mode}_$corner $parasitics/$corner.spef
      read_checked_sdc -mode ${mode}_$corner [setting SDC_[string toupper $mode]]
      set_propagated_clock [all_clocks]
    }
  }
  source flow/parasitics.tcl
  set_dont_use [setting DONT_USE]
  foreach pattern [setting KEEP_NAMES] {
    set_dont_touch [get_nets -quiet $pattern]
  }
  set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]
  set db [ord::get_db]
  set block [ord::get_db_block]
  source flow/elgafar_lpm/spare_groups.tcl

  # Count what misses, and the spares that the last repair left short
  lassign [count_misses] setup hold limits
  set far [llength [uncovered_cells]]
  set share [spare_share]
  puts [format "eco: round %d starts with %d setup ends, %d hold ends and %d limits missing, %d cells out of reach of\
    a spare group, spares %.2f%% of cell area" $round $setup $hold $limits $far $share]
  set short [expr {$setup + $hold + $limits + $far + ($share < [setting SPARE_SHARE])}]
  set repair [expr {$round <= [setting ECO_ROUNDS] && $short > 0}]
}

if {$round > 0 && $repair} {

  # Repair in an incremental session
  set before [eco_places]
  remove_fillers
  global_route -start_incremental
  set_test_ports_free 1
  repair_design
  set_test_ports_free 0
  if {$setup} {
    repair_with_rvt_first
  }

  # Repair hold only where an end misses it
  # The repair also pads ends that meet hold narrowly, which put 350 hold cells into a round that repaired setup alone.
  # The hold cells get no padding here, because the locked hold cells of the placement stage abut their neighbours
  # and would fail the placement check.
  if {$hold} {
    repair_hold_with_hold_cells
  }

  # Legalize the new and resized cells alone
  set locked [lock_unchanged $before]
  detailed_placement

  # Add spare groups for reach and share
  # The groups join the locked layout, so the cells that repair added get a group within reach, and the share is
  # taken of the cell area that repair has left. A new spare flop takes over a chain hop without its hold cells, so
  # hold is repaired again where it now misses.
  set added [expr {[add_spares_in_reach spare_eco] + [add_spares_for_share spare_share]}]
  unlock $locked
  if {$added && [sta::worst_slack -min] < 0} {
    repair_hold_with_hold_cells
  }
  place_changed_cells $before

  # Route the changed nets again
  route_changed_cells $before 7_eco
  check_supplies

  # Write the layout for the next extraction
  write_db $state
  write_routed 6_final
  puts $outcome repaired

} elseif {$round > 0} {

  # Write the outputs
  # The final DEF, netlist and parasitics are written again, because sign-off and the hand-off read those names. The
  # parasitics are the sign-off command's own, extracted from this layout. The final database is left as it is, so
  # that it stays older than this stage's.
  if {$round == 1} {
    puts "eco: nothing left to repair, so the routed layout stays as it is"
  }
  write_db $results/7_eco.odb
  write_routed 6_final
  foreach corner {SS FF} {
    file copy -force $parasitics/$corner.spef $results/6_final_$corner.spef
  }

  # Report the clock trees and both modes at both corners
  report_clock_trees 7_eco
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_corners 7_eco
  puts [format "eco: after %d rounds %d setup ends, %d hold ends and %d limits miss, %d cells are out of reach of a\
    spare group, spares %.2f%% of cell area" [expr {$round - 1}] $setup $hold $limits $far $share]
  puts $outcome done
}
close $outcome
