# Top design loading

source flow/common.tcl

# List the cells and the replica's view of one corner
proc corner_libraries {{corner SS}} {
  set macros MACRO_LIBS
  if {$corner ne "SS"} {
    set macros MACRO_LIBS_$corner
  }
  concat [setting ${corner}_LIBS] [setting $macros]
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

# Time both modes at SS and FF
# The scenes are named MODE_CORNER, and each reads its own corner's cells and replica view.
proc add_corner_scenes {} {
  define_corner_scenes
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

proc read_stage {name} {
  puts "read $::results/$name.odb"
  read_libraries
  read_db $::results/$name.odb
  read_constraints
}

# Read a stage behind the clock tree, timed at both corners
proc read_stage_on_tree {name} {
  set ::clock_tree_built 1
  read_stage $name
  add_corner_scenes
}
