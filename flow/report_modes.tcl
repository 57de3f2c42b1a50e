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

# Report one mode's scene at the slow corner
# The figures go to the log and to NAME_MODE.txt, the five worst setup paths to NAME_MODE_setup.rpt
# and the five worst hold paths to NAME_MODE_hold.rpt.
proc report_mode {name mode} {
  set scene [get_scenes $mode]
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
  set summary [format "%s %s SS: setup worst %.1f ps, TNS %.1f ps over %d ends, hold worst %.1f ps, TNS %.1f ps over %d ends" \
    $name $mode $setup $tns [llength [endpoint_slacks $failing_setup]] \
    $hold $hold_tns [llength [endpoint_slacks $failing_hold]]]
  puts "timing: $summary"
  set figures [open $::results/${name}_${mode}.txt w]
  puts $figures $summary
  close $figures

  puts "timing: five worst setup paths of $mode"
  report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
