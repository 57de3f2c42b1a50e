# Replica leakage recovery

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
source flow/leakage.tcl
read_stage_on_tree 6_final
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]

# Recover leakage
# The paths into and out of the hit registers keep their cells, so that the compare-select path keeps its reserve
# for the B0 gate.
recover_leakage [setting LEAKAGE_KEEP_REGISTERS] [setting LEAKAGE_HELD_PORTS] {}

# Write the layout and its parasitics
write_db $results/6_1_power.odb
write_routed 6_1_power
extract_final_parasitics 6_1_power
report_stage 6_1_power
