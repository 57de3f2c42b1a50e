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

# List the top's cells that have no full spare group within reach
proc uncovered_cells {} {
  set block [ord::get_db_block]
  set reach [dbu [setting SPARE_REACH]]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[a-z]*\d+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set tile [expr {2 * $reach}]
  set tiles [dict create]
  dict for {group members} $groups {
    lassign [lindex $members 0] x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $members
  }
  set uncovered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$x / $tile + $dx}] [expr {$y / $tile + $dy}]]
        if {$covered || ![dict exists $tiles $key]} continue
        foreach members [dict get $tiles $key] {
          set far 0
          foreach member $members {
            lassign $member member_x member_y
            set far [expr {max($far, hypot($member_x - $x, $member_y - $y))}]
          }
          if {$far <= $reach} {
            set covered 1
            break
          }
        }
      }
    }
    if {!$covered} {
      lappend uncovered $inst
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

# Splice a spare flop into the chain right after the nearest flop on the same clock net
# The spare flop takes that flop's output, and the hop to the next chain flop, with the hold buffers that repair put
# on it, now starts at the spare flop. Both hops then stay as short as the distance between the two neighbours.
proc splice_spare_flop {flop} {
  set block [ord::get_db_block]
  set clock_net [[$flop findITerm CLK] getNet]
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

# Add spare groups where later steps put cells beyond reach
# Each new group stands at an uncovered cell. Its flop takes the clock net and scan enable of the nearest scan flop
# whose clock no gate stops, and joins the chain of the nearest flop on that net. Legalizing can push a cell out of
# reach again, so this is done a few rounds. The new groups' names start with the prefix.
proc add_spares_in_reach {prefix} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [ungated_clock $inst]} {
      lappend flops $inst
    }
  }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set uncovered [uncovered_cells]
    if {![llength $uncovered]} break
    while {[llength $uncovered]} {
      set box [[lindex $uncovered 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      foreach inst $flops {
        set other [$inst getBBox]
        set distance [expr {abs([$other xMin] - $x) + abs([$other yMin] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      splice_spare_flop [add_spare_group $prefix$added $x $y [[$nearest findITerm CLK] getNet] [[$nearest findITerm SE] getNet]]
      incr added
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
