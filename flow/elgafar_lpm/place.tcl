# Top repair and detailed placement

source flow/elgafar_lpm/read_design.tcl
source flow/elgafar_lpm/hold_repair.tcl
read_stage 3_1_global_place
set db [ord::get_db]
set block [ord::get_db_block]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Repair setup
repair_timing -setup
detailed_placement
check_placement -verbose

# Repair setup again on global routes
# Long nets will run on M6 and M7, which the placement estimate prices at the average of all layers, while the
# spine's detours are seen only on routes. The routes are not kept.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_route -congestion_report_file $results/3_place_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement -verbose

# Repair setup again on placement estimates
# The stage's figures are timed on these, which price the long nets higher than the routes do.
estimate_parasitics -placement
check_timing_constraints
repair_timing -setup
detailed_placement
check_placement -verbose

# Repair hold in both modes
# The shift mode times the chains, which the functional mode holds still. Hold repair keeps the setup slack of both
# modes.
add_shift_mode
estimate_parasitics -placement
repair_hold_cells
check_placement -verbose

# Add spare groups where repair put cells beyond reach
source flow/elgafar_lpm/spare_groups.tcl
add_spares_in_reach spare_extra

# Count the top's cells
# Taps, endcaps and the replicas are left out.
set cells 0
set spares 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
puts [format "cells: %d placed cells of the top, %d of them in spare groups, %.1f um2" $cells $spares $area]

# Connect the new cells' supplies
global_connect
check_supplies

# Report timing at SS in each mode, on placement estimates
source flow/report_modes.tcl
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach mode {func shift} {
  report_mode 3_place $mode
}

# Estimate the static drop
# The bumps are pad-sized sources on the M9 straps. The replicas draw an assumed power each, because their views
# carry no power figure.
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [setting REPLICA_POWER]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results/$net.vsrc -voltage_file $results/3_place_$net.voltage.csv
}

write_stage 3_place

# Time the placed design on fresh global routes
# The routes are not kept. These figures only show what the spine's detours and the upper layers add.
global_route -congestion_report_file $results/3_place_congestion.rpt -verbose
estimate_parasitics -global_routing
set ::sta_preset_clear_arcs_enabled 0
foreach mode {func shift} {
  report_mode 3_place_global_route $mode
}
