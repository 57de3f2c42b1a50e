# Scan flop replacement

# Swap each plain flop for the scan flop of its size and flavor
# The kit's scan flops have only QN, like the plain flops that synthesis maps to, so the chains
# invert from flop to flop.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Lift dont_touch from the kept nets while their flops are swapped
set held [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $held {
  $net setDoNotTouch 0
}

set swapped 0
foreach inst [$block getInsts] {
  incr swapped [swap_for_scan_flop $inst $scan_enable]
}

foreach net $held {
  $net setDoNotTouch 1
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "flop [$inst getName] ($master) has no scan replacement"
  }
}
puts "scan: $swapped flops swapped for scan flops"
