# Replica routing

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
read_stage 4_cts
add_corners
read_constraints_on_tree
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]

# Route globally
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] [setting ROUTING_ADJUSTMENT]
global_route -congestion_report_file $results/5_1_grt_congestion.rpt -verbose

# Repair on the global routes
# Changed nets are routed again when the incremental session ends.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/5_1_grt_congestion.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
foreach corner {SS FF} {
  foreach mode {func shift} {
    report_mode 5_1_grt $mode $corner
  }
}

# Route in detail
detailed_route -output_drc $results/5_route_drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules, so this only confirms that nothing is found.
set antennas [check_antennas -report_file $results/5_route_antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

write_stage 5_route
