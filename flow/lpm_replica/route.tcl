# Replica routing

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
read_stage_on_tree 4_cts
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
report_corners 5_1_grt

# Route in detail and fill the rows
route_in_detail
write_stage 5_route
