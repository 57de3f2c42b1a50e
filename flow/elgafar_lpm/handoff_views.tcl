# Top hand-off timing views

source flow/elgafar_lpm/read_design.tcl
set corner [setting VIEW_CORNER]
set database [setting VIEW_DB]
set views [setting VIEW_OUT]
file mkdir $views

# Read the routed top at one corner
# Each corner has a session of its own, because with several corners loaded every view would take the slow corner's
# clock-to-output. The replicas are read through their own view of the same corner. The port drivers are left out, or
# the clock port's driver would count into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
foreach lib [concat [setting ${corner}_LIBS] [setting VIEW_REPLICA_LIB]] {
  read_liberty $lib
}
read_db $database
set_mode func
read_checked_sdc [setting SDC_FUNC]
source flow/parasitics.tcl
set_propagated_clock [all_clocks]
read_spef [setting VIEW_SPEF]
puts "views: $corner from $database with [setting VIEW_SPEF] and [setting VIEW_REPLICA_LIB]"

# Report the worst paths that the model carries
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

# Write the views
write_timing_model -library_name elgafar_lpm_$corner -cell_name [setting TOP] $views/[setting TOP]_$corner.lib
puts "views: wrote $views/[setting TOP]_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/[setting TOP].lef
  puts "views: wrote $views/[setting TOP].lef"
}
