# Clock tree report

# Read a clock pin's early and late clk_core arrival in one scene
proc clock_arrivals {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Read the replica's internal clock latency from a Liberty view at a clock pin slew
# The view gives it as max_clock_tree_path on clk_core, a single value or a table over the pin's input slew.
proc replica_internal_latency {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  if {$start < 0 || ![regexp -start $start \
      {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "$file has no max_clock_tree_path on clk_core"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "$file has no index for $template"
  }
  set index [split $index ,]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set low [lindex $index $i-1]
  set high [lindex $index $i]
  expr {[lindex $values $i-1] + ([lindex $values $i] - [lindex $values $i-1]) * ($slew - $low) / ($high - $low)}
}

# Report insertion and skew of clk_core at SS and FF
# A replica's flops are timed as its pin's arrival plus the internal latency of its view. Insertion is the late
# arrival with the 5% derate, which the internal latency takes too. The figures go to NAME_clock.txt.
proc report_clock_trees {name} {
  set report [open $::results/${name}_clock.txt w]
  foreach corner {SS FF} {
    set scene func_$corner
    set pins {}
    set sinks {}
    set latest 0
    foreach pin [get_pins -of_objects [get_cells -filter "is_macro"] -filter "name == clk_core"] {
      lassign [clock_arrivals $pin $scene] early late
      set middle [expr {($early + $late) / 2}]
      set internal [replica_internal_latency [lindex [corner_libraries $corner] end] [get_property $pin slew_max_rise]]
      lappend pins $middle
      lappend sinks [expr {$middle + $internal}]
      set latest [expr {max($latest, $late + 1.05 * $internal)}]
      puts $report [format "%s %s clock pin %.1f ps, flops %.1f ps" $corner [get_full_name $pin] $middle [expr {$middle + $internal}]]
    }
    set top {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
      if {[get_property [$pin instance] is_macro]} continue
      lassign [clock_arrivals $pin $scene] early late
      lappend top [expr {($early + $late) / 2}]
      set latest [expr {max($latest, $late)}]
    }
    set all [concat $sinks $top]
    set lines [list \
      [format "%s replica pins %.1f to %.1f ps, spread %.1f ps" $corner \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]] \
      [format "%s replica flops at %.1f ps (internal %.1f ps), top flops %.1f to %.1f ps, mean %.1f ps over %d" $corner \
        [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] $internal \
        [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [llength $top]] \
      [format "%s spread over replica and top flops %.1f ps, latest derated insertion %.1f ps" $corner \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $latest]]
    foreach line $lines {
      puts "clock: $line"
      puts $report $line
    }
  }
  close $report
  report_clock_skew -include_internal_latency -digits 1
  report_clock_latency -include_internal_latency -digits 1
}
