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
# D, CLK and QN carry over, SE joins scan_en, and SI stays open until the chains are stitched after global
# placement.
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
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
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
