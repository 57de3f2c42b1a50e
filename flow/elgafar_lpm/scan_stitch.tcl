# Scan chain stitching

# Sort each domain's scan flops into its chain
# Chain 4 holds the clk_core flops and chain 5 the pclk flops, spares included. Each chain leaves its scan_in port on
# the east edge. Through the flops of each clock net it runs west through the upper half of the die in 4 um columns,
# up and down in turn, and comes back east through the lower half. The columns are narrow because the pclk flops
# stand packed a few microns apart, and a wider column makes each hop cross it.
set column [dbu 4.0]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set chain_clocks [setting SCAN_CHAINS]
set flop_clock [dict create]
foreach {chain clock} $chain_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {[dict exists $flop_clock $name]} {
      error "[get_full_name $cell] is clocked by both clocks"
    }
    dict set flop_clock $name $chain
  }
}
set members [dict create 4 {} 5 {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $flop_clock $name]} {
    # The timer has not seen the spare flops yet, which hang straight on a clock port's net.
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [lindex [$clock_net getBTerms] 0]}]
    if {$port eq "" || [lsearch -exact $chain_clocks [$port getName]] < 0} {
      error "scan flop $name has no clock"
    }
    dict set flop_clock $name [lindex $chain_clocks [expr {[lsearch -exact $chain_clocks [$port getName]] - 1}]]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip [expr {$x / $column}]
  if {$y >= $middle} {
    set order [list 0 [expr {-$strip}] [expr {$strip % 2 ? $y : -$y}]]
  } else {
    set order [list 1 $strip [expr {$strip % 2 ? -$y : $y}]]
  }
  dict lappend members [dict get $flop_clock $name] [list {*}$order $inst [[[$inst findITerm CLK] getNet] getName] $x]
}

# Connect each chain
# The scan_in port gets a buffer of its own, and the buffer that synthesis left on scan_out (fed by a tie) is moved
# to the last flop. A chain never ends on a synchronizer's first stage, whose output would leave the chip
# unsynchronized.
set port_buffer [$db findMaster [setting PORT_BUFFER]]
foreach {chain clock} $chain_clocks {
  # Keep the flops of each clock net together
  # Each FIFO entry and each APB data word has a clock gate of its own, and a hop between two gated branches sees
  # their skew, which in the shift mode cost hold cells on most such hops. The flops of one clock net follow each
  # other, and the nets follow from east to west by the mean x of their flops.
  set x_sums [dict create]
  set counts [dict create]
  foreach entry [dict get $members $chain] {
    lassign [lrange $entry 4 5] net x
    dict incr x_sums $net $x
    dict incr counts $net
  }
  set nets [lsort -integer -decreasing -index 1 [lmap {net sum} $x_sums { list $net [expr {$sum / [dict get $counts $net]}] }]]
  set ranks [dict create]
  foreach entry $nets {
    dict set ranks [lindex $entry 0] [dict size $ranks]
  }
  set entries [lmap entry [dict get $members $chain] { list [dict get $ranks [lindex $entry 4]] {*}[lrange $entry 0 3] }]

  # Sort by clock net, then half, then column, then height
  # lsort is stable, so the last sort takes the first key.
  foreach index {3 2 1 0} {
    set entries [lsort -integer -index $index $entries]
  }
  set flops [lmap entry $entries { lindex $entry 4 }]
  if {![llength $flops]} {
    error "chain $chain has no flops"
  }
  if {[string match *_sync.capture* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_in_net [$scan_in getNet]
  if {[llength [$scan_in_net getITerms]]} {
    error "scan_in\[$chain\] already drives [llength [$scan_in_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${chain}_buffer]
  set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $scan_in_net
  [$buffer findITerm Y] connect $buffered
  set first_box [[lindex $flops 0] getBBox]
  $buffer setLocation [$first_box xMin] [$first_box yMin]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $previous
    }
  }

  # Measure the hops
  set hops {}
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set a [$from getBBox]
    set b [$to getBBox]
    lappend hops [microns [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]]
  }

  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain on $clock holds [llength $flops] flops on [dict size $ranks] clock nets, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  if {[llength $hops]} {
    puts [format "scan: chain %d hops %.0f um in all, %.1f um on average, %.1f um at most" $chain \
      [tcl::mathop::+ {*}$hops] [expr {[tcl::mathop::+ {*}$hops] / [llength $hops]}] [tcl::mathfunc::max {*}$hops]]
  }
}
