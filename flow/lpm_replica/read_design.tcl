# Design loading for the layout stages

source flow/common.tcl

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

# Time both modes at the slow and the fast corner
# The scenes are named MODE_CORNER. The SRAMs have one view, which serves both corners.
proc add_corners {} {
  define_corner_scenes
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

# Read a stage behind the clock tree, timed at both corners
proc read_stage_on_tree {name} {
  read_stage $name
  add_corners
  read_constraints_on_tree
}

# Extract the final parasitics
# The kit has one set of extraction rules, so every corner gets the same file.
proc extract_final_parasitics {{name 6_final}} {
  set_cut_resistances
  extract_parasitics -ext_model_file [setting RCX_RULES]
  foreach corner {SS TT FF} {
    write_spef $::results/${name}_$corner.spef
  }
  read_spef $::results/${name}_SS.spef
}

# Report the limits, the tree and both modes at both corners
proc report_stage {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/${name}_electrical.rpt
  foreach corner {SS FF} {
    report_clock_tree $name func_$corner
    foreach mode {func shift} {
      report_mode $name $mode $corner
    }
  }
}
