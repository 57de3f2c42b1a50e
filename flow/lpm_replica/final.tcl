# Replica final timing and outputs

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
read_stage_on_tree 5_route

# Write the routed layout
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_routed 6_final

# Report cells and area
# Fillers and taps are counted apart from the cells.
set block [ord::get_db_block]
set counts {cells 0 cell_area 0.0 taps 0 fillers 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    dict incr counts taps
  } elseif {[$master isFiller] || [string match FILLER* [$master getName]]} {
    dict incr counts fillers
  } else {
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  }
}
set summary [open $results/6_final_count.txt w]
dict for {name value} $counts {
  puts $summary "$name $value"
}
close $summary
puts [format "final: %d cells (%.1f um2), %d taps, %d fillers, %d macros" [dict get $counts cells] \
  [dict get $counts cell_area] [dict get $counts taps] [dict get $counts fillers] [dict get $counts macros]]

# Extract the parasitics
extract_final_parasitics

# Report the tree and both modes at both corners
report_stage 6_final
