# Scan chain stitching

set block [ord::get_db_block]
set chains [setting SCAN_CHAINS]

# Order the scan flops along a serpentine
# Bands of rows are walked east and west in turn, so that each chain is one compact region.
set band [dbu 10.8]
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  list $inst $row [expr {$row % 2 ? -$x : $x}]
}]
set flops [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $flops]] { lindex $entry 0 }]
set total [llength $flops]
puts "scan: $total scan flops into $chains chains"

# Lift dont_touch from the kept nets while the chains are wired
set held [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $held {
  $net setDoNotTouch 0
}

# Give an output pin a net
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Remove what drove a port before the chain took it
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_dead_drivers $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Wire each chain from scan_in to scan_out
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  puts "scan: chain $chain has [llength $members] flops"
}

foreach net $held {
  $net setDoNotTouch 1
}
