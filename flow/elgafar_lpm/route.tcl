# Top routing

source flow/elgafar_lpm/read_design.tcl
source flow/elgafar_lpm/hold_repair.tcl
source flow/report_modes.tcl
read_stage_on_tree 4_cts
set db [ord::get_db]
set block [ord::get_db_block]

# Keep signals on M2 to M7 and the trunk on M6 and M7
# M6 and M7 run over the replicas. M8 and M9 hold only the power mesh.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]

# Route globally
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] [setting ROUTING_ADJUSTMENT]
global_route -congestion_report_file $results/5_1_grt_congestion.rpt -verbose

# Repair on the global routes
# Changed nets are routed again when the incremental session ends.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# Repair setup only where it fails
# A setup repair on a design that meets timing still sizes up cells on paths that met, which breaks hold on the
# pclk paths and costs thousands of hold buffers.
set worst [sta::worst_slack -max]
puts [format "route: worst setup slack on global routes %.1f ps" $worst]
if {$worst < [setting SETUP_MARGIN]} {
  repair_timing -setup -setup_margin [setting SETUP_MARGIN]
}
repair_hold_cells

# Add spare groups where repair put cells beyond reach
source flow/elgafar_lpm/spare_groups.tcl
if {[add_spares_in_reach spare_route]} {
  estimate_parasitics -global_routing
  repair_design
  repair_hold_cells
}

# Repair the scan enable and test mode trees
# Case analysis holds both ports in both modes, which keeps repair off their nets, while sign-off judges the slew at
# every pin they reach (0.44 ns at 41 SE pins of the APB registers against 0.32). Their constants are lifted for one
# more repair. It keeps SCAN_SLEW_MARGIN percent of the limit in hand, because no later stage sees these slews and
# the extraction after routing put 57 SE pins 15 ps over the limit that the repair had met on global routes.
set held_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $held_ports
}
repair_design -slew_margin [setting SCAN_SLEW_MARGIN]
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $held_ports
}
set_mode func
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/5_1_grt_congestion.rpt
global_connect
check_supplies

# Report timing on the global routes
estimate_parasitics -global_routing
report_corners 5_1_grt

# Route in detail and fill the rows
route_in_detail
write_stage 5_route
