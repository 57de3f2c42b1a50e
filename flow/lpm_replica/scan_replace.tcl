# Scan flop replacement

# Swap each plain flop for the scan flop of its size and flavor
# The kit's scan flops have only QN, like the plain flops that synthesis maps to, so D, CLK
# and QN carry over and the chains invert from flop to flop. SI stays open until the
# chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Lift dont_touch from the kept nets while their flops are swapped
set held [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $held {
  $net setDoNotTouch 0
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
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
