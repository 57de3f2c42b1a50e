# Design loading for the layout stages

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

# List the cells of one corner, and the macros' views of that corner where a level has them
# The clock tree's own cells come in from the tree stage on, once ::clock_cells is set.
proc corner_libraries {{corner SS}} {
  set macros MACRO_LIBS
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    set macros MACRO_LIBS_$corner
  }
  set clock {}
  if {[info exists ::clock_cells] && $::clock_cells && [info exists ::env(CLOCK_LIBS_$corner)]} {
    set clock [setting CLOCK_LIBS_$corner]
  }
  concat [setting ${corner}_LIBS] $clock [setting $macros]
}

proc read_libraries {{corner SS}} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# Read one mode's constraints
# A name in them that matches nothing stops the flow.
proc read_checked_sdc {args} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "the constraint's QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc {*}$args} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Read the functional constraints as sign-off reads them
proc read_constraints {} {
  set_mode func
  read_checked_sdc [setting SDC_FUNC]
  source [setting SETRC_TCL]
  set_dont_use [setting DONT_USE]
  foreach pattern [setting KEEP_NAMES] {
    set_dont_touch [get_nets -quiet $pattern]
  }
}

# Add the shift mode beside the functional one
# Each mode gets a scene of its own at SS, so that hold repair sees the chain paths with
# scan_en high and the functional paths with it low. The wire RC is set again for the new scene.
proc add_shift_mode {} {
  define_scene func -mode func -liberty [corner_libraries]
  read_checked_sdc -mode shift [setting SDC_SHIFT]
  define_scene shift -mode shift -liberty [corner_libraries]
  source [setting SETRC_TCL]
}

# Time both modes at the slow and the fast corner
# The scenes are named MODE_CORNER. The SRAMs have one view, which serves both corners.
proc add_corners {} {
  read_libraries FF
  define_scene func_SS -mode func -liberty [corner_libraries SS]
  define_scene func_FF -mode func -liberty [corner_libraries FF]
  read_checked_sdc -mode shift [setting SDC_SHIFT]
  define_scene shift_SS -mode shift -liberty [corner_libraries SS]
  define_scene shift_FF -mode shift -liberty [corner_libraries FF]
  source [setting SETRC_TCL]
  price_clock_wires
}

# Price clock wires on the layer of the tree
# The platform prices every clock wire at the thin layers' 51 ohm/um, while the tree's
# nets are routed on the upper layers (M5 has 19 ohm/um).
proc price_clock_wires {} {
  set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
}

# Read the constraints again behind the clock tree
# Port budgets then count from the registers' mean clock arrival at every corner.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_checked_sdc -mode func [setting SDC_FUNC]
  read_checked_sdc -mode shift [setting SDC_SHIFT]
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc read_stage {name} {
  puts "read $::results/$name.odb"
  if {[regexp {^[4-9]_} $name]} {
    set ::clock_cells 1
  }
  read_libraries
  read_db $::results/$name.odb
  read_constraints
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "wrote $::results/$name.odb and .def"
}

# Write the database, DEF and netlist of a routed stage
# The netlist leaves out taps and fillers, which have no function. The ECO round writes the final
# DEF and netlist again without the final database, which stays its input.
proc write_final_outputs {name {database 1}} {
  if {$database} {
    write_db $::results/$name.odb
  }
  write_def $::results/$name.def
  write_verilog -remove_cells [concat [setting TAP_CELL] [setting FILL_CELLS]] $::results/$name.v
  puts "wrote $::results/$name.def and .v"
}
