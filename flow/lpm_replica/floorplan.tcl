# Replica floorplan

source flow/lpm_replica/read_design.tcl

# Read the netlist
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
  read_lef $lef
}
read_libraries
read_verilog $results/1_synth.v
link_design [setting TOP]
read_constraints

# Size the die
set width [setting DIE_WIDTH]
set height [setting DIE_HEIGHT]
set margin [setting CORE_MARGIN]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source [setting TRACKS_TCL]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
puts [format "core %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# Find the macros by name, in the order of the patterns and then of their names
proc find_macros {patterns} {
  set found {}
  foreach pattern $patterns {
    set matches [lmap inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      list [$inst getName] $inst
    }]
    if {[llength $matches] == 0} {
      error "no macro matches $pattern"
    }
    foreach match [lsort -dictionary -index 0 $matches] {
      lappend found [lindex $match 1]
    }
  }
  return $found
}

set front [find_macros [setting FRONT_TRIE_MACROS]]
set back [find_macros [setting BACK_TRIE_MACROS]]
set hash [find_macros [setting HASH_MACROS]]
set next_hop [find_macros [setting NEXT_HOP_MACROS]]
set placed [concat $front $back $hash $next_hop]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength [lsort -unique $placed]] != [llength $macros]} {
  error "the macro patterns find [llength [lsort -unique $placed]] of [llength $macros] macros"
}

# Place a macro on the placement grid
# The location is the lower left corner of the turned macro. Macro widths are no multiple of
# the site, so a macro that abuts another is started half a site to its right, which rounds up.
proc place_on_grid {inst x y orientation} {
  set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
  set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}

proc macro_width {inst} { microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }

# Stack each trie's SRAMs on its own side, level 1 at the key pins
# The macro pins are on the west edge in R0, so the front column is mirrored to face east.
set gap [setting MACRO_GAP]
set top $core_top
foreach inst $front {
  set top [expr {$top - [macro_height $inst]}]
  place_on_grid $inst $core_left $top MY
  set top [expr {$top - $gap}]
}
set top $core_top
foreach inst $back {
  set top [expr {$top - [macro_height $inst]}]
  place_on_grid $inst [expr {$core_right - [macro_width $inst]}] $top R0
  set top [expr {$top - $gap}]
}

# Stand the hash ways in back-to-back pairs on the spine side
# Each pair faces out into its own channel, and the channels between the columns are equal. With
# an odd number of ways the last one stands alone and faces west, so that every channel between
# the trie columns has SRAM pins on at least one side.
set column_width [macro_width [lindex $front 0]]
set way_width [macro_width [lindex $hash 0]]
set pairs [expr {([llength $hash] + 1) / 2}]
set channel [expr {($core_right - $core_left - 2 * $column_width - [llength $hash] * $way_width) / ($pairs + 1)}]
set x [expr {$core_left + $column_width + $channel}]
foreach {left right} $hash {
  place_on_grid $left $x $core_bottom R0
  set x [expr {[microns [[$left getBBox] xMax]] + $site_width / 2}]
  if {$right ne ""} {
    place_on_grid $right $x $core_bottom MY
    set x [microns [[$right getBBox] xMax]]
  }
  set x [expr {$x + $channel}]
}

# Put the next-hop table at the result pins
foreach inst $next_hop {
  set x [expr {($core_left + $core_right - [macro_width $inst]) / 2}]
  place_on_grid $inst $x [expr {$core_top - [macro_height $inst]}] R0
}

# Insert tap cells
# Rows are cut around every macro. The wider halo beside the pin edges leaves room for the
# routes into the SRAM pins.
set halo_x [setting MACRO_HALO_X]
set halo_y [setting MACRO_HALO_Y]
tapcell -distance [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Build the power grid
# M1 and M2 rails follow the rows, and the M5 straps cross the SRAMs' M4 supply bars.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width [setting RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer M2 -width [setting RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer M5 -width [setting STRAP_WIDTH] -spacing [setting STRAP_SPACING] \
  -pitch [setting STRAP_PITCH] -offset [setting STRAP_OFFSET]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Place the pins
# Key and result pins go on the north edge, the rest on the south edge, which faces the spine.
# Stretches of edge above macros stay closed, so that no pin wire has to cross an SRAM.
set_io_pin_constraint -pin_names [get_ports [setting NORTH_PINS]] -region top:*
set_io_pin_constraint -pin_names [get_ports [setting SOUTH_PINS]] -region bottom:*
set excludes {}
foreach inst $macros {
  set box [$inst getBBox]
  set from [format %.3f [expr {max(0, [microns [$box xMin]] - $halo_x)}]]
  set to [format %.3f [expr {min($width, [microns [$box xMax]] + $halo_x)}]]
  if {[$core yMax] - [$box yMax] < [dbu $row_height]} {
    lappend excludes -exclude top:$from-$to
  }
  if {[$box yMin] - [$core yMin] < [dbu $row_height]} {
    lappend excludes -exclude bottom:$from-$to
  }
}
lassign [setting PIN_LAYERS] horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 2 {*}$excludes

# Swap the flops for scan flops
source flow/lpm_replica/scan_replace.tcl

# Check the supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_floorplan
