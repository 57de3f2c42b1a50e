# Replica placement

source flow/lpm_replica/read_design.tcl
read_stage 3_1_global_place
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]

# Refuse gaps in the constraints
# Every endpoint must be timed, every register clocked and every port given a delay.
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "the constraints leave gaps"
}

# Refuse an illegal macro placement
# Every macro lies inside the core, on the site grid with its pins on the routing tracks, and apart
# from the others.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced] || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro $name is not placed and held"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    error "macro $name is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set grid [$block findTrackGrid [$shape getTechLayer]]
    lassign [$grid getGridPatternY 0] origin count step
    if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step} {
      error "macro $name has pin [[$iterm getMTerm] getName] off the routing tracks"
    }
  }
  foreach other $macros {
    set against [$other getBBox]
    if {$inst ne $other && [$box xMin] < [$against xMax] && [$against xMin] < [$box xMax] &&
        [$box yMin] < [$against yMax] && [$against yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}
puts "place: [llength $macros] macros legal"

# Buffer the input ports
# Sign-off wants a buffer between each switching port and its logic, and the bubble inputs
# met their loads directly.
buffer_ports -inputs -buffer_cell [setting PORT_BUFFER]

# Keep the port buffers through repair
# Setup repair took out the buffer of a bubble input that fed a critical gate, which sign-off then failed.
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq [setting PORT_BUFFER] && [llength [$net getITerms]] == 1} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "place: $kept port buffers kept from repair"

# Repair slew, capacitance and fanout, then setup in the functional mode
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair hold in both modes
# The shift mode times the chains, which the functional mode holds still. Hold repair keeps
# the setup slack of both modes.
add_shift_mode
estimate_parasitics -placement
repair_timing -hold
detailed_placement
check_placement -verbose

# Refuse an unconnected supply
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count cells and utilization
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set summary [open $results/3_place_count.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.1f\ntaps %d\ntap_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
  $cells $cell_area $taps $tap_area [llength $macros] $macro_area $core_area $utilization]
close $summary
puts [format "place: %d cells (%.1f um2), %d taps, utilization %.1f%%" $cells $cell_area $taps $utilization]

# Report timing at SS in each mode, on placement estimates
source flow/report_modes.tcl
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.rpt
foreach mode {func shift} {
  report_mode 3_place $mode
}

write_stage 3_place
write_verilog -remove_cells [setting TAP_CELL] $results/3_place.v
