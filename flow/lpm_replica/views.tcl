# Replica abstract and timing views

source flow/lpm_replica/read_design.tcl
set corner [setting VIEW_CORNER]
set database [setting VIEW_DB]
set parasitics $results/6_final_$corner.spef
set views $results/views

# Take the hand-off's parasitics and folder where they are given
# The clock report follows the views there, so the flow's own files are left as they are.
if {[info exists ::env(VIEW_SPEF)]} {
  set parasitics [setting VIEW_SPEF]
}
if {[info exists ::env(VIEW_OUT)]} {
  set views [setting VIEW_OUT]
  set results $views
}
file mkdir $views

# Read the design at one corner
# Each corner has a session of its own, because with several corners loaded every view
# would take the slow corner's clock-to-output. The port drivers are left out, or the clock
# port's driver would count into every arc.
set ::sdc_without_drivers 1
regexp {/([0-9])_[^/]*\.odb$} $database -> stage
set ::clock_cells [expr {$stage >= 4}]
read_libraries $corner
read_db $database
read_constraints

# Time with the clock tree once it is built, on the extracted parasitics once routed
# The routed stages are 5 to 7, whose final SPEF files the last of them wrote.
if {$stage >= 4} {
  set ::clock_tree_built 1
  read_checked_sdc -mode func [setting SDC_FUNC]
  set_propagated_clock [all_clocks]
}
if {$stage >= 5} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
source flow/report_modes.tcl
report_clock_tree views_$corner [get_name [lindex [get_scenes *] 0]]

# Write the views
write_timing_model -library_name lpm_replica_$corner -cell_name [setting TOP] $views/[setting TOP]_$corner.lib
puts "views: wrote $views/[setting TOP]_$corner.lib from $database"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/[setting TOP].lef
  puts "views: wrote $views/[setting TOP].lef"
}
