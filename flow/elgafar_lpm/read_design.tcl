# Top design loading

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

# List the cells and the replica's view of one corner
proc corner_libraries {{corner SS}} {
  set macros MACRO_LIBS
  if {$corner ne "SS"} {
    set macros MACRO_LIBS_$corner
  }
  concat [setting ${corner}_LIBS] [setting $macros]
}

proc read_libraries {{corner SS}} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Read one mode's constraints
# A constraint that names nothing stops the flow.
proc read_checked_sdc {args} {
  with_output_to_variable messages {
    read_sdc {*}$args
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found} $messages]
  if {$unmatched} {
    error "$unmatched names in [lindex $args end] match nothing"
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
# Each mode gets a scene of its own at SS, so that hold repair sees the chain paths with scan_en high and the
# functional paths with it low. The wire RC is set again for the new scene.
proc add_shift_mode {} {
  define_scene func -mode func -liberty [corner_libraries]
  read_checked_sdc -mode shift [setting SDC_SHIFT]
  define_scene shift -mode shift -liberty [corner_libraries]
  source [setting SETRC_TCL]
}

# Time both modes at SS and FF
# The scenes are named MODE_CORNER, and each reads its own corner's cells and replica view.
proc add_corner_scenes {} {
  read_libraries FF
  define_scene func_SS -mode func -liberty [corner_libraries SS]
  define_scene func_FF -mode func -liberty [corner_libraries FF]
  read_checked_sdc -mode shift [setting SDC_SHIFT]
  define_scene shift_SS -mode shift -liberty [corner_libraries SS]
  define_scene shift_FF -mode shift -liberty [corner_libraries FF]
  source [setting SETRC_TCL]
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Stop on an unconstrained endpoint or an unclocked register
# Inputs without a delay are left to the sign-off check, which accepts the asynchronous resets under their bound.
proc check_timing_constraints {} {
  with_output_to_variable report {
    check_setup -verbose
  }
  puts -nonewline $report
  foreach problem {{unconstrained endpoints} {unclocked register}} {
    if {[string match "*$problem*" $report]} {
      error "the design has $problem"
    }
  }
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

# Write a routed layout's DEF and its netlist without taps and fillers
proc write_routed {name} {
  write_def $::results/$name.def
  write_verilog -remove_cells [concat [setting TAP_CELL] [setting FILL_CELLS]] $::results/$name.v
  puts "wrote $::results/$name.def and .v"
}
