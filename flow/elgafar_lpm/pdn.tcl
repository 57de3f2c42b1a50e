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

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset 10.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Via arrays at the default pitch break the cut spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the replicas' M5 straps to the M6 straps above them
define_pdn_grid -name replica -macro -cells [list [[[dict get $replicas 0] getMaster] getName]] -voltage_domains CORE
add_pdn_connect -grid replica -layers {M5 M6}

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
