# Replica global placement

source flow/lpm_replica/read_design.tcl
read_stage 2_floorplan

# Keep logic out of the band of the hash ways
# Every net below the top of the ways leaves through the channels between them, whose tracks the
# SRAM pin nets fill. Logic in the channels and in the corners beside the ways overflowed global
# routing, so the band gets a placement blockage while the cells are spread. The blockage is taken
# out again before the stage is written, because the band's own tap cells would stand under it,
# and hold buffers at the SRAM pins may then stand in the channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match [setting HASH_MACROS] [$inst getName]]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]
puts [format "place: blockage below %.2f um" [microns $band_top]]

# Place the cells
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

# Add the spare groups
# They come ahead of the chains, so that their flops are stitched with the others.
source flow/lpm_replica/spares.tcl

# Stitch the scan chains by location
source flow/lpm_replica/scan_stitch.tcl

# Take the band blockage out
odb::dbBlockage_destroy $blockage

write_stage 3_1_global_place
