# Synthesis script for gatesyn

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq "" && $name in {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_LIBS SYNTH_OUT}} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 6]
puts "synth: $top into $out"

# Read the libraries
# Standard cells come first because the first library sets the units (ps, fF).
# The macros' and hardened blocks' views come last.
set dont_use [setting SYNTH_DONT_USE]
read_liberty -dont_use $dont_use {*}[setting SYNTH_LIBS]
if {[setting SYNTH_MACRO_LIBS] ne ""} {
  read_liberty {*}[setting SYNTH_MACRO_LIBS]
}
if {[setting SYNTH_LEFS] ne ""} {
  read_lef {*}[setting SYNTH_LEFS]
}

# Set the design rules
# A register stores the value of its source, never the complement, so that equivalence
# and the sign-off checks can pair it with the RTL.
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register under its own name
# Equal and constant registers would otherwise be merged, and the RTL check of sign-off
# pairs registers by name.
set_register_policy keep
set_keep_registers

# Name the reset
if {[setting SYNTH_RESET] ne ""} {
  set_reset_inputs [setting SYNTH_RESET]
}

# Read the RTL
set rtl_options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]
link_design $top

# Read the constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the named nets and registers
# These carry the metal-only B0 change and have no reader in A0.
foreach pattern [setting SYNTH_KEEP] {
  set registers [get_cells -quiet $pattern]
  set nets [get_nets -quiet $pattern]
  if {[llength $registers] + [llength $nets] == 0} {
    error "synth.tcl: nothing in $top matches the kept name $pattern"
  }
  if {[llength $registers]} {
    set_dont_touch $registers
  }
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  puts "synth: kept $pattern ([llength $registers] cells, [llength $nets] nets)"
}

# Synthesize
synthesize -effort [setting SYNTH_EFFORT high] -stages $out/1_synth_stages
report_results

# Write the netlist and the reference for equivalence
write_netlist $out/1_synth.v
write_reference -findings $out/1_synth_ref_findings.txt $out/1_synth_ref.v
write_register_record $out/1_synth_registers.tsv

# Report cells and timing
report_cell_usage > $out/1_synth_cells.txt
report_estimate -path_count 4 > $out/1_synth_estimate.txt
report_checks -path_count 10 > $out/1_synth_checks.txt
report_check_types -violators > $out/1_synth_electrical.txt

# Count cells by threshold voltage
# Macros and hardened blocks are left out of the count.
set total 0
array set by_flavor {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    incr by_flavor($flavor)
    incr total
  }
}
set counts [open $out/1_synth_count.txt w]
puts $counts "cells $total"
foreach flavor {L R SL} {
  set share [expr {$total ? 100.0 * $by_flavor($flavor) / $total : 0}]
  puts $counts [format "%s %d %.1f%%" ${flavor}VT $by_flavor($flavor) $share]
}
close $counts
puts "synth: [string map {\n {, }} [string trim [read [open $out/1_synth_count.txt]]]]"
