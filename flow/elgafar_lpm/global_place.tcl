# Top global placement

source flow/elgafar_lpm/read_design.tcl
read_stage 2_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Find the cells on the path from a net to a pin or port, at most depth cells deep, or -1 if there is none
proc port_path {net target depth} {
  if {$net eq "NULL"} {
    return -1
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return {}
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $target} {
      return {}
    }
  }
  if {$depth == 0} {
    return -1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set rest [port_path [$output getNet] $target [expr {$depth - 1}]]
      if {$rest ne -1} {
        return [concat [list $inst] $rest]
      }
    }
  }
  return -1
}

# Buffer the ports
# Every port that switches needs a buffer. They go in ahead of placement, so that the spare groups reach them too.
buffer_ports -buffer_cell [setting PORT_BUFFER]

# Keep the APB block at the west end of the spine
# The register file's own cells go in a region at the spine's west end, beside the APB pins. Cells that repair adds
# join no region and are kept out of it, so the region is no wider than the register file needs.
set west [[$block findInst u_replica0] getBBox]
set south [[$block findInst u_replica4] getBBox]
set halo [dbu [setting MACRO_HALO]]
set apb_region [odb::dbRegion_create $block apb_block]
$apb_region setRegionType INCLUSIVE
set apb_box [list [[$block getCoreArea] xMin] [expr {[$south yMax] + $halo}] \
  [expr {[[$block getCoreArea] xMin] + [dbu [setting APB_BLOCK_WIDTH]]}] [expr {[$west yMin] - $halo}]]
odb::dbBox_create $apb_region {*}$apb_box
set apb_group [odb::dbGroup_create $apb_region apb_block]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]]} {
    $apb_group addInst $inst
    incr members
  }
}
puts "apb_block: $members cells"

# Place the cells
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_placement -timing_driven -density [setting PLACE_DENSITY]

# Pull the port gates to their pins
# The cells between a key or result port and its replica pin (the port buffer and the reset gate) go straight
# across from the pin, so that the top spends no more than its 50 ps on these wires. Their other inputs come from
# the spine and are repaired later.
set moved 0
set port_gates [dict create]
set gate_points [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(key|result)([0-7])_(.+)$} [$bterm getName] -> kind pipeline field]} continue
  set replica_pin [[$block findInst u_replica$pipeline] findITerm ${kind}_$field]
  if {[$bterm getIoType] eq "INPUT"} {
    set path [port_path [$bterm getNet] $replica_pin 12]
  } else {
    set path [port_path [$replica_pin getNet] $bterm 12]
  }
  if {$path eq -1} {
    error "no path from [$bterm getName] to its replica pin"
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set replica_box [[$block findInst u_replica$pipeline] getBBox]
  set y [expr {$pipeline < 4 ? ([$replica_box yMax] + [$pin_box yMin]) / 2 : ([$replica_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst $path {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
    dict set port_gates $inst 1
  }
  if {$field in {valid ready}} {
    dict lappend gate_points $pipeline [list $x $y]
  }
}
puts "moved $moved port gates to their pins"

# Find the cells that a cell drives, at most depth cells deep, short of the cells in stop
proc fanout_cells {inst stop depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set next [$load getInst]
      if {![$load isInputSignal] || [$next isBlock] || [dict exists $stop $next]} continue
      lappend found $next {*}[fanout_cells $next $stop [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# Put each key port's open flag beside its gates
# The broadcast's open flag for the pipeline and the gates that it drives go to the middle of the valid and ready
# gates, so that the flag drives short wires to the ports. Only its input comes from the spine, a whole cycle away.
set reset_cells 0
for {set pipeline 0} {$pipeline < 8} {incr pipeline} {
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "u_broadcast.replica_open\[$pipeline\]" $name] == 0} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    error "found [llength $flops] open flags for pipeline $pipeline, not 1"
  }
  set cells $flops
  foreach flop $flops {
    lappend cells {*}[fanout_cells $flop $port_gates 12]
  }
  set cells [lsort -unique $cells]
  set points [dict get $gate_points $pipeline]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [lindex $points 0 1]
  foreach inst $cells {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr reset_cells [llength $cells]
  puts "pipeline $pipeline: [join [lmap inst $cells { $inst getName }] {, }] at the key gates"
}
puts "moved $reset_cells open flags and their cells to the key gates"

# Put each pipeline's first error return stage beside its replica's error pins
# The replica's error flags and init_done leave late in the cycle, so the column stage of the return path stands at
# the pins, and the next cycle carries the flags along the spine.
set return_cells 0
for {set pipeline 0} {$pipeline < 8} {incr pipeline} {
  set replica [$block findInst u_replica$pipeline]
  set cells {}
  set xs {}
  foreach iterm [$replica getITerms] {
    if {![regexp {^(err_|init_done)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $replica || ![$load isInputSignal]} continue
      lappend cells $inst
      if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        lappend cells {*}[fanout_cells $inst {} 1]
      }
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] == 0} {
    error "found no error return cells for pipeline $pipeline"
  }
  set replica_box [$replica getBBox]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {$pipeline < 4 ? [$replica_box yMin] - 2 * $halo : [$replica_box yMax] + 2 * $halo}]
  set x [expr {$x - [tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]] / 2}]
  foreach inst $cells {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr return_cells [llength $cells]
}
puts "moved $return_cells error return cells to their replicas' pins"

# Legalize
# Buffers added by timing-driven placement can stand over the replicas until they are legalized, and the spare groups
# must be chosen from legal places.
detailed_placement
write_stage 3_1_global_place_cells

# Add the spare groups
source flow/elgafar_lpm/spares.tcl

# Stitch the chains
source flow/elgafar_lpm/scan_stitch.tcl

write_stage 3_1_global_place
