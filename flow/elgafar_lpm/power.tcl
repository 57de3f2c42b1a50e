# Top leakage recovery

source flow/elgafar_lpm/read_design.tcl
source flow/report_modes.tcl
source flow/elgafar_lpm/clock_report.tcl
source flow/leakage.tcl
read_stage_on_tree 6_final
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]

# Extract the routed layout
# The final stage's parasitics files are written again by the ECO round, so they may be newer than its database.
set_cut_resistances
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $results/6_1_power_input.spef
read_spef $results/6_1_power_input.spef

set before [eco_places]
puts [format "leakage: setup %.1f ps, hold %.1f ps before" [worst_slack -max] [worst_slack -min]]

# Move cells to RVT, give hold cells back their master and downsize cells where slack allows
# B0's status bit lands on pclk paths, whose slack is far above any margin here, so no end keeps its fan-in.
set fixed [fixed_cells {}]
swap_flavor $fixed R [setting LEAKAGE_SETUP_MARGIN] [setting LEAKAGE_MAX_SLEW]
set restored [restore_hold_cells $fixed [setting HOLD_BUFFER_CELLS] [setting LEAKAGE_SETUP_MARGIN] \
  [setting LEAKAGE_MAX_SLEW]]
set downsized [expr {$restored + [downsize $fixed [setting LEAKAGE_SETUP_MARGIN] [setting LEAKAGE_MAX_SLEW]]}]
undo_limit_misses $before
puts [format "leakage: setup %.1f ps, hold %.1f ps after" [worst_slack -max] [worst_slack -min]]

# Route the nets of the downsized cells again
# A change of flavor keeps the footprint and its wires. A smaller cell stays where it stood, inside its old outline.
if {$downsized} {
  remove_fillers
  global_route -start_incremental
  set locked [lock_unchanged $before]
  detailed_placement
  unlock $locked
  unroute_changed_nets $before
  global_route -end_incremental
  detailed_route -output_drc $results/6_1_power_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1
  filler_placement [setting FILL_CELLS]
  global_connect
  check_placement -verbose
  check_supplies
}

# Write the layout and report it
write_db $results/6_1_power.odb
write_routed 6_1_power
report_clock_trees 6_1_power
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 6_1_power
