# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the mesh
# The M6 straps cross the replicas' M5 straps every 5.4 um, so the drop along M5 between two crossings stays small.
# M8 and M9 carry only the mesh, whose M9 straps are the grid's pins where the bumps land. The mesh pitch of 12.5 um
# spreads each bump's current before it reaches M7. At a 50 um pitch the drop was twice the top's share.
set mesh_pitch 12.5

# Keep the M6 straps off the replicas' spine edges and the clock trunk
# The replica pins on the spine edge are reached through M6 as well, and a strap that covers the edge leaves the
# router no room for the via (M6 spacing and M5 shorts at every north replica). The clock trunk and the H-tree run
# along the middle of the spine on M6. Of the offsets on the site grid whose VDD and VSS pair stays 0.3 um clear of
# every such edge, the one that leaves the spine's middle farthest from a strap is taken. The offset is the VDD
# strap's centre.
set pin_edges {}
dict for {pipeline inst} $replicas {
  set box [[$inst findITerm clk_core] getBBox]
  set inst_box [$inst getBBox]
  lappend pin_edges [expr {[$box yMin] == [$inst_box yMin] ? [$inst_box yMin] : [$inst_box yMax]}]
}
set pin_edges [lsort -integer -unique $pin_edges]
set spine_middle [expr {([lindex $pin_edges 0] + [lindex $pin_edges end]) / 2}]
set core_low [[$block getCoreArea] yMin]
set strap_pitch [dbu 5.4]
set pair_low [dbu 0.144]
set pair_high [dbu [expr {0.144 + 0.096 + 0.288}]]
proc strap_clearance {y offset} {
  set phase [expr {($y - $::core_low - $offset) % $::strap_pitch}]
  expr {min($phase - $::pair_high, $::strap_pitch - $::pair_low - $phase)}
}
set strap_offset ""
set best 0
for {set candidate 0} {$candidate < $strap_pitch} {incr candidate [dbu 0.054]} {
  if {[tcl::mathfunc::min {*}[lmap edge $pin_edges { strap_clearance $edge $candidate }]] < [dbu 0.3]} continue
  set clearance [strap_clearance $spine_middle $candidate]
  if {$clearance > $best} {
    set best $clearance
    set strap_offset [microns $candidate]
  }
}
if {$strap_offset eq ""} {
  error "no M6 strap offset clears the replica pin edges"
}
puts [format "pdn: M6 straps at offset %s um, %.3f um from the spine's middle, clear of the replica pin edges at %s um" \
  $strap_offset [microns $best] [join [lmap edge $pin_edges { format %.3f [microns $edge] }] {, }]]

# Find the middle of the replica's supply pins
# The drop analysis hands a replica's current to the middle of each of its M5 pin shapes, so most of it enters
# the top's grid along one line across the replica. The line is the middle of the full-height straps, and the
# first VDD and VSS straps give the pair's place and pitch, which the top's M7 straps over a replica repeat.
set replica_master [[dict get $replicas 0] getMaster]
set replica_height [$replica_master getHeight]
set full_straps {}
foreach mterm [$replica_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5" || [$box getDY] < $replica_height * 0.9} continue
      lappend full_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$mterm getSigType]]
    }
  }
}
if {[llength $full_straps] < 4} {
  error "the replica has [llength $full_straps] full-height supply straps on M5, too few for the grid over it"
}
set full_straps [lsort -integer -index 0 $full_straps]
set pin_middle [lindex $full_straps 0 1]
lassign [lrange $full_straps 0 1] first_strap second_strap
set pair_center [expr {([lindex $first_strap 0] + [lindex $second_strap 0]) / 2}]
set first_net [expr {[lindex $first_strap 2] eq "POWER" ? "POWER" : "GROUND"}]
set same_net [lsearch -all -inline -index 2 $full_straps [lindex $first_strap 2]]
set replica_strap_pitch [expr {[lindex $same_net 1 0] - [lindex $same_net 0 0]}]
puts [format "pdn: replica straps every %.3f um, pairs centred at %.3f um, middle of the pins at %.3f um" \
  [microns $replica_strap_pitch] [microns $pair_center] [microns $pin_middle]]

# Find the line of pin middles in each row
# The south row is mirrored about the x axis, which puts its line at the replica's height less the middle.
set rows [dict create]
dict for {pipeline inst} $replicas {
  set inst_low [[$inst getBBox] yMin]
  set line [expr {[$inst getOrient] eq "MX" ? $inst_low + $replica_height - $pin_middle : $inst_low + $pin_middle}]
  dict lappend rows [list [$inst getOrient] $inst_low $line] [$inst getName]
}
if {[dict size $rows] != 2} {
  error "the replicas stand in [dict size $rows] rows, not 2"
}
set lines [lsort -integer [lmap row [dict keys $rows] { lindex $row 2 }]]

# Put an M8 pair on the line of each row
# The M8 pitch is the one nearest the mesh pitch that puts a pair on both lines. Each pair straddles its line, 1 um
# apart as wide M8 must be, and takes the current that M7 brings up from the belts below.
set line_distance [expr {[lindex $lines 1] - [lindex $lines 0]}]
set m8_pitch [expr {round(double($line_distance) / round([microns $line_distance] / $mesh_pitch))}]
set m8_width 1.6
set m8_spacing 1.0
set m8_offset [expr {([lindex $lines 0] - [dbu [expr {($m8_width + $m8_spacing) / 2}]] - $core_low) % $m8_pitch}]
puts [format "pdn: M8 pairs every %.4f um on the lines at %s um" [microns $m8_pitch] \
  [join [lmap line $lines { format %.3f [microns $line] }] {, }]]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch [microns $m8_pitch] \
  -offset [microns $m8_offset]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Via arrays at the default pitch break the cut spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Draw the straps over the replicas, a grid for each row
# These grids replace the top's M6 and M7 over the replicas. A 0.6 um M6 pair (the belt) straddles the line of pin
# middles and gives each crossing a via array of 27 cuts, where a 0.288 um strap holds 4. M6 may be at most 0.64 um
# wide. The 0.288 um M6 pairs keep the 5.4 um pitch half a pitch off the belt, and each M7 pair stands over a pair of
# the replica's M5 straps, so that current rises from the belt without running along it. Offsets count from the
# replica's lower and left edges.
set belt_width 0.6
set belt_spacing 0.096
set pair_half [expr {(0.288 + 0.096) / 2}]
dict for {row names} $rows {
  lassign $row orient inst_low line
  set belt_middle [microns [expr {$line - $inst_low}]]
  set belt_offset [expr {$belt_middle - ($belt_width + $belt_spacing) / 2}]
  set strap_middle [expr {fmod($belt_middle - 2.7, 5.4)}]
  set above [expr {[microns $replica_height] - $strap_middle}]
  foreach gap [list $strap_middle [expr {$above - 5.4 * floor($above / 5.4)}]] {
    if {$gap - $pair_half - 0.144 < 0.3} {
      error [format "the M6 straps over the %s replicas come within 0.3 um of their edge" $orient]
    }
  }
  define_pdn_grid -name replica_$orient -macro -instances $names -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid replica_$orient -layer M6 -width $belt_width -spacing $belt_spacing \
    -pitch [microns $replica_height] -offset [format %.3f $belt_offset]
  add_pdn_stripe -grid replica_$orient -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [format %.3f [expr {$strap_middle - $pair_half}]]
  add_pdn_stripe -grid replica_$orient -layer M7 -width 0.544 -spacing 0.224 -pitch [microns $replica_strap_pitch] \
    -offset [format %.3f [expr {[microns $pair_center] - (0.544 + 0.224) / 2}]] -starts_with $first_net
  add_pdn_connect -grid replica_$orient -layers {M5 M6}
  add_pdn_connect -grid replica_$orient -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid replica_$orient -layers {M7 M8}
  puts [format "pdn: belt over %s at %.3f um from their lower edge" [join $names {, }] $belt_middle]
}

pdngen

# Check the supplies
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Write the bump sites for the drop analysis
# Each rail has a bump on every few of its M9 straps and every BUMP_PITCH along them, modelled as a pad-sized source.
set bump_pitch [setting BUMP_PITCH]
set every [expr {max(1, round($bump_pitch / $mesh_pitch))}]
foreach {net volts} [list VDD [setting SUPPLY_VOLTS] VSS 0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  set sources [open $results/$net.vsrc w]
  set count 0
  set index 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x low high
    if {$index % $every == 0} {
      for {set y [expr {$low + $bump_pitch / 2}]} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
        puts $sources [format "%.3f, %.3f, %s, %s" $x $y [setting BUMP_SIZE] $volts]
        incr count
      }
    }
    incr index
  }
  close $sources
  puts "pdn: $count bumps on $net in $results/$net.vsrc"
}
