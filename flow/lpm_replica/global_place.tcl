# Replica global placement

source flow/lpm_replica/read_design.tcl
read_stage 2_floorplan

# Place the cells
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

# Add the spare groups
# They come ahead of the chains, so that their flops are stitched with the others.
source flow/lpm_replica/spares.tcl

# Stitch the scan chains by location
source flow/lpm_replica/scan_stitch.tcl

write_stage 3_1_global_place
