# Replica leakage recovery

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
source flow/leakage.tcl
read_stage_on_tree 6_final
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]

# Extract the routed layout
# The final stage's parasitics files are written again by the ECO round, so they may be newer than its database.
set_cut_resistances
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $results/6_1_power_input.spef
read_spef $results/6_1_power_input.spef

set before [eco_places]
puts [format "leakage: setup %.1f ps, hold %.1f ps before" [worst_slack -max] [worst_slack -min]]

# Move cells to RVT and downsize them where slack allows
# The paths into and out of the hit registers keep their cells, so that the compare-select path keeps its reserve
# for the B0 gate.
set fixed [fixed_cells [setting LEAKAGE_KEEP_REGISTERS]]
swap_flavor $fixed R [setting LEAKAGE_SETUP_MARGIN] [setting LEAKAGE_MAX_SLEW]
set downsized [downsize $fixed [setting LEAKAGE_SETUP_MARGIN] [setting LEAKAGE_MAX_SLEW]]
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
}

# Write the layout and its parasitics
write_db $results/6_1_power.odb
write_routed 6_1_power
extract_final_parasitics 6_1_power
report_stage 6_1_power
