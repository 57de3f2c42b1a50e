# Scan flop replacement

# Find the reset synchronizers' flops
# They stay off the chains, because test_mode bypasses them and their outputs reset the logic that is shifted.
proc is_reset_synchronizer {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern [setting RESET_SYNCHRONIZERS] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every other flop for the scan flop of its size and flavor
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && [is_reset_synchronizer $inst]} {
    incr kept
    continue
  }
  if {[string match DFFASR* $master]} {
    error "[$inst getName] ($master) has an asynchronous reset outside the reset synchronizers"
  }
  incr swapped [swap_for_scan_flop $inst $scan_enable]
}

# Refuse storage that the chains can't reach
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![is_reset_synchronizer $inst]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
if {$kept != [setting RESET_SYNCHRONIZER_FLOPS]} {
  error "found $kept reset synchronizer flops, expected [setting RESET_SYNCHRONIZER_FLOPS]"
}
puts "scan: $swapped flops swapped for scan flops, $kept reset synchronizer flops left off the chains"
