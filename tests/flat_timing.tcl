# Flat timing of the top with the replicas inside

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing: $name is not given"
  }
  return [string trim $::env($name)]
}

# Read the corner's cells and macros
foreach file [setting CHECK_LIBS] {
  read_liberty $file
}

# Link the top with the replica netlist inside
read_verilog [setting CHECK_REPLICA_NETLIST]
read_verilog [setting CHECK_TOP_NETLIST]
link_design elgafar_lpm
set replicas [lsort [lmap cell [get_cells -filter "ref_name == lpm_replica" *] { get_full_name $cell }]]
puts "flat: [llength $replicas] replicas: $replicas"
if {[llength $replicas] != 8} {
  error "flat timing: found [llength $replicas] replicas, not 8"
}

# Read the parasitics of the top and of each replica copy
read_spef [setting CHECK_TOP_SPEF]
foreach replica $replicas {
  read_spef -path $replica [setting CHECK_REPLICA_SPEF]
}
puts "flat: parasitics read"

# Count loaded nets that the SPEF files left without parasitics
# Unconnected outputs, such as the adders' unused carries, are listed too and are left out here.
with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat: no pin $name, listed without parasitics"
    incr unannotated
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    if {[incr unannotated] <= 5} {
      puts "flat: the net of $name has loads and no parasitics"
    }
  }
}
puts "FIGURE unannotated $unannotated"

# Read the mode's constraints
# A built tree makes the port budgets count from the mean clock arrival, as sign-off reads them.
set ::clock_tree_built [setting CHECK_TREE]
read_sdc [setting CHECK_SDC]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate the SRAMs twice as much as the cells, as the replica's constraints do, because they have a
# typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Report the worst setup and hold slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FIGURE setup_ps %.1f" $setup]
puts [format "FIGURE hold_ps %.1f" $hold]
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1

if {![setting CHECK_CLOCKS]} {
  exit
}

# Gather the clock sinks: every clk_core flop and every SRAM clock pin
# Clock gates are left out, because their clock pin is no end of the tree.
set sinks {}
foreach pin [get_pins [all_registers -clock clk_core -clock_pins]] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set srams 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  lappend sinks [get_pins [get_full_name $cell]/clk]
  incr srams
}
puts "flat: [llength $sinks] clk_core sinks, $srams of them SRAM clock pins"

# Measure the latest arrival of the rising edge at each sink
set slowest ""
set fastest ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "flat timing: no clock arrival at [get_full_name $pin] ($arrival)"
  }
  set name [get_full_name $pin]
  set part [expr {[regexp {^(u_replica\d)/} $name -> replica] ? $replica : "top"}]
  if {![info exists latest($part)] || $arrival > $latest($part)} {
    set latest($part) $arrival
  }
  if {![info exists earliest($part)] || $arrival < $earliest($part)} {
    set earliest($part) $arrival
  }
  if {$slowest eq "" || $arrival > [lindex $slowest 0]} {
    set slowest [list $arrival $name]
  }
  if {$fastest eq "" || $arrival < [lindex $fastest 0]} {
    set fastest [list $arrival $name]
  }
}
foreach part [lsort [array names latest]] {
  puts [format "flat: %-11s clock arrival %.1f to %.1f ps" $part $earliest($part) $latest($part)]
}
puts [format "flat: latest sink %s at %.1f ps, earliest %s at %.1f ps" \
  [lindex $slowest 1] [lindex $slowest 0] [lindex $fastest 1] [lindex $fastest 0]]
puts "FIGURE sinks [llength $sinks]"
puts [format "FIGURE insertion_ps %.1f" [lindex $slowest 0]]
puts [format "FIGURE skew_ps %.1f" [expr {[lindex $slowest 0] - [lindex $fastest 0]}]]

# Measure where the clock enters each replica
# The replica's pin is hierarchical in the flat netlist and has no arrival of its own, so the arrival at the
# first cell behind it stands in, which adds the same short wire in every copy.
set entries {}
foreach replica $replicas {
  set entry ""
  foreach pin [get_pins -quiet -of_objects [get_nets $replica/clk_core] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($entry eq "" || $arrival > $entry)} {
      set entry $arrival
    }
  }
  if {$entry eq ""} {
    error "flat timing: no clock arrival behind $replica/clk_core"
  }
  puts [format "flat: %-11s clock entry %.1f ps" $replica $entry]
  lappend entries $entry
}
set entries [lsort -real $entries]
puts [format "FIGURE entry_spread_ps %.1f" [expr {[lindex $entries end] - [lindex $entries 0]}]]
