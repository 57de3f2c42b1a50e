# Top leakage recovery

source flow/elgafar_lpm/read_design.tcl
source flow/report_modes.tcl
source flow/elgafar_lpm/clock_report.tcl
source flow/leakage.tcl
read_stage_on_tree 6_final
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]

# Recover leakage
# B0's status bit lands on pclk paths, whose slack is far above any margin here, so no register keeps its paths.
# Setup repair sized some hold cells up, and those whose paths have the slack get the hold cell again.
# Buffers with slack then take a delay cell's master, the lowest-leakage one first.
recover_leakage {} [setting LEAKAGE_HELD_PORTS] [setting HOLD_BUFFER_CELLS] [setting LEAKAGE_DELAY_CELLS]
check_supplies

# Write the layout and report it
write_db $results/6_1_power.odb
write_routed 6_1_power
report_clock_trees 6_1_power
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 6_1_power
