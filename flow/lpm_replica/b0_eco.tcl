# Replica B0 change

source flow/lpm_replica/read_design.tcl
source flow/report_modes.tcl
source flow/b0_spares.tcl

# Read the routed A0 replica
set start [setting B0_START]
puts "read $start"
set ::clock_cells 1
read_libraries
read_db $start
read_constraints
add_corners
read_constraints_on_tree
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]
set before [cell_places]
set groups [free_spare_groups]
estimate_parasitics -placement

# Find each entry's hit register and pending bit
# The hit register's D pin is driven by an inverter behind the compare's miss net. The kept pending net is the
# inverse of its flop's QN net, so the QN net carries the entry's not-pending.
set entries {}
foreach inst [$block getInsts] {
  if {[regexp {^u_select\.hit_q\[([0-9]+)\]} [plain_name $inst] -> entry] && [[$inst getMaster] isSequential]} {
    dict set entries $entry flop $inst
  }
}
if {[dict size $entries] == 0} {
  error "no hit register u_select.hit_q\[*\] is in the layout"
}
dict for {entry found} $entries {
  set flop [dict get $found flop]
  set hit [[$flop findITerm D] getNet]
  set inverter [[driver $hit] getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "[$flop getName]/D is driven by [$inverter getName], no inverter"
  }
  set miss [[lindex [signal_iterms $inverter input] 0] getNet]
  set pending [find_net "u_hash.hash_pending_q\[$entry\]"]
  set pending_inverter [[driver $pending] getInst]
  set not_pending [[lindex [signal_iterms $pending_inverter input] 0] getNet]
  set pending_flop [[driver $not_pending] getInst]
  if {![string match INV* [[$pending_inverter getMaster] getName]] ||
      ![string match "u_hash.hash_pending_q\\\[$entry\\\]*" [plain_name $pending_flop]]} {
    error "u_hash.hash_pending_q\[$entry\] is not the inverse of its flop's QN"
  }
  dict set entries $entry [dict create flop $flop hit $hit inverter $inverter miss $miss pending $pending \
    pending_inverter $pending_inverter not_pending $not_pending pending_flop $pending_flop \
    slack [setup_slack [$flop getName]/D]]
}
puts "b0: [dict size $entries] hash entries"

# Join a spare to one entry, or take it off again
# A NOR2 takes the miss net and the pending bit. An AO22 serves as an AND2 of the old inverter's hit and the
# not-pending net, each on both inputs of a pair.
proc join_entry {spare found} {
  set net [dict get $found net]
  if {[string match NOR2* [[$spare getMaster] getName]]} {
    set inputs [list A [dict get $found miss] B [dict get $found pending]]
  } else {
    set inputs [list A1 [dict get $found hit] B1 [dict get $found hit] \
      A2 [dict get $found not_pending] B2 [dict get $found not_pending]]
  }
  foreach {pin input} $inputs {
    rewire $spare $pin $input
  }
  rewire $spare Y $net
  rewire [dict get $found flop] D $net
}

proc leave_entry {spare found tie_net} {
  rewire [dict get $found flop] D [dict get $found hit]
  rewire $spare Y NULL
  foreach iterm [signal_iterms $spare input] {
    rewire $spare [[$iterm getMTerm] getName] $tie_net
  }
}

# List the cells that each kind of spare joins
proc join_points {found kind} {
  if {$kind eq "NOR2"} {
    set cells [list [[driver [dict get $found miss]] getInst] [dict get $found pending_inverter] [dict get $found flop]]
  } else {
    set cells [list [dict get $found inverter] [dict get $found pending_flop] [dict get $found flop]]
  }
  lmap cell $cells { center $cell }
}

# Choose each entry's spare by slack
# The entries go from the least A0 slack up. Each tries the three nearest free NOR2 and AO22 cells on the
# placement's wire estimate and keeps the one with the most setup slack at SS. A join longer than B0_MAX_JOIN or a
# slack under B0_MIN_SLACK, the reserve for the B0 gate, stops the script.
set candidates_per_kind 3
set max_join [setting B0_MAX_JOIN]
set min_slack [setting B0_MIN_SLACK]
set tie_nets [dict create]
dict for {name group} $groups {
  foreach inst [lindex $group 1] {
    dict set tie_nets [$inst getName] [lindex $group 0]
  }
}
set order [lsort -real -index 1 [lmap {entry found} $entries { list $entry [dict get $found slack] }]]
set choices {}
set ::report_rewiring 0
foreach item $order {
  set entry [lindex $item 0]
  set found [dict get $entries $entry]
  dict set found net [odb::dbNet_create $block "u_select.b0_hit_d\[$entry\]"]
  dict set entries $entry $found
  set tried {}
  foreach kind {NOR2 AO22} {
    set master [lsearch -inline [setting SPARE_CELLS] $kind*]
    set points [join_points $found $kind]
    foreach spare [nearest_spares $groups $master $points $candidates_per_kind] {
      join_entry $spare $found
      estimate_parasitics -placement
      set slack [setup_slack [[dict get $found flop] getName]/D]
      leave_entry $spare $found [dict get $tie_nets [$spare getName]]
      set joins [lmap point $points { microns_between [center $spare] $point }]
      lappend tried [list $spare $slack $joins]
    }
  }
  set best [lindex [lsort -real -decreasing -index 1 $tried] 0]
  lassign $best spare slack joins
  if {$slack < $min_slack || [tcl::mathfunc::max {*}$joins] > $max_join} {
    error [format "entry %d: its best spare %s gives %.1f ps and joins of %s um" $entry [$spare getName] $slack $joins]
  }
  lappend ::taken_spares $spare
  lappend choices $entry $spare
  dict set entries $entry estimate $slack
  dict set entries $entry joins $joins
}

set ::report_rewiring 1

# Report the choice
puts "b0: entry  spare                  joins (um)            A0 slack  B0 estimate (ps)"
foreach {entry spare} [lsort -stride 2 -integer -index 0 $choices] {
  set found [dict get $entries $entry]
  puts [format "b0: %5d  %-22s %-21s %8.1f  %8.1f" $entry [$spare getName] \
    [join [lmap join [dict get $found joins] { format %.1f $join }] " "] [dict get $found slack] \
    [dict get $found estimate]]
}

# Join the chosen spares and route their nets
set ::touched_nets [dict create]
global_route -start_incremental
foreach {entry spare} $choices {
  join_entry $spare [dict get $entries $entry]
}
route_touched_nets $results/b0_eco_drc.rpt

# Check what the routing left
# Only routing runs here, so no diode or buffer is added. The kit has no antenna rules, so the check confirms
# that nothing is found.
puts "b0: [check_antennas -report_file $results/b0_eco_antenna.rpt] antenna violations"
check_placement -verbose
check_cells_unchanged $before
write_stage 5_route
