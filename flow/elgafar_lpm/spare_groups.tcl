# Spare group procedures

# Read the group's cells
set spare_masters {}
set group_area 0
set group_width 0
foreach name [concat [setting SPARE_CELLS] [setting TIE_LOW]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name for the spare groups"
  }
  lappend spare_masters $master
  set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set group_width [expr {$group_width + [microns [$master getWidth]]}]
}
set tie_master [lindex $spare_masters end]
set spare_masters [lrange $spare_masters 0 end-1]

# Build one group of spare cells at a point, on a clock net and a scan enable net
# Inputs are tied low and outputs left open. The gates are kept from repair, but the flop is not, because the clock
# tree must be able to drive it. Its scan input is left for the chain.
proc add_spare_group {name x y clock scan_enable} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  set x [expr {[$core xMin] + (($x - [dbu $::group_width] / 2 - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
      break
    }
  }
  set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm connect $low
    }
  }
  set members [list $tie]
  set flop ""
  foreach master $::spare_masters {
    set inst [odb::dbInst_create $block $master ${name}_[string tolower [lindex [split [$master getName] _] 0]]_[llength $members]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK {$iterm connect $clock}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $low}
      }
    }
    if {[$master isSequential]} {
      set flop $inst
    }
    lappend members $inst
  }
  set apb_group [$block findGroup apb_block]
  set box [[lindex [[$apb_group getRegion] getBoundaries] 0] getBox]
  set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
  foreach inst $members {
    if {$inside} {
      $apb_group addInst $inst
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  global_connect
  return $flop
}

# List the top's cells that lack a spare of some kind within reach
# Each kind of spare cell counts on its own, because a group's flop may have been pulled toward the registers.
proc uncovered_cells {} {
  set block [ord::get_db_block]
  set reach [dbu [setting SPARE_REACH]]
  set tile [expr {2 * $reach}]
  set tiles [dict create]
  set kinds {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set kind [regsub {x.*$} [[$inst getMaster] getName] {}]
    if {$kind eq "TIELO"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles [list $kind [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y]
    lappend kinds $kind
  }
  set kinds [lsort -unique $kinds]
  set uncovered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
        [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach kind $kinds {
      set covered 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list $kind [expr {$x / $tile + $dx}] [expr {$y / $tile + $dy}]]
          if {$covered || ![dict exists $tiles $key]} continue
          foreach point [dict get $tiles $key] {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
              set covered 1
              break
            }
          }
        }
      }
      if {!$covered} {
        lappend uncovered $inst
        break
      }
    }
  }
  return $uncovered
}

# Find where a flop's scan hop starts: its next flop's SI pin, or the first of the buffers that feed that pin alone
# A buffer counts only when it and every buffer after it drive one pin, so that no functional load is taken.
proc hop_start {inst} {
  set first [[$inst findITerm QN] getNet]
  foreach load [$first getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  foreach load [$first getITerms] {
    if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} continue
    set buffer [$load getInst]
    while {1} {
      set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} break
      set only [lindex $loads 0]
      if {[[$only getMTerm] getName] eq "SI"} {
        return $load
      }
      if {![regexp {^(BUF|HB)} [[[$only getInst] getMaster] getName]]} break
      set buffer [$only getInst]
    }
  }
  return ""
}

# Splice a spare flop into the chain right after the nearest flop on the same clock net, or on the net given
# The spare flop takes that flop's output, and the hop to the next chain flop, with the hold buffers that repair put
# on it, now starts at the spare flop. Both hops then stay as short as the distance between the two neighbours.
proc splice_spare_flop {flop {clock_net ""}} {
  set block [ord::get_db_block]
  if {$clock_net eq ""} {
    set clock_net [[$flop findITerm CLK] getNet]
  }
  set box [$flop getBBox]
  set best ""
  set best_distance 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set start [hop_start $inst]
    if {$start eq ""} continue
    set other [$inst getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $start
      set best_distance $distance
      set previous [[$inst findITerm QN] getNet]
    }
  }
  if {$best eq ""} {
    error "no chain flop on the clock of [$flop getName]"
  }
  set output [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $previous
  $best connect $output
}

# Tell whether a flop's clock comes from a port through buffers and inverters alone
proc ungated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Give a spare flop a leaf of its own, driven beside it from the input of its leaf's driver
proc own_spare_leaf {flop leaf} {
  set block [ord::get_db_block]
  set driver [[$leaf getFirstOutput] getInst]
  set name [$flop getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex [setting CTS_BUFFERS] 0]] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $net
  lassign [$flop getLocation] x y
  $buffer setOrient [$flop getOrient]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  if {[$flop getGroup] ne "NULL"} {
    [$flop getGroup] addInst $buffer
  }
  global_connect
}

# Add a spare group at a point and splice its flop into a chain
# The flop takes the clock net and scan enable of the nearest functional scan flop whose clock no gate stops, and
# joins the chain of the nearest flop on that net. Once the leaf trees stand, a flop more than SPARE_LEAF_REACH um
# from that scan flop steps toward it, 1 um at a time, while the point stays within SPARE_REACH less
# SPARE_PULL_MARGIN um. A flop that still can't reach it gets a leaf of its own, because a wire that long from the
# shared leaf broke the clock slew limit.
proc add_spare_group_near {name x y flops} {
  set nearest ""
  foreach inst $flops {
    if {[string match spare_* [$inst getName]]} continue
    set other [$inst getBBox]
    set distance [expr {abs([$other xMin] - $x) + abs([$other yMin] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set flop [add_spare_group $name $x $y $leaf [[$nearest findITerm SE] getNet]]
  if {![info exists ::clock_tree_built]} {
    splice_spare_flop $flop
    return
  }

  # Step the flop toward the scan flop
  set leaf_reach [dbu [setting SPARE_LEAF_REACH]]
  set goal [expr {$leaf_reach - [dbu [setting SPARE_LEAF_PULL]]}]
  set reach [expr {[dbu [setting SPARE_REACH]] - [dbu [setting SPARE_PULL_MARGIN]]}]
  set box [$nearest getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set box [$flop getBBox]
  set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($target_x - $flop_x) + abs($target_y - $flop_y) > $leaf_reach} {
    while {abs($target_x - $flop_x) + abs($target_y - $flop_y) > $goal} {
      set length [expr {hypot($target_x - $flop_x, $target_y - $flop_y)}]
      set next_x [expr {$flop_x + ($target_x - $flop_x) * [dbu 1] / $length}]
      set next_y [expr {$flop_y + ($target_y - $flop_y) * [dbu 1] / $length}]
      if {hypot($next_x - $x, $next_y - $y) > $reach} break
      set flop_x $next_x
      set flop_y $next_y
    }
    $flop setLocation [expr {round($flop_x) - [$box getDX] / 2}] [expr {round($flop_y) - [$box getDY] / 2}]
    set distance [expr {abs($target_x - $flop_x) + abs($target_y - $flop_y)}]
    if {$distance > $leaf_reach} {
      own_spare_leaf $flop $leaf
    }
    puts [format "spares: %s stands %.1f um from %s%s" [$flop getName] [microns $distance] [$nearest getName] \
      [expr {$distance > $leaf_reach ? ", beyond reach of its leaf, so it gets a leaf of its own" : ""}]]
  }
  splice_spare_flop $flop $leaf
}

# List the scan flops whose clock no gate stops
proc free_clock_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [ungated_clock $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Move a spare flop of a leaf without registers to a point that lacks only a spare flop
# Such a flop counts against the leaf rule already, so moving it costs nothing there, where a new group would add
# one more. The nearest one moves, 1 um at a time, until the point lies SPARE_REACH less SPARE_PULL_MARGIN um from
# it, as long as every cell that no other spare flop reaches stays as close as it was or within that distance.
# A locked flop stays. Returns whether one moved.
proc borrow_spare_flop {x y} {
  set reach [dbu [setting SPARE_REACH]]
  set inner [expr {$reach - [dbu [setting SPARE_PULL_MARGIN]]}]

  # Check that only the flop is missing, and list the flops on leaves without registers
  set kinds [dict create]
  set others {}
  set candidates {}
  lassign [cell_centres] cells spares
  foreach spare $spares {
    lassign $spare inst point
    set master [$inst getMaster]
    set kind [regsub {x.*$} [$master getName] {}]
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
      dict set kinds $kind 1
    }
    if {![$master isSequential]} continue
    lappend others [list $inst {*}$point]
    set alone 1
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[functional_clock_pin $iterm]} {
        set alone 0
        break
      }
    }
    if {$alone && [$inst getPlacementStatus] eq "PLACED"} {
      lappend candidates [list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] $inst {*}$point]
    }
  }
  foreach kind {NAND2 NOR2 INV AO22} {
    if {![dict exists $kinds $kind]} {
      return 0
    }
  }

  # Move the nearest flop that can reach the point
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance inst flop_x flop_y
    if {$distance > 3 * $reach} break
    set held {}
    foreach cell $cells {
      lassign $cell cell_x cell_y
      set here [expr {hypot($cell_x - $flop_x, $cell_y - $flop_y)}]
      if {$here > $reach} continue
      set other 0
      foreach flop $others {
        lassign $flop other_inst other_x other_y
        if {$other_inst ne $inst && hypot($cell_x - $other_x, $cell_y - $other_y) <= $reach} {
          set other 1
          break
        }
      }
      if {!$other} {
        lappend held [list $cell_x $cell_y [expr {max($here, $inner)}]]
      }
    }
    set start_x $flop_x
    set start_y $flop_y
    while {hypot($x - $flop_x, $y - $flop_y) > $inner} {
      set length [expr {hypot($x - $flop_x, $y - $flop_y)}]
      set next_x [expr {$flop_x + ($x - $flop_x) * [dbu 1] / $length}]
      set next_y [expr {$flop_y + ($y - $flop_y) * [dbu 1] / $length}]
      set fits 1
      foreach cell $held {
        lassign $cell cell_x cell_y limit
        if {hypot($cell_x - $next_x, $cell_y - $next_y) > $limit} {
          set fits 0
          break
        }
      }
      if {!$fits} break
      set flop_x $next_x
      set flop_y $next_y
    }
    if {hypot($x - $flop_x, $y - $flop_y) > $inner} continue
    set box [$inst getBBox]
    $inst setLocation [expr {round($flop_x) - [$box getDX] / 2}] [expr {round($flop_y) - [$box getDY] / 2}]
    puts [format "spares: %s moved %.1f um toward a cell that lacks a spare flop" [$inst getName] \
      [microns [expr {hypot($flop_x - $start_x, $flop_y - $start_y)}]]]
    return 1
  }
  return 0
}

# Give the first group number that is free under a prefix
# A stage that adds groups more than once, such as the ECO stage in each round, goes on from the last number.
proc next_spare_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)_" [$inst getName] -> number]} {
      set next [expr {max($next, $number + 1)}]
    }
  }
  return $next
}

# Add spare groups where later steps put cells beyond reach
# Where a cell lacks only a spare flop, a flop of a leaf without registers is moved to it if one can be. Otherwise
# each new group stands at an uncovered cell. Legalizing can push a cell out of reach again, so this is done a few
# rounds. The new groups' names start with the prefix.
proc add_spares_in_reach {prefix} {
  set flops [free_clock_flops]
  set first [next_spare_index $prefix]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set uncovered [uncovered_cells]
    if {![llength $uncovered]} break
    while {[llength $uncovered]} {
      set box [[lindex $uncovered 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![borrow_spare_flop $x $y]} {
        add_spare_group_near $prefix[expr {$first + $added}] $x $y $flops
        incr added
      }
      set uncovered [uncovered_cells]
    }
    detailed_placement
    check_placement -verbose
  }
  set uncovered [uncovered_cells]
  foreach inst [lrange $uncovered 0 9] {
    puts "spares: [$inst getName] has no full group within [setting SPARE_REACH] um"
  }
  puts "spares: $added groups added, [llength $uncovered] cells without a full group within reach"
  return $added
}

# Give the spare groups' share of the top's cell area
# Cell area counts every cell but the replicas, taps and fillers, as the spare check counts it.
proc spare_share {} {
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_[a-z]*\d+_} [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  expr {100.0 * $spare_area / $cell_area}
}

# Add spare groups until they hold their share of the top's cell area
# Each group goes to the 25 um tile with the most cells for each group already in it, beside the cell nearest the
# tile's centre of cells. The new groups' names start with the prefix.
proc add_spares_for_share {prefix} {
  set block [ord::get_db_block]
  set flops [free_clock_flops]
  set tile [dbu [setting SPARE_REACH]]
  set first [next_spare_index $prefix]
  set added 0
  while {[spare_share] < [setting SPARE_SHARE]} {
    set cells [dict create]
    set groups [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
      if {[regexp {^(spare_[a-z]*\d+)_} [$inst getName] -> group]} {
        dict set groups $key $group 1
      } else {
        dict lappend cells $key [list $x $y]
      }
    }
    set best ""
    set best_score 0.0
    dict for {key points} $cells {
      set score [expr {[llength $points] / double(1 + ([dict exists $groups $key] ? [dict size [dict get $groups $key]] : 0))}]
      if {$score > $best_score} {
        set best $key
        set best_score $score
      }
    }
    set points [dict get $cells $best]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set spot [lindex [lsort -real -index 2 [lmap point $points {
      list {*}$point [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    }]] 0]
    add_spare_group_near $prefix[expr {$first + $added}] [lindex $spot 0] [lindex $spot 1] $flops
    incr added
  }
  puts [format "spares: %d groups added for the share, which is now %.2f%% of cell area" $added [spare_share]]
  return $added
}
