# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set spare_masters [lmap name [setting SPARE_CELLS] { $db findMaster $name }]
set tie_master [$db findMaster [setting TIE_LOW]]
if {"NULL" in $spare_masters || $tie_master eq "NULL"} {
  error "a spare cell of [setting SPARE_CELLS] [setting TIE_LOW] is not in the libraries"
}

# Size the grid from the cell area
# The pitch gives the planned share of cell area over the free core, but is never wider
# than the reach.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set group_area 0
foreach master [concat $spare_masters [list $tie_master]] {
  set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set groups [expr {[setting SPARE_SHARE] / 100.0 * $cell_area / $group_area}]
set pitch [expr {min([setting SPARE_REACH], sqrt($free_area / $groups))}]
puts [format "spares: cell area %.1f um2, group %.3f um2, %.0f groups planned, pitch %.2f um" \
  $cell_area $group_area $groups $pitch]

# Tell whether a point lies on a macro or its halo
set halo_x [dbu [setting MACRO_HALO_X]]
set halo_y [dbu [setting MACRO_HALO_Y]]
proc on_macro {x y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $::halo_x && $x < [$box xMax] + $::halo_x &&
        $y > [$box yMin] - $::halo_y && $y < [$box yMax] + $::halo_y} {
      return 1
    }
  }
  return 0
}

# Choose the group sites
# The grid comes first. Then every free spot of the core that is still out of reach of every
# site, such as the bottom of a channel between macros, gets a site of its own. Spots are taken
# rather than the cells of the moment, because repair later puts buffers into such channels.
set step [dbu $pitch]
set sites {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![on_macro $x $y]} {
      lappend sites [list $x $y]
    }
  }
}
set grid_sites [llength $sites]
set reach [dbu [expr {[setting SPARE_REACH] - 3}]]
set spot [dbu 2.16]
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $spot} {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $spot} {
    if {[on_macro $x $y]} continue
    set covered 0
    foreach site $sites {
      lassign $site sx sy
      if {hypot($sx - $x, $sy - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend sites [list $x $y]
    }
  }
}
puts "spares: $grid_sites grid sites, [expr {[llength $sites] - $grid_sites}] added for spots out of reach"

# Place a group at every site
# Inputs and the flop's data are tied low, the flop is clocked by clk_core and joins a scan chain.
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach site $sites {
  lassign $site x y
  set name spare_group$count
  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach master $spare_masters {
    set inst [odb::dbInst_create $block $master ${name}_[string tolower [regsub {x.*$} [$master getName] {}]]$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {[$master isSequential]} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] disconnect
    } else {
      $inst setDoNotTouch 1
    }
    lappend members $inst
    incr index
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  incr count
}
puts "spares: $count groups placed"
