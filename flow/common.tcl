# Layout steps of both levels

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "the flow setting $name is not given"
  }
  return [string trim $::env($name)]
}

set level [setting LEVEL]
set results [file join [setting BUILD] $level]

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Read the cells of one corner
# Each level lists its own files in corner_libraries.
proc read_libraries {{corner SS}} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# Read the functional constraints as sign-off reads them
# The make include may name a file of the layout tool's own settings, which goes in with them.
proc read_constraints {} {
  set_mode func
  read_checked_sdc [setting SDC_FUNC]
  source flow/parasitics.tcl
  if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
    source $::env(LAYOUT_TOOL_TCL)
  }
  set_dont_use [setting DONT_USE]
  foreach pattern [setting KEEP_NAMES] {
    set_dont_touch [get_nets -quiet $pattern]
  }
}

# Add the shift mode beside the functional one
# Each mode gets a scene of its own at SS, so that hold repair sees the chain paths with scan_en high and the
# functional paths with it low. The wire RC is set again for the new scene.
proc add_shift_mode {} {
  define_scene func -mode func -liberty [corner_libraries]
  read_checked_sdc -mode shift [setting SDC_SHIFT]
  define_scene shift -mode shift -liberty [corner_libraries]
  source flow/parasitics.tcl
}

# Read the technology, the cells and the synthesized netlist
proc read_netlist {} {
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::results/1_synth.v
  link_design [setting TOP]
}

# Define a scene for each mode at SS and FF
proc define_corner_scenes {} {
  read_libraries FF
  define_scene func_SS -mode func -liberty [corner_libraries SS]
  define_scene func_FF -mode func -liberty [corner_libraries FF]
  read_checked_sdc -mode shift [setting SDC_SHIFT]
  define_scene shift_SS -mode shift -liberty [corner_libraries SS]
  define_scene shift_FF -mode shift -liberty [corner_libraries FF]
  source flow/parasitics.tcl
}

# Stop on a supply pin that is on no net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "wrote $::results/$name.odb and .def"
}

# Write a routed layout's DEF and its netlist without taps and fillers
proc write_routed {name} {
  write_def $::results/$name.def
  write_verilog -remove_cells [concat [setting TAP_CELL] [setting FILL_CELLS]] $::results/$name.v
  puts "wrote $::results/$name.def and .v"
}

# Swap a plain flop for the scan flop of its size and flavor
# D, CLK and QN carry over, and SE joins the scan enable. SI stays open until the chains are stitched. Any other
# cell is left as it is, and the count of swapped flops is returned.
proc swap_for_scan_flop {inst scan_enable} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavor]} {
    return 0
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [ord::get_db_block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  return 1
}

# Route the global routes, check antennas and fill the rows
proc route_in_detail {} {
  detailed_route -output_drc $::results/5_route_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1

  # Check antennas
  # ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing.
  set antennas [check_antennas -report_file $::results/5_route_antenna.rpt]
  puts "route: $antennas antenna violations"

  # Fill the rows
  filler_placement [setting FILL_CELLS]
  global_connect
  check_placement -verbose
}

# Name a cell's footprint
# The kit draws each flavor of a cell alike but for its implant layer, so a change of flavor keeps the footprint.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

# Record the master and place of every cell before an ECO repair
proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Lock the cells that keep their footprint and place since the repair began
# Legalizing then moves only new and resized cells.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Unroute every net with a new or moved pin
# The router then routes them again from fresh guides when the incremental session ends.
proc unroute_changed_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
}

# Legalize the new and resized cells alone
proc place_changed_cells {before} {
  set locked [lock_unchanged $before]
  detailed_placement
  unlock $locked
}

# Route the nets of new, moved and resized cells again and fill the rows
# This ends the incremental routing session that the caller began.
proc route_changed_cells {before stage} {
  unroute_changed_nets $before
  global_route -end_incremental -congestion_report_file $::results/${stage}_congestion.rpt
  detailed_route -output_drc $::results/${stage}_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] -verbose 1
  filler_placement [setting FILL_CELLS]
  global_connect
  check_placement -verbose
}

# Give the clock port that a net reaches upright through buffers, inverters and clock gates, and whether a gate
# lies on the way, or nothing
# A net behind an odd count of inverters, or driven by any other cell, gives nothing.
proc clock_root {net} {
  set upright 1
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|ICG)} [[$driver getMaster] getName] kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      set upright [expr {!$upright}]
    }
    if {$kind eq "ICG"} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  expr {$upright ? [list [[lindex [$net getBTerms] 0] getName] $gated] : ""}
}

# Tell whether a pin is the clock pin of a functional register
proc functional_clock_pin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
    ![string match spare_* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# List the functional clock pins by clock port, each with its place and the cost of its net
# A net behind a clock gate costs SPARE_LEAF_GATED_PENALTY um, so that spare flops take free-running leaves where
# they can.
proc functional_clock_points {} {
  set found [dict create]
  set penalty [dbu [setting SPARE_LEAF_GATED_PENALTY]]
  foreach net [[ord::get_db_block] getNets] {
    set points {}
    foreach iterm [$net getITerms] {
      if {[functional_clock_pin $iterm]} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {![llength $points]} continue
    set root [clock_root $net]
    if {$root ne ""} {
      lassign $root port gated
      dict lappend found $port [list $net [expr {$gated ? $penalty : 0}] $points]
    }
  }
  return $found
}

# Give the distance from a point to the nearest functional register of a clock, and that register's place
# Leaves whose cost is the reach or more are passed over. With no such register the distance is inf.
proc nearest_register {registers port x y reach} {
  set nearest inf
  set target ""
  if {[dict exists $registers $port]} {
    foreach leaf [dict get $registers $port] {
      lassign $leaf net cost points
      if {$cost >= $reach} continue
      foreach point $points {
        set here [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$here < $nearest} {
          set nearest $here
          set target $point
        }
      }
    }
  }
  list $nearest $target
}

# List the centres of the placed cells that are not spares, and each spare cell with its centre
proc cell_centres {} {
  set cells {}
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match spare_* [$inst getName]]} {
      lappend spares [list $inst $point]
    } else {
      lappend cells $point
    }
  }
  list $cells $spares
}

# Pull the spare flops that no leaf can reach toward the registers of their clock
# A spare flop with no functional register of its clock within SPARE_LEAF_REACH um steps toward the nearest one,
# 1 um at a time, until it lies SPARE_LEAF_PULL um closer than that, as long as every cell that has no other spare
# flop within SPARE_REACH um keeps this one SPARE_PULL_MARGIN um inside reach. The flops move one after another,
# each against the others' new places. The caller legalizes them.
proc pull_spare_flops {} {
  set registers [functional_clock_points]
  set leaf_reach [dbu [setting SPARE_LEAF_REACH]]
  set goal [expr {$leaf_reach - [dbu [setting SPARE_LEAF_PULL]]}]
  set reach [expr {[dbu [setting SPARE_REACH]] - [dbu 1]}]
  set step [dbu 1]
  set margin [dbu [setting SPARE_PULL_MARGIN]]

  # Collect the cells and the spare flops
  lassign [cell_centres] cells spares
  set flops [dict create]
  foreach spare $spares {
    set inst [lindex $spare 0]
    if {[[$inst getMaster] isSequential]} {
      dict set flops [$inst getName] $spare
    }
  }

  # Pull each far flop
  set moved 0
  set left 0
  dict for {name flop} $flops {
    lassign $flop inst point
    lassign $point x y
    set port [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
    lassign [nearest_register $registers $port $x $y $leaf_reach] nearest target
    if {$nearest <= $leaf_reach || $target eq ""} continue

    # Find the cells that only this flop reaches
    # Cells a little beyond reach count too, and all must stay a margin inside it, so that the cells that repair
    # adds later beside them still find the flop.
    set held {}
    foreach cell $cells {
      lassign $cell cell_x cell_y
      if {hypot($cell_x - $x, $cell_y - $y) > $reach + $margin} continue
      set other 0
      dict for {other_name other_flop} $flops {
        if {$other_name eq $name} continue
        lassign [lindex $other_flop 1] other_x other_y
        if {hypot($cell_x - $other_x, $cell_y - $other_y) <= $reach} {
          set other 1
          break
        }
      }
      if {!$other} {
        lappend held $cell
      }
    }

    # Step toward the target while they stay in reach
    lassign $target target_x target_y
    set start_x $x
    set start_y $y
    while {abs($target_x - $x) + abs($target_y - $y) > $goal} {
      set length [expr {hypot($target_x - $x, $target_y - $y)}]
      set next_x [expr {$x + ($target_x - $x) * $step / $length}]
      set next_y [expr {$y + ($target_y - $y) * $step / $length}]
      set fits 1
      foreach cell $held {
        if {hypot([lindex $cell 0] - $next_x, [lindex $cell 1] - $next_y) > $reach - $margin} {
          set fits 0
          break
        }
      }
      if {!$fits} break
      set x $next_x
      set y $next_y
    }
    if {$x == $start_x && $y == $start_y} {
      incr left
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {round($x) - [$box getDX] / 2}] [expr {round($y) - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    dict set flops $name [list $inst [list $x $y]]
    incr moved
    if {abs($target_x - $x) + abs($target_y - $y) > $leaf_reach} {
      incr left
    }
  }
  puts "spares: $moved spare flops pulled toward the registers of their clock, $left still beyond reach of one"
  return $moved
}

# Take the spare flops that a leaf can reach off their clock nets and return them
# The tree builder then clusters the functional registers alone. A spare flop counts as in reach when a functional
# register of its clock lies within SPARE_LEAF_REACH um, on a gated net only where the gate's penalty is below that.
# Beyond that the wire from a leaf would break the clock slew limit, so such a flop stays on its net and the tree
# builder gives it a leaf.
proc unclock_spare_flops {} {
  set registers [functional_clock_points]
  set reach [dbu [setting SPARE_LEAF_REACH]]
  set flops {}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set root [clock_root $net]
    if {$root eq "" || [lindex $root 1]} {
      error "spare flop [$inst getName] is not on a free-running clock"
    }
    set port [lindex $root 0]
    lassign [$pin getAvgXY] found x y
    set nearest [lindex [nearest_register $registers $port $x $y $reach] 0]
    if {$nearest > $reach} {
      lappend kept [$inst getName]
      continue
    }
    lappend flops [list $inst $port]
    $pin disconnect
  }
  puts "spares: [llength $flops] spare flops taken off their clock nets, [llength $kept] beyond reach of a register left on them"
  foreach name $kept {
    puts "spares: $name has no functional register of its clock within [setting SPARE_LEAF_REACH] um"
  }
  return $flops
}

# Hang each spare flop on a nearby leaf of its own clock
# A leaf is a clock net that drives functional registers. The flop takes the leaf whose nearest register lies
# closest to it, so it is clocked like its neighbours. Spare flops at the edges and in channels all find the same
# few leaves, whose drivers then can't keep the clock slew, so each spare flop already on a leaf counts as
# SPARE_LEAF_PENALTY um of extra distance, and no leaf takes more than SPARE_LEAF_MOST. Nearer flops choose first.
# The chosen nets are returned by flop name.
proc hang_spare_flops {flops} {
  set leaves [functional_clock_points]

  # Measure each flop's cost to each leaf of its clock
  set choices {}
  foreach flop $flops {
    lassign $flop inst port
    if {![dict exists $leaves $port]} {
      error "no leaf of $port for spare flop [$inst getName]"
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set costs {}
    foreach leaf [dict get $leaves $port] {
      lassign $leaf net cost points
      set nearest inf
      foreach point $points {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      lappend costs [list $net [expr {$cost + $nearest}] $nearest]
    }
    set costs [lsort -real -index 1 $costs]
    lappend choices [list $inst [lindex $costs 0 1] $costs]
  }

  # Give each flop its cheapest leaf within reach, nearest flops first
  # Where every leaf in reach is full, the cheapest of them takes one more, because a leaf farther off would put
  # the flop at the end of a wire that breaks the slew limit.
  set penalty [dbu [setting SPARE_LEAF_PENALTY]]
  set most [setting SPARE_LEAF_MOST]
  set reach [dbu [setting SPARE_LEAF_REACH]]
  set taken [dict create]
  set chosen [dict create]
  set farthest 0
  foreach choice [lsort -real -index 1 $choices] {
    lassign $choice inst cheapest costs
    set best ""
    set best_cost inf
    set full ""
    set full_cost inf
    foreach candidate $costs {
      lassign $candidate net cost distance
      if {$distance > $reach} continue
      set count [expr {[dict exists $taken $net] ? [dict get $taken $net] : 0}]
      set here [expr {$cost + $penalty * $count}]
      if {$count < $most && $here < $best_cost} {
        set best [list $net $distance]
        set best_cost $here
      } elseif {$count >= $most && $here < $full_cost} {
        set full [list $net $distance]
        set full_cost $here
      }
    }
    if {$best eq ""} {
      set best $full
    }
    if {$best eq ""} {
      error "no leaf within reach of spare flop [$inst getName]"
    }
    lassign $best best best_distance
    [$inst findITerm CLK] connect $best
    dict incr taken $best
    dict set chosen [$inst getName] $best
    set farthest [expr {max($farthest, $best_distance)}]
  }
  if {[dict size $chosen]} {
    puts [format "spares: %d spare flops hung on %d leaves, at most %d on one, at most %.1f um from a register of the leaf" \
      [dict size $chosen] [dict size $taken] [tcl::mathfunc::max {*}[dict values $taken]] [microns $farthest]]
  }
  return $chosen
}
# Give the leaves that carry spare flops the strongest tree buffer where their slew is over the limit
# A spare flop far out on a leaf adds its wire to the leaf driver's load. Returns the count of drivers changed.
proc strengthen_spare_leaves {nets max_slew strongest} {
  set master [[ord::get_db] findMaster $strongest]
  set changed 0
  foreach net [lsort -unique $nets] {
    set worst 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
      }
    }
    if {$worst <= $max_slew || [$driver getMaster] eq $master} continue
    puts [format "spares: %s slew %.1f ps, %s becomes %s" [$net getName] $worst [$driver getName] $strongest]
    $driver swapMaster $master
    incr changed
  }
  puts "spares: $changed leaf drivers strengthened"
  return $changed
}
