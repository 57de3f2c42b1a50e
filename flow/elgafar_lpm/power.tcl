# Top leakage recovery

source flow/elgafar_lpm/read_design.tcl
source flow/report_modes.tcl
source flow/elgafar_lpm/clock_report.tcl
source flow/leakage.tcl
read_stage_on_tree 6_final
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]

# Recover leakage
# B0's status bit adds a half-cycle path from the APB strobes and a gate on the read path of prdata[16], which A0's
# slack can't see, so the cells on the paths into the kept nets and that port, and out of pwdata[16], keep their
# masters. Setup repair sized some hold cells up, and those whose paths have the slack get the hold cell again.
# Buffers with slack then take a delay cell's master, the lowest-leakage one first.
recover_leakage {} [setting LEAKAGE_HELD_PORTS] [setting HOLD_BUFFER_CELLS] [setting LEAKAGE_DELAY_CELLS] \
  [setting LEAKAGE_KEEP_INTO] [setting LEAKAGE_KEEP_OUT_OF]
check_supplies

# Write the layout and report it
write_db $results/6_1_power.odb
write_routed 6_1_power
report_clock_trees 6_1_power
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 6_1_power
