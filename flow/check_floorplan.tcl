# Floorplan and scan check

source flow/[expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]/read_design.tcl
read_db [setting CHECK_DB]
puts "check: [setting CHECK_DB]"

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
# Report a failure, the first five of each kind in full
set failures {}
proc fail {message {kind ""}} {
  lappend ::failures $message
  if {$kind eq "" || [incr ::shown($kind)] <= 5} {
    puts "FAIL $message"
  }
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
proc area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
proc is_tap {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}}
}

# Tell whether a level has a setting
proc given {name} {
  expr {[info exists ::env($name)] && [string trim $::env($name)] ne ""}
}

# Check the utilization
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area $inst]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
if {[given UTILIZATION_TARGET]} {
  set target [setting UTILIZATION_TARGET]
  puts [format "check: utilization %.1f%% (target %s%%)" $utilization $target]
  if {abs($utilization - $target) > [setting UTILIZATION_TOLERANCE]} {
    fail [format "utilization %.1f%% is more than %s points from %s%%" $utilization [setting UTILIZATION_TOLERANCE] $target]
  }
} else {
  puts [format "check: utilization %.1f%%" $utilization]
}

# Check the keep-outs around the macros
set halo_x [dbu [setting MACRO_HALO_X]]
set halo_y [dbu [setting MACRO_HALO_Y]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]" keepout
    }
  }
}
puts "check: $intruders cells in macro keep-outs"

# Find the macros of each group
proc members {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst $::macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Tell which side of a macro its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set total [expr {$total + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  expr {$total / $count > $middle ? "east" : "west"}
}

# Check the macro orientations and order
foreach {group side} [expr {[given FRONT_TRIE_MACROS] ? {FRONT_TRIE_MACROS east BACK_TRIE_MACROS west} : {}}] {
  set column [members [setting $group]]
  set previous ""
  foreach inst $column {
    if {[pin_side $inst] ne $side} {
      fail "[$inst getName] ([$inst getOrient]) has its pins facing [pin_side $inst], not $side"
    }
    if {$previous ne "" && [[$inst getBBox] yMax] > [[$previous getBBox] yMin]} {
      fail "[$inst getName] is not below [$previous getName]"
    }
    set previous $inst
  }
  if {[$core yMax] - [[[lindex $column 0] getBBox] yMax] >= [dbu 0.27]} {
    fail "level 1 of $group does not stand at the north edge of the core"
  }
}
set ways {}
if {[given HASH_MACROS]} {
  set ways [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [members [setting HASH_MACROS]]]
}
foreach {left right} $ways {
  if {[[$left getBBox] yMin] - [$core yMin] >= [dbu 0.27]} {
    fail "hash way [$left getName] is not on the spine side of the core"
  }
  if {[pin_side $left] ne "west"} {
    fail "hash way [$left getName] has its pins facing [pin_side $left], not west"
  }
  if {$right eq ""} continue
  if {[pin_side $right] ne "east"} {
    fail "hash way [$right getName] has its pins facing [pin_side $right], not east"
  }
  # Allow the pair's M4 wide-metal spacing and one placement site between them
  set pair_gap [expr {([given MACRO_SPACING] ? [setting MACRO_SPACING] : 0) + 0.054}]
  if {[[$right getBBox] xMin] - [[$left getBBox] xMax] > [dbu $pair_gap]} {
    fail "hash ways [$left getName] and [$right getName] are not back to back"
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [expr {[given NEXT_HOP_MACROS] ? [members [setting NEXT_HOP_MACROS]] : {}}] {
  if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} {
    fail "the next-hop table [$inst getName] is not at the north edge of the core"
  }
}

# Check the replicas of the top
# Pipelines 0 to 3 stand on the north row and 4 to 7 on the south row, each row in pipeline order from the west, and
# every replica has its key pins on the die edge side.
if {[given REPLICAS]} {
  set replicas [members [setting REPLICAS]]
  if {[llength $replicas] != 8} {
    fail "found [llength $replicas] replicas, not 8"
  }
  foreach inst $replicas {
    regexp {([0-7])$} [$inst getName] -> pipeline
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set north [expr {$middle > ([$die yMin] + [$die yMax]) / 2}]
    if {$north != ($pipeline < 4)} {
      fail "[$inst getName] stands in the wrong row"
    }
    set key [[$inst findITerm {key_addr[0]}] getBBox]
    if {([$key yMin] > $middle) != $north} {
      fail "[$inst getName] ([$inst getOrient]) has its key pins facing the spine"
    }
    set neighbour [$block findInst u_replica[expr {$pipeline % 4 == 3 ? $pipeline : $pipeline + 1}]]
    if {$neighbour ne $inst && [[$neighbour getBBox] xMin] <= [$box xMax]} {
      fail "[$inst getName] does not stand west of [$neighbour getName]"
    }
  }
}

# Check the pin sides and layers
set pin_layers [setting PIN_LAYERS]
set edges {}
foreach side {north south west east} {
  set variable [string toupper $side]_PINS
  if {[given $variable]} {
    lappend edges $side [setting $variable]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail "pin $name has no edge in the settings"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail "pin $name is on $layer, not on $pin_layers"
      }
      if {$edge eq "north" && [$box yMax] != [$die yMax] || $edge eq "south" && [$box yMin] != [$die yMin] ||
          $edge eq "west" && [$box xMin] != [$die xMin] || $edge eq "east" && [$box xMax] != [$die xMax]} {
        fail "pin $name is not on the $edge edge"
      }
    }
  }
}

# Check the routing and supply layers
set top_level [[[ord::get_db_tech] findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set supply_layer [expr {[given MAX_SUPPLY_LAYER] ? [setting MAX_SUPPLY_LAYER] : [setting MAX_ROUTING_LAYER]}]
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $supply_level} {
        fail "supply net [$net getName] has a wire on [$layer getName], above $supply_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies above [setting MAX_ROUTING_LAYER]"
      }
    }
  }
}

# Follow a net through the buffers and inverters that repair put on it
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_load [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Tell whether a net reaches a port through buffers and inverters
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Trace the scan chains
# SCAN_CHAINS is a count of chains from 0, or pairs of a chain and its clock.
set chains [setting SCAN_CHAINS]
if {[llength $chains] == 1} {
  set numbers {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend numbers $chain
  }
} else {
  set numbers [dict keys $chains]
}
set chained {}
set lengths {}
foreach chain $numbers {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} break
    if {[dict exists $chained $next]} {
      fail "scan chain $chain meets [$next getName] a second time"
      break
    }
    dict set chained $next $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "scan chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
}
puts "check: scan chains of $lengths flops"
# Only the reset synchronizers' flops, found by name, may stay plain flops
proc is_reset_synchronizer {inst} {
  if {![given RESET_SYNCHRONIZERS]} {
    return 0
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern [setting RESET_SYNCHRONIZERS] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set flops 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $chained $inst]} {
      fail "scan flop [$inst getName] is in no chain" unchained
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {[is_reset_synchronizer $inst]} {
      incr synchronizers
    } else {
      fail "flop [$inst getName] ($master) is no scan flop" plain
    }
  }
}
if {[given RESET_SYNCHRONIZER_FLOPS] && $synchronizers != [setting RESET_SYNCHRONIZER_FLOPS]} {
  fail "found $synchronizers reset synchronizer flops, expected [setting RESET_SYNCHRONIZER_FLOPS]"
}
if {$synchronizers} {
  puts "check: $synchronizers reset synchronizer flops stay off the chains"
}
if {[llength $chains] == 1 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains are not balanced: $lengths"
}

# Check the spare groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]*\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set spare_area 0.0
dict for {group members} $groups {
  if {[llength $members] != [llength [setting SPARE_CELLS]] + 1} {
    fail "spare group $group has [llength $members] cells"
  }
  foreach inst $members {
    set spare_area [expr {$spare_area + [area $inst]}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![is_tap $inst]} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "check: %d spare groups, %.2f%% of cell area" [dict size $groups] $share]
set excess [expr {[given SPARE_EXCESS] ? [setting SPARE_EXCESS] : 0.5}]
if {$share > [setting SPARE_SHARE] + $excess || $share < [setting SPARE_SHARE] - 1.0} {
  fail [format "spare groups take %.2f%% of cell area, planned %s%%" $share [setting SPARE_SHARE]]
}
set reach [dbu [setting SPARE_REACH]]
set spots {}
dict for {group members} $groups {
  lappend spots [lmap member $members {
    set box [$member getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
}
set far_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_tap $inst] || [regexp {^spare_[a-z]*\d+_} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set covered 0
  foreach spot $spots {
    set inside 1
    foreach point $spot {
      lassign $point px py
      if {hypot($px - $x, $py - $y) > $reach} {
        set inside 0
        break
      }
    }
    if {$inside} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr far_cells
    fail "cell [$inst getName] has no whole spare group within [setting SPARE_REACH] um" spare
  }
}
puts "check: $far_cells cells without a spare group in reach"

# Check the kept names
foreach pattern [setting KEEP_NAMES] {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { incr found }
  }
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} { incr found }
  }
  if {!$found} {
    fail "no cell or net matches the kept name $pattern"
  }
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: floorplan and scan targets met"
