# Replica clock tree

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
set ::clock_cells 1
read_stage 3_place
if {[info exists ::env(CLOCK_LEF)]} {
  read_lef [setting CLOCK_LEF]
}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the flops. They are hung on the register tree once it is built.
set clock_net [[$block findBTerm [setting CLOCK_PORT]] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm [setting SRAM_CLOCK_PIN]]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by [$clock_net getName]"
  }
  $pin disconnect
  lappend sram_clocks $pin
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off [$clock_net getName]"

# Pull the far spare flops toward the registers
if {[pull_spare_flops]} {
  detailed_placement
}

# Take the spare flops off the clock for the tree builder
set spare_flops [unclock_spare_flops]

# Build the register tree
unset_dont_use [get_lib_cells [concat [setting CTS_ROOT_BUFFER] [setting CTS_BUFFERS]]]
clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFER] -buf_list [setting CTS_BUFFERS] \
  -max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW]

# Tell whether a clock net reaches the clock port through buffers alone
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Find the leaf buffers of the register tree
# A leaf buffer drives flop clock pins. Leaves behind a clock gate are passed over, since an
# SRAM hung there would be gated with the registers of that branch.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set driver $iterm
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [ungated [[[$driver getInst] findITerm A] getNet]]} {
    lappend leaves [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
  }
}
if {![llength $leaves]} {
  error "the clock tree has no leaf buffers"
}

# Keep the leaf buffers that the clock reaches with the others
# A few leaves hang on shorter branches, and an SRAM beside one of them was clocked 130 ps
# early. Leaves whose input arrives more than LEAF_WINDOW from the median are passed over.
estimate_parasitics -placement
set arrivals [lmap leaf $leaves { get_property [get_pins [[lindex $leaf 0] getName]/A] arrival_max_rise }]
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set window [setting LEAF_WINDOW]
set leaves [lmap leaf $leaves arrival $arrivals { expr {abs($arrival - $median) <= $window ? $leaf : [continue]} }]
puts [format "cts: %d leaf buffers within %s ps of the median input arrival %.1f ps" [llength $leaves] $window $median]

# Give each SRAM a buffer beside the nearest leaf buffer
# The new buffer copies the leaf buffer and shares its input, so the SRAM is clocked with the
# flops around it. Hung on the leaf net itself, its 25 fF pin would slow the flops of that leaf.
set count 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set best $inst
      set distance $here
    }
  }
  set master [$best getMaster]
  set input_net [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s (%s) beside %s, %.1f um away" [[$pin getInst] getName] \
    [$buffer getName] [$master getName] [$best getName] [microns $distance]]
  incr count
}

# Hang the spare flops on the leaves of their neighbours
set spare_leaves [hang_spare_flops $spare_flops]

# Legalize the tree buffers
detailed_placement

# Find the strap pairs, each a VDD and a VSS strap side by side
proc straps {net} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne [setting MAX_ROUTING_LAYER]} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $found
}
set reach [dbu [expr {[setting STRAP_WIDTH] + [setting STRAP_SPACING]}]]
set pairs {}
foreach power [straps [$block findNet VDD]] {
  lassign $power power_x power_bottom power_top
  foreach ground [straps [$block findNet VSS]] {
    lassign $ground ground_x ground_bottom ground_top
    if {abs($power_x - $ground_x) <= $reach} {
      lappend pairs [list [expr {($power_x + $ground_x) / 2}] \
        [expr {max($power_bottom, $ground_bottom)}] [expr {min($power_top, $ground_top)}]]
    }
  }
}

# Set each clock buffer on the nearest strap pair of its stretch of row
# Clock buffers draw more current than any other cell, and the rails beside a macro halo run up to
# 5.6 um from the last strap, fed from one end only, where one SRAM clock buffer took VSS past its
# drop limit. A buffer stays in its own stretch of row.
set moves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set center [expr {$x + $width / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $center < [$box xMin] || $center > [$box xMax]} continue
    foreach pair $pairs {
      lassign $pair pair_x pair_bottom pair_top
      if {$pair_x < [$box xMin] + $width / 2 || $pair_x > [$box xMax] - $width / 2} continue
      if {$y < $pair_bottom || $y + [$box dy] > $pair_top} continue
      if {$best eq "" || abs($pair_x - $center) < abs($best - $center)} {
        set best $pair_x
      }
    }
  }
  if {$best ne ""} {
    $inst setLocation [expr {$best - $width / 2}] $y
    lappend moves [microns [expr {abs($best - $center)}]]
  }
}
puts [format "cts: %d clock buffers set on strap pairs, moved %.2f um at most" [llength $moves] \
  [tcl::mathfunc::max 0 {*}$moves]]
detailed_placement

# Time both modes at both corners on the built tree
add_corners
read_constraints_on_tree
estimate_parasitics -placement

# Strengthen the leaves that spare flops overload
if {[strengthen_spare_leaves [dict values $spare_leaves] [setting SPARE_LEAF_SLEW] [setting SPARE_LEAF_BUFFER]]} {
  detailed_placement
  estimate_parasitics -placement
}

# Repair limits, setup and hold
# Setup is repaired in the functional mode, hold in both modes at both corners.
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose
global_connect

# Report the tree and both modes at both corners
estimate_parasitics -placement
report_stage 4_cts

write_stage 4_cts
