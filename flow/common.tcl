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
proc read_constraints {} {
  set_mode func
  read_checked_sdc [setting SDC_FUNC]
  source flow/parasitics.tcl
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

# Record the master and place of every cell before an ECO repair
proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Lock the cells that keep their master and place since the repair began
# Legalizing then moves only new and resized cells.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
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
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
