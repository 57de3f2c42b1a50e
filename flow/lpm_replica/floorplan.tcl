# Replica floorplan

source flow/lpm_replica/read_design.tcl

# Read the netlist
read_netlist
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

# Place a macro with its pins on the routing tracks
# The location is the lower left corner of the turned macro, rounded to the site grid.
# The SRAM pins are 24 nm squares on M4, which the router reaches only where an M4 track runs
# through them, so y is moved to the nearest such place in the given direction (up or down).
# The row grid would put every second macro half a track off, with no access to any pin.
proc place_on_grid {inst x y orientation direction} {
  set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
  set pin_y ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  lassign [[$::block findTrackGrid $layer] getGridPatternY 0] origin count step
  set steps [expr {(double([dbu $y]) + $pin_y - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  set y [microns [expr {$origin - $pin_y + round($steps) * $step}]]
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
  place_on_grid $inst $core_left $top MY down
  set top [expr {$top - $gap}]
}
set top $core_top
foreach inst $back {
  set top [expr {$top - [macro_height $inst]}]
  place_on_grid $inst [expr {$core_right - [macro_width $inst]}] $top R0 down
  set top [expr {$top - $gap}]
}

# Stand the hash ways in back-to-back pairs on the spine side
# The ways of a pair stand MACRO_SPACING apart, the M4 spacing of wide metal, because each macro's
# M4 obstruction covers it whole and its M4 supply bars run 48 nm from its edge.
# Each pair faces out into its own channel. With an odd number of ways the last one stands alone
# and faces west, so that every channel between the trie columns has SRAM pins on at least one side.
# Every pin net below the top of the ways leaves northward through a channel on M3 and M5, so each
# channel is as wide as its share of the SRAM pins that face it. The south pins stand in the
# corners beside the ways, half on each side, and leave through the outer channels. Equal
# channels of 10 um overflowed at global route with the 534 pins of two facing ways. No channel
# is narrower than HASH_CHANNEL_MIN, which leaves the power grid room for a strap to the rails
# between the halos.
proc signal_pins {inst} {
  llength [lmap mterm [[$inst getMaster] getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]} }]
}
proc overlap {inst bottom top} {
  set box [$inst getBBox]
  set low [expr {max([microns [$box yMin]], $bottom)}]
  set high [expr {min([microns [$box yMax]], $top)}]
  expr {$high > $low ? ($high - $low) / [macro_height $inst] : 0.0}
}
set column_width [macro_width [lindex $front 0]]
set way_width [macro_width [lindex $hash 0]]
set way_height [macro_height [lindex $hash 0]]
set pairs [expr {([llength $hash] + 1) / 2}]
set weights [lrepeat [expr {$pairs + 1}] 0.0]
set pair 0
foreach {left right} $hash {
  lset weights $pair [expr {[lindex $weights $pair] + [signal_pins $left]}]
  if {$right ne ""} {
    lset weights [expr {$pair + 1}] [expr {[lindex $weights [expr {$pair + 1}]] + [signal_pins $right]}]
  }
  incr pair
}
set row_top [expr {$core_bottom + $way_height}]
foreach inst $front {
  lset weights 0 [expr {[lindex $weights 0] + [signal_pins $inst] * [overlap $inst $core_bottom $row_top]}]
}
foreach inst $back {
  lset weights end [expr {[lindex $weights end] + [signal_pins $inst] * [overlap $inst $core_bottom $row_top]}]
}
set south_pins [llength [get_ports [setting SOUTH_PINS]]]
lset weights 0 [expr {[lindex $weights 0] + $south_pins / 2.0}]
lset weights end [expr {[lindex $weights end] + $south_pins / 2.0}]
set free [expr {$core_right - $core_left - 2 * $column_width - [llength $hash] * $way_width}]
set narrowest [setting HASH_CHANNEL_MIN]
set channels [lmap weight $weights { expr {$free * $weight / [tcl::mathop::+ {*}$weights]} }]
set fixed 0.0
set shared 0.0
foreach channel_width $channels weight $weights {
  if {$channel_width < $narrowest} {
    set fixed [expr {$fixed + $narrowest}]
  } else {
    set shared [expr {$shared + $weight}]
  }
}
set channels [lmap channel_width $channels weight $weights {
  expr {$channel_width < $narrowest ? $narrowest : ($free - $fixed) * $weight / $shared}
}]
puts "hash channels: [lmap channel_width $channels { format %.2f $channel_width }] um for [lmap weight $weights { format %.0f $weight }] pins"
set x [expr {$core_left + $column_width + [lindex $channels 0]}]
set pair 1
foreach {left right} $hash {
  place_on_grid $left $x $core_bottom R0 up
  set x [expr {[microns [[$left getBBox] xMax]] + [setting MACRO_SPACING] + $site_width / 2}]
  if {$right ne ""} {
    place_on_grid $right $x $core_bottom MY up
    set x [microns [[$right getBBox] xMax]]
  }
  set x [expr {$x + [lindex $channels $pair]}]
  incr pair
}

# Put the next-hop table at the result pins
foreach inst $next_hop {
  set x [expr {($core_left + $core_right - [macro_width $inst]) / 2}]
  place_on_grid $inst $x [expr {$core_top - [macro_height $inst]}] R0 down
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

# Feed the rails beside the trie columns' pin edges
# The rails between a column's halo and the first strap beyond it end at the halo, fed from one end only. A strap
# pair stands just outside each halo over the full height, so every such rail is fed from both ends. The two pairs
# are one pitch apart, which gives pdngen a single extra stripe.
set pair_width [expr {2 * [setting STRAP_WIDTH] + [setting STRAP_SPACING]}]
set halo_gap [setting HALO_STRAP_GAP]
set front_edge [tcl::mathfunc::max {*}[lmap inst $front { microns [[$inst getBBox] xMax] }]]
set back_edge [tcl::mathfunc::min {*}[lmap inst $back { microns [[$inst getBBox] xMin] }]]
set front_pair [expr {$front_edge + [setting MACRO_HALO_X] + $halo_gap}]
set back_pair [expr {$back_edge - [setting MACRO_HALO_X] - $halo_gap - $pair_width}]
set front_pair [expr {$core_left + ceil(($front_pair - $core_left) / $site_width) * $site_width}]
set back_pair [expr {$core_left + floor(($back_pair - $core_left) / $site_width) * $site_width}]
add_pdn_stripe -grid core -layer M5 -width [setting STRAP_WIDTH] -spacing [setting STRAP_SPACING] \
  -pitch [format %.3f [expr {$back_pair - $front_pair}]] \
  -offset [format %.3f [expr {$front_pair - $core_left + [setting STRAP_WIDTH] / 2}]]
puts [format "straps beside the trie columns at %.3f and %.3f um" $front_pair $back_pair]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Split the SRAM supply vias into rows of one cut each
# The SRAMs' layouts are empty, so each via's M4 stands alone in the merged GDS, and pdngen draws it
# over the whole 96 nm supply bar, an even multiple of 24 nm that breaks the kit's rule M4.W.3. It
# does so for every via that it generates or arrays, and a single fixed VIA45 would keep 1/18 of the
# cut area. Each row of cuts becomes a via of its own, with M4 only as high as the cut.
set tall {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
      if {[[$via getBottomLayer] getName] eq "M4" && [[$via getViaParams] getNumCutRows] > 1} {
        lappend tall [list $wire $box $via]
      }
    }
  }
}
foreach entry $tall {
  lassign $entry wire box via
  set row_via [$block findVia [$via getName]_row]
  if {$row_via eq "NULL"} {
    set params [$via getViaParams]
    $params setNumCutRows 1
    $params setYBottomEnclosure 0
    $params setYTopEnclosure 0
    set row_via [odb::dbVia_create $block [$via getName]_row]
    $row_via setViaGenerateRule [$via getViaGenerateRule]
    $row_via setViaParams $params
  }
  set rows {}
  foreach cut [$via getBoxes] {
    if {[[$cut getTechLayer] getType] eq "CUT"} {
      lappend rows [expr {([$cut yMin] + [$cut yMax]) / 2}]
    }
  }
  lassign [$box getViaXY] x y
  foreach row [lsort -unique -integer $rows] {
    odb::dbSBox_create $wire $row_via $x [expr {$y + $row}] [$box getWireShapeType]
  }
  odb::dbSBox_destroy $box
}
puts "split [llength $tall] SRAM supply vias into rows"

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
# Keep the south pins out of the hash channels, whose tracks the SRAM nets need.
set hash_left [tcl::mathfunc::min {*}[lmap inst $hash { microns [[$inst getBBox] xMin] }]]
set hash_right [tcl::mathfunc::max {*}[lmap inst $hash { microns [[$inst getBBox] xMax] }]]
lappend excludes -exclude bottom:[format %.3f [expr {$hash_left - $halo_x}]]-[format %.3f [expr {$hash_right + $halo_x}]]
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
