# Timing report by mode

# Read the slacks of an endpoint report
proc endpoint_slacks {report} {
  set slacks {}
  foreach line [split $report \n] {
    if {[regexp {(-?[0-9]+\.[0-9]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Report one mode at one corner
# Without a corner the mode's own scene is read at SS, as at placement. With one, the scene
# MODE_CORNER is read and the files are named NAME_MODE_CORNER. The figures go to the log and to
# NAME_MODE.txt, the five worst setup paths to NAME_MODE_setup.rpt and the five worst hold paths
# to NAME_MODE_hold.rpt.
proc report_mode {name mode {corner ""}} {
  if {$corner eq ""} {
    set scene [get_scenes $mode]
    set label SS
  } else {
    set scene [get_scenes ${mode}_$corner]
    set label $corner
    set mode ${mode}_$corner
  }
  report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::results/${name}_${mode}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $::results/${name}_${mode}_hold.rpt

  with_output_to_variable worst_setup {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 1
  }
  with_output_to_variable failing_setup {
    report_checks -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -format end -digits 1
  }
  with_output_to_variable worst_hold {
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 1
  }
  with_output_to_variable failing_hold {
    report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -format end -digits 1
  }
  set setup [tcl::mathfunc::min {*}[endpoint_slacks $worst_setup]]
  set hold [tcl::mathfunc::min {*}[endpoint_slacks $worst_hold]]
  set tns 0.0
  foreach slack [endpoint_slacks $failing_setup] {
    set tns [expr {$tns + $slack}]
  }
  set hold_tns 0.0
  foreach slack [endpoint_slacks $failing_hold] {
    set hold_tns [expr {$hold_tns + $slack}]
  }
  set summary [format "%s %s %s: setup worst %.1f ps, TNS %.1f ps over %d ends, hold worst %.1f ps, TNS %.1f ps over %d ends" \
    $name [regsub {_(SS|FF)$} $mode {}] $label $setup $tns [llength [endpoint_slacks $failing_setup]] \
    $hold $hold_tns [llength [endpoint_slacks $failing_hold]]]
  puts "timing: $summary"
  set figures [open $::results/${name}_${mode}.txt w]
  puts $figures $summary
  close $figures

  puts "timing: five worst setup paths of $mode"
  report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

# Report both modes at SS and FF
proc report_corners {name} {
  foreach corner {SS FF} {
    foreach mode {func shift} {
      report_mode $name $mode $corner
    }
  }
}

# Report the clock arrival at the register clock pins of one scene
# Late arrivals are compared with late arrivals, so the spread is the tree's own skew without
# the derates' difference. Flops and SRAMs are reported apart, and both go to NAME_clock.txt.
proc report_clock_tree {name scene} {
  set times {flops {} srams {}}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {
      report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "srams" : "flops"}]
    dict lappend times $kind $late
  }
  set lines {}
  dict for {kind values} $times {
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%s %s clock to %d %s: latency min %.1f ps, max %.1f ps, mean %.1f ps, spread %.1f ps" \
      $name $scene [llength $values] $kind $low $high $mean [expr {$high - $low}]]
  }
  set all [concat [dict get $times flops] [dict get $times srams]]
  lappend lines [format "%s %s clock to all sinks: spread %.1f ps" $name $scene \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  set figures [open $::results/${name}_${scene}_clock.txt w]
  foreach line $lines {
    puts "clock: $line"
    puts $figures $line
  }
  close $figures
}
