# Endpoint slack of a routed layout

# Read the layout as the final stage reads it
# The stage is read from the folder of SLACK_DB, which may belong to another build.
source flow/$::env(LEVEL)/read_design.tcl
set database [setting SLACK_DB]
set ::results [file dirname $database]
read_stage_on_tree [file rootname [file tail $database]]

# Annotate the wires
# A SPEF annotates every net. Without one, the wires are estimated as the stage before routing estimates them.
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
  puts "slack: parasitics from $::env(SLACK_SPEF)"
} else {
  estimate_parasitics -[setting SLACK_ESTIMATE]
  puts "slack: parasitics estimated from [setting SLACK_ESTIMATE]"
}

# Write every endpoint's worst slack, setup at SS and hold at FF in the functional mode
set out [setting SLACK_OUT]
file mkdir [file dirname $out]
foreach {check delay scene} {setup max func_SS hold min func_FF} {
  with_output_to_variable report {
    report_checks -path_delay $delay -scenes [get_scenes $scene] -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 4
  }
  set file [open ${out}_$check.txt w]
  puts $file $report
  close $file
  puts "slack: wrote ${out}_$check.txt"
}
