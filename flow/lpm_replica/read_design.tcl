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
proc corner_libraries {{corner SS}} {
  set macros MACRO_LIBS
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    set macros MACRO_LIBS_$corner
  }
  concat [setting ${corner}_LIBS] [setting $macros]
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

proc read_stage {name} {
  puts "read $::results/$name.odb"
  read_libraries
  read_db $::results/$name.odb
  read_constraints
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "wrote $::results/$name.odb and .def"
}
