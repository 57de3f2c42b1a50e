# Top final timing and views

source flow/elgafar_lpm/read_design.tcl
source flow/elgafar_lpm/clock_report.tcl
source flow/report_modes.tcl
read_stage_on_tree 5_route
set block [ord::get_db_block]

# Write the routed layout
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_routed 6_final

# Check the routing
check_placement -verbose
check_supplies

# Extract parasitics
# The kit has one set of extraction rules, so the SS and FF files hold the same extraction.
set_cut_resistances
extract_parasitics -ext_model_file [setting RCX_RULES]
foreach corner {SS FF} {
  write_spef $results/6_final_$corner.spef
}
read_spef $results/6_final_SS.spef
puts "final: wrote $results/6_final_SS.spef and $results/6_final_FF.spef"

# Report the clock trees
report_clock_trees 6_final

# Report timing in both modes at SS and FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 6_final

# Count the top's cells
# Taps, fillers and the replicas are left out.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  set kind [expr {[string match HB* $name] ? "hold" : [string match spare_* [$inst getName]] ? "spare" :
    [string match clk* [$inst getName]] || [string match clock_* [$inst getName]] ? "clock" : "logic"}]
  dict incr counts $kind
}
puts "final: top cells [tcl::mathop::+ {*}[dict values $counts]] ([join [lmap {kind count} $counts { list $count $kind }] {, }])"
