# Top clock trees

source flow/elgafar_lpm/read_design.tcl
source flow/elgafar_lpm/clock_report.tcl
source flow/elgafar_lpm/hold_repair.tcl
read_stage 3_place
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the replica clock pins
# Pins of one column share an x, and the spine lies between the two rows of pins.
set replica_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm clk_core] getBBox]
  dict set replica_pins [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set columns [lsort -integer -unique [lmap point [dict values $replica_pins] { lindex $point 0 }]]
set pin_rows [lsort -integer -unique [lmap point [dict values $replica_pins] { lindex $point 1 }]]
if {[dict size $replica_pins] != 8 || [llength $columns] != 4 || [llength $pin_rows] != 2} {
  error "expected replica clock pins in 4 columns and 2 rows, found [llength $columns] and [llength $pin_rows]"
}
lassign $pin_rows south_pin north_pin
set spine_middle [expr {($south_pin + $north_pin) / 2}]
set center [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
puts [format "cts: replica clock pins in columns %s um, spine middle at %.3f um, tree centre at %.3f um" \
  [join [lmap x $columns { format %.3f [microns $x] }] ", "] [microns $spine_middle] [microns $center]]

# Place one clock cell at a point and return its output net
# The point is snapped to a site and a row, whose orientation the cell takes. A cell in the APB region joins its
# group, because the region keeps other cells out.
set apb_group [$block findGroup apb_block]
set apb_box [[lindex [[$apb_group getRegion] getBoundaries] 0] getBox]
set tree_cells {}
set tree_nets {}
proc add_clock_cell {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + round(double($x - [$master getWidth] / 2 - [$core xMin]) / $::site_width) * $::site_width}]
  set y [expr {[$core yMin] + int(double($y - [$core yMin]) / $::row_height) * $::row_height}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
      break
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$x >= [$::apb_box xMin] && $x < [$::apb_box xMax] && $y >= [$::apb_box yMin] && $y < [$::apb_box yMax]} {
    $::apb_group addInst $inst
  }
  lappend ::tree_cells $inst
  lappend ::tree_nets $output
  return $output
}

# Count the repeaters that a wire of a given length needs
proc repeater_count {length} {
  expr {max(1, int(ceil(double($length) / [dbu [setting CLOCK_TRUNK_STEP]])))}
}

# Run a repeated wire along a path of corner points and return the net at its far end
# The repeaters stand at equal steps, the last one at the end point. A count of 0 takes the fewest that keep each
# step within CLOCK_TRUNK_STEP.
proc add_clock_line {name input points {count 0}} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  if {$count == 0} {
    set count [repeater_count $length]
  }
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {double($length) * $index / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$left <= $leg || $b eq [lindex $points end]} {
        set share [expr {$leg ? $left / $leg : 0}]
        set x [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}]
        set y [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]
        break
      }
      set left [expr {$left - $leg}]
    }
    set net [add_clock_cell ${name}_$index [setting CLOCK_TREE_CELL] $x $y $net]
  }
  return $net
}

# Count the H-tree's repeaters from the root to a column node
# Every branch of one level has the same length, so the first branch of each level stands for all.
set htree_depth 0
set branch_columns $columns
set branch_from $center
while {[llength $branch_columns] > 1} {
  set branch_columns [lrange $branch_columns 0 [expr {[llength $branch_columns] / 2 - 1}]]
  set middle [expr {([lindex $branch_columns 0] + [lindex $branch_columns end]) / 2}]
  incr htree_depth [repeater_count [expr {abs($middle - $branch_from)}]]
  set branch_from $middle
}

# Lay the trunk from the port to the middle of the spine
# It runs north beside the port up the die edge strip, then east along the spine. Its first repeater stands in the
# lowest row, straight above the port. The repeaters are inverters, which are faster than buffers. The trunk takes
# one more where needed, so that the count up to each column node is even and the replica pins see the clock upright.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_points [list [list $port_x [$core yMin]] [list $port_x $spine_middle] [list $center $spine_middle]]
set trunk_count [repeater_count [expr {abs($spine_middle - [$core yMin]) + abs($center - $port_x)}]]
if {($trunk_count + $htree_depth) % 2 == 0} {
  incr trunk_count
}
set trunk_start [add_clock_cell clock_trunk_0 [setting CLOCK_TREE_CELL] $port_x [$core yMin] $port_net]
set root_net [add_clock_line clock_trunk $trunk_start $trunk_points $trunk_count]
set trunk_nets [concat [list $port_net] $tree_nets]
puts "cts: trunk of [expr {$trunk_count + 1}] repeaters, H-tree of $htree_depth repeaters to each column node"

# Build the H-tree along the spine
# Each branch splits its columns in halves and runs to the middle of each half, so every column node lies at the
# same wire length from the root.
proc add_clock_branch {name input from columns} {
  if {[llength $columns] == 1} {
    return [list [lindex $columns 0] $input]
  }
  set half [expr {[llength $columns] / 2}]
  set nodes {}
  foreach part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] side {w e} {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set net [add_clock_line ${name}$side $input [list [list $from $::spine_middle] [list $middle $::spine_middle]]]
    lappend nodes {*}[add_clock_branch ${name}$side $net $middle $part]
  }
  return $nodes
}
set column_nets [add_clock_branch clock_htree_ $root_net $center $columns]

# Drive each replica pin and each group of the top's flops from its column node
# A column node drives its north and south replica pins straight, at equal wire length. The top's flops are split
# by the nearest column into those on the spine and those at the die's north and south edges and in the channels,
# and each group gets a tap buffer beside its column node.
set taps [dict create]
dict for {column net} $column_nets {
  set number [lsearch $columns $column]
  dict for {name point} $replica_pins {
    if {[lindex $point 0] == $column} {
      [[$block findInst $name] findITerm clk_core] connect $net
    }
  }
  foreach group {spine north south} offset {-4 4 8} {
    dict set taps $number,$group [add_clock_cell clock_tap_${number}_$group [setting CLOCK_TAP_CELL] \
      [expr {$column + [dbu $offset]}] $spine_middle $net]
  }
}

# Move the top's clk_core flops onto the taps
set moved 0
set flop_taps [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $tree_cells $inst] >= 0} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  foreach column $columns number [lsearch -all $columns *] {
    if {abs($x - $column) < abs($x - [lindex $columns $nearest])} {
      set nearest $number
    }
  }
  set group [expr {$y > $north_pin ? "north" : $y < $south_pin ? "south" : "spine"}]
  $iterm disconnect
  $iterm connect [dict get $taps $nearest,$group]
  dict set flop_taps [string map {\\ ""} [$inst getName]] $nearest,$group
  incr moved
}
puts "cts: $moved flops of the top moved to [dict size $taps] taps"

# Add spare groups where the trunk put cells beyond reach
# A new spare flop takes the tap or pclk net of the nearest flop, so the leaf trees built below take it in too.
source flow/elgafar_lpm/spare_groups.tcl
add_spares_in_reach spare_tree
dict for {key net} $taps {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set flop_taps [string map {\\ ""} [[$iterm getInst] getName]] $key
    }
  }
  puts "cts: tap $key drives [expr {[llength [$net getITerms]] - 1}] flops"
}

# Legalize the tree's cells and hold them
global_connect
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
puts "cts: [llength $tree_cells] trunk, H-tree and tap cells placed"

# Route the trunk and the H-tree on double spacing
# The width tables of M6 and M7 allow no double width (0.064 um), and the router draws such a rule at the default
# width. The next width they allow (0.16 um) made the tree about 55 ps slower through its capacitance, so the rule
# keeps the default width. Clock nets that reach no register or macro pin take the upper signal layers, where the
# H-tree also runs over the replicas.
create_ndr -name clock_trunk -spacing *2
foreach net [concat $trunk_nets $tree_nets] {
  if {[string match clock_tap_* [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]

# Pull the far spare flops toward the registers
if {[pull_spare_flops]} {
  detailed_placement
}

# Take the spare flops off the taps and pclk for the tree builder
set spare_flops [unclock_spare_flops]

# Build the leaf trees below the taps and the pclk tree
# Only the listed nets get a tree. The pclk clock gates' outputs are listed too, because a gated net that is left
# out gets no tree.
set leaf_nets [lmap net [dict values $taps] { $net getName }]
lappend leaf_nets [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $leaf_nets -buf_list [setting CTS_BUFFERS] -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER]

# Hang the spare flops on the leaves of their neighbours
# A spare flop on a tap's leaf counts with that tap's flops when the taps are delayed below.
set spare_leaves [hang_spare_flops $spare_flops]
dict for {name net} $spare_leaves {
  foreach iterm [$net getITerms] {
    set other [string map {\\ ""} [[$iterm getInst] getName]]
    if {[functional_clock_pin $iterm] && [dict exists $flop_taps $other]} {
      dict set flop_taps $name [dict get $flop_taps $other]
      break
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Strengthen the leaves that spare flops overload
# The taps are delayed below on the strengthened leaves.
if {[strengthen_spare_leaves [dict values $spare_leaves] [setting SPARE_LEAF_SLEW] [setting SPARE_LEAF_BUFFER]]} {
  detailed_placement
  estimate_parasitics -placement
}

# Measure a clock pin's latency, midway between early and late
proc clock_latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Measure the mean latency of each tap's flops
proc tap_latencies {} {
  set found [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::flop_taps $name]} {
      dict lappend found [dict get $::flop_taps $name] [clock_latency $pin]
    }
  }
  dict map {key values} $found { mean $values }
}

# Measure the tree at the replica pins
set pin_latencies {}
set internals {}
dict for {name point} $replica_pins {
  set pin [get_pins $name/clk_core]
  lappend pin_latencies [clock_latency $pin]
  lappend internals [replica_internal_latency [lindex [setting MACRO_LIBS] 0] [get_property $pin slew_max_rise]]
  puts [format "cts: %s clock pin at %.1f ps, flops at %.1f ps" $name [lindex $pin_latencies end] \
    [expr {[lindex $pin_latencies end] + [lindex $internals end]}]]
}
set internal [mean $internals]
set target [expr {[mean $pin_latencies] + $internal}]
puts [format "cts: replica pins %.1f to %.1f ps, spread %.1f ps; replica internal latency %.1f ps; flop target %.1f ps" \
  [tcl::mathfunc::min {*}$pin_latencies] [tcl::mathfunc::max {*}$pin_latencies] \
  [expr {[tcl::mathfunc::max {*}$pin_latencies] - [tcl::mathfunc::min {*}$pin_latencies]}] $internal $target]

# Collect the buffers of the tree below a clock net, behind its clock gates too
proc tree_buffers {net} {
  set found {}
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* $master]} {
        lappend found $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Give cells the masters of another flavor and return the cells changed
proc swap_flavor {insts from to} {
  set changed {}
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {![string match *_$from $name]} continue
    $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    lappend changed $inst
  }
  return $changed
}

# Give the LVT masters back to the cells whose loads see a slew over a limit, and return the cells kept
proc keep_sharp {insts limit} {
  set kept {}
  foreach inst $insts {
    set worst 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
      }
    }
    if {$worst > $limit} {
      swap_flavor [list $inst] R L
    } else {
      lappend kept $inst
    }
  }
  return $kept
}

# Build the early taps' leaf trees of RVT cells
# A tap buffer and its leaf tree take their RVT twins, which leak about a seventh as much, where the tap's flops
# then still reach the target no later than LEAF_RVT_LATE. A cell whose loads would see a slew over LEAF_RVT_SLEW
# keeps its LVT master. The delay chain added below makes up the rest, and late taps keep their LVT trees.
set slew_limit [setting LEAF_RVT_SLEW]
set rvt_cells 0
dict for {key net} $taps {
  set tap [[$net getFirstOutput] getInst]
  set changed [swap_flavor [concat [list $tap] [tree_buffers $net]] L R]
  estimate_parasitics -placement
  set changed [keep_sharp $changed $slew_limit]
  estimate_parasitics -placement
  set late [expr {[dict get [tap_latencies] $key] - $target}]
  if {$late > [setting LEAF_RVT_LATE]} {
    swap_flavor $changed R L
    puts [format "cts: tap %s keeps LVT, with RVT it was %+.1f ps from the target" $key $late]
  } else {
    puts [format "cts: tap %s takes RVT in %d cells, %+.1f ps from the target" $key [llength $changed] $late]
    incr rvt_cells [llength $changed]
  }
}

# Build the pclk tree of RVT cells
# pclk has no latency target, and its 10 ns period leaves wide margin.
set changed [swap_flavor [tree_buffers [[$block findBTerm pclk] getNet]] L R]
estimate_parasitics -placement
set changed [keep_sharp $changed $slew_limit]
estimate_parasitics -placement
puts "cts: $rvt_cells clk_core tap and leaf cells and [llength $changed] pclk tree cells take RVT"

# Delay each tap to the flop target
# Buffers go in one at a time ahead of the tap buffer, until the mean latency of the tap's flops is within half a
# buffer's delay of the target. The tap buffer keeps driving the leaf tree, whose root can lie far off at the die
# edge. A tap that is already late is reported and left as it is.
set delay_cells 0
dict for {key latency} [tap_latencies] {
  set tap [[[dict get $taps $key] getFirstOutput] getInst]
  set box [$tap getBBox]
  set name clock_delay_[string map {, _} $key]
  set step 0
  while {$target - $latency > $step / 2} {
    insert_buffer -buffer_cell [setting CLOCK_DELAY_BUFFER] -load_pins [get_pins [$tap getName]/A] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $name -net_name $name
    incr delay_cells
    estimate_parasitics -placement
    set before $latency
    set latency [dict get [tap_latencies] $key]
    set step [expr {$latency - $before}]
  }
  puts [format "cts: tap %s at %.1f ps, %+.1f ps from the target" $key $latency [expr {$latency - $target}]]
}
puts "cts: $delay_cells delay buffers added"
detailed_placement
set_dont_touch [lmap inst $tree_cells { $inst getName }]
set_dont_touch [lmap inst [$block getInsts] { expr {[string match clock_delay_* [$inst getName]] ? [$inst getName] : [continue]} }]

# Time the built tree in both modes at SS and FF
# The port budgets now count from the registers' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
add_corner_scenes
estimate_parasitics -placement

# Find the nets that a crossing into pclk shares with a pclk path
# A pclk register that loads a crossing's word through a mux (the mirror's copies) has one net into D for both paths.
# Its feedback needs 300 ps of hold at FF, while the crossing has no hold check and is bounded by its maximum delay,
# so delay cells on that net land on the crossing too. On layout R11 800 ps of them made the mirror's copy of the
# error location the worst setup path. A net counts when paths from both clocks pass it on their way to a pclk
# register's D pin.

# Collect the nets on paths from the given output pins, up to the next register or block
proc nets_ahead {iterms} {
  set found [dict create]
  set queue [lmap iterm $iterms { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isSequential]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Mark the nets that each clock's registers and the replicas reach
set register_outputs [dict create clk_core {} pclk {}]
set pclk_inputs {}
foreach clock {clk_core pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      error "register [get_full_name $cell] is not in the layout"
    }
    dict lappend register_outputs $clock {*}[lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {$clock eq "pclk" && [$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
      lappend pclk_inputs [[$inst findITerm D] getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend register_outputs clk_core {*}[lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  }
}
set from_core [nets_ahead [dict get $register_outputs clk_core]]
set from_pclk [nets_ahead [dict get $register_outputs pclk]]

# Walk back from the pclk registers' D pins over nets that both clocks reach
set shared [dict create]
set queue $pclk_inputs
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  if {[dict exists $shared $net] || ![dict exists $from_core $net] || ![dict exists $from_pclk $net]} continue
  dict set shared $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend queue [$input getNet]
    }
  }
}

# Take placement's hold cells off these nets
# Each hold cell's loads move to its input net, and its output net goes with it.
set removed 0
foreach net [dict keys $shared] {
  if {![dict exists $shared $net]} continue
  set hold_cells [lmap load [$net getITerms] {
    expr {[$load isInputSignal] && [string match hold* [[$load getInst] getName]] ? [$load getInst] : [continue]}
  }]
  while {[llength $hold_cells]} {
    set hold_cells [lassign $hold_cells inst]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $net
      if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        lappend hold_cells [$iterm getInst]
      }
    }
    dict unset shared $output
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

# Keep repair off them
# The flag stays in the database, so the later stages' repairs leave these nets alone too.
dict for {net _} $shared {
  $net setDoNotTouch 1
}
puts "cts: [dict size $shared] nets carry a crossing and a pclk path into pclk registers; $removed hold cells taken off them"
estimate_parasitics -placement

# Repair slew and load, then setup and hold
repair_design
detailed_placement
repair_timing -setup
detailed_placement
repair_hold_cells

# Add spare groups where the leaf trees and hold repair put cells beyond reach
# The new spare flops hang on the leaves of their nearest flops, and their chain hops need repair of their own.
if {[add_spares_in_reach spare_leaf]} {
  estimate_parasitics -placement
  repair_design
  repair_hold_cells
}
check_placement -verbose
global_connect
check_supplies

# Report the clock trees
report_clock_trees 4_cts

# Report timing in both modes at SS and FF
source flow/report_modes.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 4_cts

write_stage 4_cts
