# Spare cell groups

source flow/elgafar_lpm/spare_groups.tcl

# Bin the top's own cells and flops
# The timer drops the backslashes that the database keeps in escaped names.
set pclk_flops [dict create]
foreach cell [all_registers -clock pclk -cells] {
  dict set pclk_flops [get_full_name $cell] 1
}
set bin [dbu 2.5]
set cell_area 0
set cells [dict create]
set pclk_count [dict create]
set core_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr cells $key
  if {[$master isSequential]} {
    if {[dict exists $pclk_flops [string map {\\ ""} [$inst getName]]]} {
      dict incr pclk_count $key
    } else {
      dict incr core_count $key
    }
  }
}

# Bin the free rows
# Repair, the clock trees and the ECO stage can put a cell on any row, including the edge strips and channels that
# hold no cell yet, so every 2.5 um bin that a row crosses must be reached. Coverage is judged from each bin's far
# corner, so that a group that reaches it reaches every site in the bin.
set bins [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set by [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx * $bin < [$box xMax]} {incr bx} {
    dict set bins [list $bx $by] 1
  }
}

# Size the share on the final cell area
# Hold and timing repair add most of the top's cells after global placement, so the share is taken of the placed
# cell area times the growth that the later stages showed.
set final_area [expr {$cell_area * [setting SPARE_AREA_GROWTH]}]
set wanted [expr {int(ceil([setting SPARE_SHARE] / 100.0 * $final_area / $group_area))}]
puts [format "spares: %.1f um2 of cells placed, %.1f um2 expected in the final layout, %d free bins, %.3f um2 a group,\
  %d groups make %s%% of the final cell area" $cell_area $final_area [dict size $bins] $group_area $wanted \
  [setting SPARE_SHARE]]

# Pick one candidate point in every 5 um square of free rows
# A candidate is the centre of the square's bin nearest the square's centre, so it lies in a row.
set candidates [dict create]
dict for {key value} $bins {
  lassign $key bx by
  set square [list [expr {$bx / 2}] [expr {$by / 2}]]
  set offset [expr {abs($bx % 2 - 0.5) + abs($by % 2 - 0.5)}]
  if {![dict exists $candidates $square] || $offset < [lindex [dict get $candidates $square] 1]} {
    dict set candidates $square [list $key $offset]
  }
}

# List the bins that a group at each candidate reaches
# Half the group's width and 1 um of legalization come off the reach.
set reach [expr {[dbu [setting SPARE_REACH]] - [dbu [expr {$group_width / 2 + 1.0}]]}]
set span [expr {$reach / $bin + 1}]
set reached [dict create]
dict for {square candidate} $candidates {
  set key [lindex $candidate 0]
  lassign $key bx by
  set cx [expr {$bx * $bin + $bin / 2}]
  set cy [expr {$by * $bin + $bin / 2}]
  set list {}
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $bins $other]} continue
      set far_x [expr {max(abs(($bx + $dx) * $bin - $cx), abs(($bx + $dx + 1) * $bin - $cx))}]
      set far_y [expr {max(abs(($by + $dy) * $bin - $cy), abs(($by + $dy + 1) * $bin - $cy))}]
      if {hypot($far_x, $far_y) <= $reach} {
        lappend list $other
      }
    }
  }
  dict set reached $key $list
}

# Choose points until every free bin is reached, then spread the rest of the share over the cells
# While bins are left uncovered a point scores the uncovered bins that it reaches. After that it scores the cells
# that it reaches, each weighted down by the groups that already reach it.
set cover [dict map {key value} $bins {expr {0}}]
set uncovered [dict size $bins]
set points {}
while {$uncovered || [llength $points] < $wanted} {
  set best ""
  set best_gain 0.0
  dict for {key list} $reached {
    set gain 0.0
    foreach other $list {
      set times [dict get $cover $other]
      if {$uncovered} {
        if {$times == 0} {
          set gain [expr {$gain + 1.0}]
        }
      } elseif {[dict exists $cells $other]} {
        set gain [expr {$gain + [dict get $cells $other] / double(($times + 1) * ($times + 1))}]
      }
    }
    if {$gain > $best_gain} {
      set best $key
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    error "spares: no point reaches the $uncovered bins left"
  }
  lappend points $best
  foreach other [dict get $reached $best] {
    if {[dict get $cover $other] == 0} {
      incr uncovered -1
    }
    dict incr cover $other
  }
}
puts "spares: [llength $points] groups, [expr {max(0, [llength $points] - $wanted)}] of them beyond the share for reach"

# Give each group the clock of most flops within its reach
# A group with no flop in reach, as in an edge strip, takes clk_core.
set domains {}
set most_pclk -1
foreach key $points {
  set pclk 0
  set core 0
  foreach other [dict get $reached $key] {
    if {[dict exists $pclk_count $other]} {
      incr pclk [dict get $pclk_count $other]
    }
    if {[dict exists $core_count $other]} {
      incr core [dict get $core_count $other]
    }
  }
  lappend domains [expr {$pclk > $core ? "pclk" : "clk_core"}]
  if {$pclk > $most_pclk} {
    set most_pclk $pclk
    set most_pclk_point [llength $domains]
  }
}
if {"pclk" ni $domains && [dict size $pclk_flops]} {
  lset domains [expr {$most_pclk_point - 1}] pclk
}

# Build the groups
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach key $points domain $domains {
  lassign $key bx by
  add_spare_group spare_$index [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}] \
    [[$block findBTerm $domain] getNet] $scan_enable
  incr index
}
puts "spares: placed $index groups, [llength [lsearch -all $domains pclk]] of them on pclk"
