# Top B0 change

source flow/elgafar_lpm/read_design.tcl
source flow/report_modes.tcl
source flow/b0_spares.tcl

# Read the routed A0 top
set start [setting B0_START]
puts "read $start"
set ::clock_tree_built 1
read_libraries
read_db $start
read_constraints
add_corner_scenes
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [setting CLOCK_TRUNK_LAYERS]
set block [ord::get_db_block]
set before [cell_places]
set groups [free_spare_groups]
set tie_nets [dict create]
dict for {name group} $groups {
  foreach inst [lindex $group 1] {
    dict set tie_nets [$inst getName] [lindex $group 0]
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# List a net and the copies that buffers make of it
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[lindex [signal_iterms $inst output] 0] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# List the outputs of inverters on a list of nets, with their copies
proc inverses {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        set found [concat $found [copies [[lindex [signal_iterms $inst output] 0] getNet]]]
      }
    }
  }
  return $found
}

# Find the outputs of two-input gates of one kind whose inputs come from two lists of nets
proc gate_outputs {kind first second} {
  set found {}
  foreach net $first {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $kind* [[$inst getMaster] getName]]} continue
      set inputs [lmap input [signal_iterms $inst input] { $input getNet }]
      if {[llength $inputs] == 2 && [lsearch -exact $second [lindex $inputs [expr {[lindex $inputs 0] eq $net}]]] >= 0} {
        lappend found [[lindex [signal_iterms $inst output] 0] getNet]
      }
    }
  }
  return $found
}

# Give the clock port that a clock pin's net comes from
proc clock_port {net} {
  for {set level 0} {$level < 64} {incr level} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set inst [[driver $net] getInst]
    set net [[lindex [signal_iterms $inst input] 0] getNet]
  }
  return ""
}

# Find the kept nets
set push_while_full [find_net u_apb.push_while_full]
set write_strobe [find_net u_apb.status_write_strobe]
set read_select [find_net u_apb.status_read_select]

# Follow a net through buffers that are its only load
# It stops ahead of the hold cells that repair put on the path, whose delay serves the A0 registers' hold
# and would take the setup room of the B0 register, which captures half a cycle later.
proc past_buffers {net} {
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst] || [regexp {^hold[0-9]+$} [$inst getName]]} {
      return $net
    }
    set net [[lindex [signal_iterms [[lindex $loads 0] getInst] output] 0] getNet]
  }
}

# Find pwdata[16] behind its input buffers
set data [past_buffers [find_net "pwdata\[16\]"]]
puts "b0: pwdata\[16\] reaches the APB logic as [$data getName]"

# Find the read logic's output for prdata[16]
# The read AO22 goes in ahead of the buffers that repair put on the port's path, so every A0 path to the port
# keeps its buffers and hold delay.
set head ""
set net [find_net "prdata\[16\]"]
while 1 {
  set inst [[driver $net] getInst]
  if {![is_buffer $inst]} break
  set head $inst
  set net [[lindex [signal_iterms $inst input] 0] getNet]
  if {[llength [$net getITerms]] != 2} break
}
if {$head eq ""} {
  error "prdata\[16\] has no buffer to stand behind"
}
set read_value $net
puts "b0: prdata\[16\] leaves the read logic on [$read_value getName] into [$head getName]"

# Find the active-high APB reset
# The APB registers' reset is the OR of the two kept branches of the reset synchronizer, and synthesis builds its
# complement as the NOR of them or the AND of their inverses.
set bypass [copies [find_net u_apb_reset_pclk.bypass_n]]
set synchronized [copies [find_net u_apb_reset_pclk.synchronized_n]]
set reset [concat [gate_outputs NOR2 $bypass $synchronized] \
  [gate_outputs AND2 [inverses $bypass] [inverses $synchronized]]]
if {![llength $reset]} {
  error "no net of the top is the complement of the APB reset"
}
set reset [copies [lindex $reset 0]]
puts "b0: the APB reset is active high on [llength $reset] nets from [[lindex $reset 0] getName]"

# Give the nearest cell on any of a list of nets, and its net
proc nearest_on {nets point} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list [$iterm getInst] $net]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Take the free spare of one cell whose longest join is shortest
# The candidates are the nearest by summed distance, and each point stands for one net that the spare joins.
proc take {master points} {
  set best ""
  foreach spare [nearest_spares $::groups [lsearch -inline [setting SPARE_CELLS] $master*] $points 12] {
    set longest [tcl::mathfunc::max {*}[lmap point $points { microns_between [center $spare] $point }]]
    if {$best eq "" || $longest < $best_longest} {
      set best $spare
      set best_longest $longest
    }
  }
  lappend ::taken_spares $best
  return $best
}

# Choose the two pclk flops
# The falling-edge flop goes nearest the drivers of its next state, and the copy nearest that flop. Both keep
# their places in chain 5.
set flops {}
dict for {name group} $groups {
  foreach inst [lindex $group 1] {
    if {[[$inst getMaster] isSequential] && [clock_port [[$inst findITerm CLK] getNet]] eq "pclk"} {
      lappend flops $inst
    }
  }
}
if {[llength $flops] < 2} {
  error "[llength $flops] free spare flops are on pclk, two are needed"
}
proc nearest_flop {flops points} {
  set best ""
  foreach flop $flops {
    if {$flop in $::taken_spares} continue
    lassign [center $flop] x y
    set distance 0
    foreach point $points {
      incr distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend ::taken_spares $best
  return $best
}

# Keep the falling-edge flop off scan hops with little hold slack
# In shift mode its clock passes the clock AO22, which delays it by about 33 ps at FF, and the hop into its scan
# input loses that much hold slack. Only flops whose hop has B0_SCAN_HOLD_MIN in A0 are candidates.
read_spef -corner shift_FF [setting B0_PARASITICS_FF]
proc scan_hold_slack {flop} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes [get_scenes shift_FF] -to [get_pins [$flop getName]/SI] -format end -digits 1
  }
  if {![regexp {(-?[0-9]+\.[0-9]+) \((VIOLATED|MET)\)} $text -> slack]} {
    error "no shift hold check reaches [$flop getName]/SI"
  }
  return $slack
}
set candidates {}
foreach flop $flops {
  set slack [scan_hold_slack $flop]
  puts [format "b0: %-22s scan input hold %.1f ps at FF" [$flop getName] $slack]
  if {$slack >= [setting B0_SCAN_HOLD_MIN]} {
    lappend candidates $flop
  }
}
if {![llength $candidates]} {
  error "no free pclk spare flop has [setting B0_SCAN_HOLD_MIN] ps of scan input hold slack"
}
set falling [nearest_flop $candidates [list [center [[driver $push_while_full] getInst]] \
  [center [[driver $write_strobe] getInst]]]]
set copy [nearest_flop $flops [list [center $falling]]]

# Choose the gates nearest what they join
set next_state [take AO22 [list [center $falling] [center [[driver $push_while_full] getInst]]]]

# Put the clear gate between the next-state gate and the write strobe's driver
# The strobe comes out of the APB decode about 0.35 ns after pwdata[16] reaches the gate, and its half-cycle path
# had no room for the wire that a place among all three inputs left on it (84 um, -41 ps at SS in one layout).
set clear [take NAND2 [list [center $next_state] [center [[driver $write_strobe] getInst]]]]
set hold [take NOR2 [list [center $next_state] [center $copy] \
  [center [lindex [nearest_on $reset [center $next_state]] 0]]]]
set copy_gate [take NOR2 [list [center $falling] [center $copy]]]
set clock_gate [take AO22 [list [center $falling]]]
set clock_inverter [take INV [list [center $clock_gate]]]
set enable_inverter [take INV [list [center $clock_gate]]]
set read_gate [take AO22 [list [center $head] [center [lindex [nearest_on [list $read_select] [center $head]] 0]]]]
set output_inverter [take INV [list [center $copy] [center $read_gate]]]

# Make the new nets
set nets [dict create push_while_full $push_while_full write_strobe $write_strobe data $data \
  read_select $read_select read_value $read_value reset [lindex [nearest_on $reset [center $hold]] 1] \
  leaf [[$falling findITerm CLK] getNet] scan_enable [[$falling findITerm SE] getNet] \
  falling_out [[$falling findITerm QN] getNet] copy_out [[$copy findITerm QN] getNet]]
foreach name {next_state clear_n hold copy_next bit read_out clock clock_n scan_enable_n} {
  dict set nets $name [odb::dbNet_create $block "u_apb.b0_$name"]
}

# Join the cells
# The falling-edge flop's clock is pclk XNOR scan_en, so it shifts on the rising edge with the rest of chain 5.
# The copy's output reaches STATUS[16] through the output inverter and the read AO22.
set roles [dict create falling $falling copy $copy next_state $next_state clear $clear hold $hold \
  copy_gate $copy_gate output_inverter $output_inverter read_gate $read_gate clock_gate $clock_gate \
  clock_inverter $clock_inverter enable_inverter $enable_inverter]
set joins {
  next_state {A1 hold A2 clear_n B1 push_while_full B2 push_while_full Y next_state}
  clear {A write_strobe B data Y clear_n}
  hold {A copy_out B reset Y hold}
  falling {D next_state CLK clock}
  copy_gate {A falling_out B falling_out Y copy_next}
  copy {D copy_next}
  output_inverter {A copy_out Y bit}
  read_gate {A1 read_select A2 bit B1 read_value B2 read_value Y read_out}
  head {A read_out}
  clock_gate {A1 leaf A2 scan_enable B1 clock_n B2 scan_enable_n Y clock}
  clock_inverter {A leaf Y clock_n}
  enable_inverter {A scan_enable Y scan_enable_n}
}
dict set roles head $head
proc join_cells {} {
  foreach {role pins} $::joins {
    foreach {pin name} $pins {
      rewire [dict get $::roles $role] $pin [dict get $::nets $name]
    }
  }
}

# Swap gates for other spares of the same cell while that shortens the longest join
# Each gate tries the twelve free spares nearest to it, and every other gate of its cell, whose places it then
# takes in turn. Every trial is undone, and the chosen cells are joined again once the router follows the edits.
proc pins_of {spare} {
  lmap iterm [concat [signal_iterms $spare input] [signal_iterms $spare output]] {
    list [[$iterm getMTerm] getName] [$iterm getNet]
  }
}

proc move_pins {pins to} {
  foreach pin $pins {
    rewire $to {*}$pin
  }
}

proc free_pins {spare} {
  lmap pin [pins_of $spare] {
    list [lindex $pin 0] [expr {[string match Y [lindex $pin 0]] ? "NULL" : [dict get $::tie_nets [$spare getName]]}]
  }
}

set ::report_rewiring 0
join_cells
set gates {next_state clear hold copy_gate output_inverter read_gate clock_gate clock_inverter enable_inverter}
set spares [lmap role [concat falling copy $gates] { dict get $roles $role }]
set longest [longest_join $spares]
puts [format "b0: longest join %.1f um from the nearest spares" $longest]
for {set pass 0} {$pass < 3} {incr pass} {
  set improved 0
  foreach role $gates {
    set spare [dict get $roles $role]
    set master [[$spare getMaster] getName]
    set others [lmap other $gates {
      expr {$other ne $role && [[[dict get $roles $other] getMaster] getName] eq $master ? $other : [continue]}
    }]
    foreach candidate [concat [nearest_spares $groups $master [list [center $spare]] 12] $others] {
      set own [pins_of $spare]
      if {$candidate in $others} {
        set other $candidate
        set candidate [dict get $roles $other]
        set theirs [pins_of $candidate]
        move_pins $own $candidate
        move_pins $theirs $spare
      } else {
        set other ""
        set theirs [free_pins $candidate]
        move_pins $own $candidate
        move_pins [free_pins $spare] $spare
      }
      set trial [lmap inst $spares { expr {$inst eq $spare ? $candidate : $inst eq $candidate ? $spare : $inst} }]
      set length [longest_join $trial]
      if {$length < $longest - 0.05} {
        set longest $length
        set spares $trial
        dict set roles $role $candidate
        if {$other ne ""} {
          dict set roles $other $spare
        } else {
          set ::taken_spares [lmap inst $::taken_spares { expr {$inst eq $spare ? $candidate : $inst} }]
        }
        set spare $candidate
        set improved 1
      } else {
        move_pins $own $spare
        move_pins $theirs $candidate
      }
    }
  }
  if {!$improved} break
}
puts [format "b0: longest join %.1f um after the swaps" $longest]
restore_pins
set ::report_rewiring 1
set ::touched_nets [dict create]
global_route -start_incremental
join_cells

# Report each spare's joins
# One longer than B0_MAX_JOIN stops the script.
foreach role [concat falling copy $gates] {
  set spare [dict get $roles $role]
  puts [format "b0: %-16s %-22s %s" $role [$spare getName] \
    [join [lmap {pin distance} [joins_of $spare] { format "%s %.1f" $pin $distance }] ", "]]
}
if {$longest > [setting B0_MAX_JOIN]} {
  error [format "a join of %.1f um is longer than %s um" $longest [setting B0_MAX_JOIN]]
}

# Route the changed nets
route_touched_nets $results/b0_eco_drc.rpt

# Check what the routing left
# Only routing runs here, so no diode or buffer is added. The kit has no antenna rules, so the check confirms
# that nothing is found.
puts "b0: [check_antennas -report_file $results/b0_eco_antenna.rpt] antenna violations"
check_placement -verbose
check_supplies
check_cells_unchanged $before
write_stage 5_route
