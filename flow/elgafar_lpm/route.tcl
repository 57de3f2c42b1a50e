# Top routing

source flow/elgafar_lpm/read_design.tcl
source flow/elgafar_lpm/hold_repair.tcl
source flow/report_modes.tcl
set ::clock_tree_built 1
read_stage 4_cts
add_corner_scenes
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
# more repair.
set held_ports [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $held_ports
}
repair_design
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
foreach corner {SS FF} {
  foreach mode {func shift} {
    report_mode 5_1_grt $mode $corner
  }
}

# Route in detail
detailed_route -output_drc $results/5_route_drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1

# Check antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $results/5_route_antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

write_stage 5_route
