# Top floorplan

source flow/elgafar_lpm/read_design.tcl

# Read the netlist
read_netlist

set db [ord::get_db]
set block [ord::get_db_block]

# Find the replicas
set replicas [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_replica([0-7])$} [$inst getName] -> pipeline]} {
    error "unexpected block [$inst getName]"
  }
  dict set replicas $pipeline $inst
}
if {[dict size $replicas] != 8} {
  error "found [dict size $replicas] replicas, not 8"
}
set replica_master [[dict get $replicas 0] getMaster]
set replica_width [microns [$replica_master getWidth]]
set replica_height [microns [$replica_master getHeight]]
puts [format "replica %s is %.3f x %.3f um" [$replica_master getName] $replica_width $replica_height]

# Size the die around two rows of four replicas
# The sizes snap to the site grid, so that every replica sits on a site and a row boundary.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc snap {value step} {
  expr {round($value / $step) * $step}
}
set margin [setting CORE_MARGIN]
set edge_x [snap [setting REPLICA_EDGE_X] $site_width]
set edge_y [snap [setting REPLICA_EDGE_Y] $row_height]
set pitch_x [snap [expr {$replica_width + [setting REPLICA_CHANNEL]}] $site_width]
set south_y [expr {$margin + $edge_y}]
set north_y [expr {$margin + [snap [expr {$edge_y + $replica_height + [setting SPINE_HEIGHT]}] $row_height]}]
set core_width [snap [expr {2 * $edge_x + 3 * $pitch_x + $replica_width}] $site_width]
set core_height [snap [expr {$north_y - $margin + $replica_height + $edge_y}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.3f x %.3f um, channel %.3f um, spine %.3f um" $die_width $die_height \
  [expr {$pitch_x - $replica_width}] [expr {$north_y - $south_y - $replica_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source [setting TRACKS_TCL]

# Place the replicas
# The south row is mirrored about the x axis, so that every replica has its key and result pins on the die edge and
# its spine pins facing the spine. The side of the key pins in the replica's own view decides which row keeps R0.
set key_pin [$replica_master findMTerm {key_addr[0]}]
set key_pin_high [expr {[[$key_pin getBBox] yMin] > [$replica_master getHeight] / 2}]
set north_orient [expr {$key_pin_high ? "R0" : "MX"}]
set south_orient [expr {$key_pin_high ? "MX" : "R0"}]

# Put each column where the replica's pins fall on the top's tracks
# Each column moves east by whole sites from its nominal place until the clock pin lies on a track of its layer, so
# that the router can reach every pin. The channels then differ by less than a track's worth of sites.
set clock_pin [lindex [[$replica_master findMTerm clk_core] getMPins] 0]
set pin_box [lindex [$clock_pin getGeometry] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set track_grid [$block findTrackGrid [$pin_box getTechLayer]]
lassign [lrange [$track_grid getGridX] 0 1] track_first track_second
set track_step [expr {$track_second - $track_first}]
for {set column 0} {$column < 4} {incr column} {
  set x [dbu [expr {$margin + $edge_x + $column * $pitch_x}]]
  set moved 0
  while {($x + $pin_x - $track_first) % $track_step} {
    set x [expr {$x + [$site getWidth]}]
    if {[incr moved] > $track_step} {
      error "no site puts the replica pins on the [[$pin_box getTechLayer] getName] tracks"
    }
  }
  set x [microns $x]
  place_macro -macro_name u_replica$column -location [list $x $north_y] -orientation $north_orient -exact
  place_macro -macro_name u_replica[expr {$column + 4}] -location [list $x $south_y] -orientation $south_orient -exact
}

# Check the replicas
set core [$block getCoreArea]
set checked {}
dict for {pipeline inst} $replicas {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    error "[$inst getName] is off the site grid"
  }
  foreach other $checked {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend checked $inst
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# Place each key and result port at its replica pin
# A port stands on the die edge straight across from the pin it feeds, so that the top adds only the edge margin
# to the replica's key and result budgets.
set edge_layer [[ord::get_db_tech] findLayer [setting EDGE_PIN_LAYER]]
set track_pitch [microns [$edge_layer getPitch]]
set track_offset [microns [$edge_layer getOffset]]
set used_tracks [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(key|result)([0-7])_(.+)$} $name -> kind pipeline field]} continue
  set iterm [[dict get $replicas $pipeline] findITerm ${kind}_$field]
  if {$iterm eq "NULL"} {
    error "u_replica$pipeline has no pin ${kind}_$field for $name"
  }
  set box [$iterm getBBox]
  set track [expr {round(([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $track_offset) / $track_pitch)}]
  set side [expr {$pipeline < 4 ? "north" : "south"}]
  while {[dict exists $used_tracks $side,$track]} {
    incr track
  }
  dict set used_tracks $side,$track 1
  set y [expr {$pipeline < 4 ? $die_height : 0}]
  place_pin -pin_name $name -layer [setting EDGE_PIN_LAYER] \
    -location [list [expr {$track_offset + $track * $track_pitch}] $y] -force_to_die_boundary
}

# Bring clk_core in at the southwest corner
place_pin -pin_name clk_core -layer [setting EDGE_PIN_LAYER] \
  -location [list [expr {$margin + $edge_x / 2}] 0] -force_to_die_boundary

# Bring rst_core_n in beside clk_core
place_pin -pin_name rst_core_n -layer [setting EDGE_PIN_LAYER] \
  -location [list [expr {$margin + $edge_x / 2 + 2}] 0] -force_to_die_boundary

# Place APB and presetn on the west edge and scan on the east edge, level with the spine
set spine_low [expr {$south_y + $replica_height}]
set apb_ports {}
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[regexp {^(scan_|test_mode)} [$bterm getName]]} {
    lappend scan_ports [$bterm getName]
  } else {
    lappend apb_ports [$bterm getName]
  }
}
puts "[llength $apb_ports] ports on the west edge, [llength $scan_ports] on the east edge"
set_io_pin_constraint -pin_names $apb_ports -region left:$spine_low-$north_y
set_io_pin_constraint -pin_names $scan_ports -region right:$spine_low-$north_y
place_pins -hor_layers [setting SIDE_PIN_LAYER] -ver_layers [setting EDGE_PIN_LAYER]
write_stage 2_1_floorplan

# Swap the top's flops for scan flops
# The constraints are read once the flops are swapped, because a swap would drop the exceptions on their pins.
source flow/elgafar_lpm/scan_replace.tcl
read_constraints

# Cut the rows around the replicas and place taps
tapcell -distance [setting TAP_DISTANCE] -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x [setting MACRO_HALO] -halo_width_y [setting MACRO_HALO]

# Check that every row piece kept a tap
# The channels and the strips beside the die edge have short rows, and a cell in a row without a tap would fail the
# tap rule.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [setting TAP_CELL]} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "row [$row getName] has no tap"
    incr bare
  }
}
if {$bare} {
  error "$bare rows have no tap"
}
puts "every one of [llength [$block getRows]] rows has a tap"
write_stage 2_2_tapcell

# Build the power grid
source flow/elgafar_lpm/pdn.tcl

write_stage 2_floorplan
