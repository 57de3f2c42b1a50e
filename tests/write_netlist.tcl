# Netlist from a layout

# Read the technology, the cells and the macros
foreach lef [concat $::env(CHECK_TECH_LEF) $::env(CHECK_CELL_LEFS) $::env(CHECK_MACRO_LEFS)] {
  read_lef $lef
}

# Write the netlist of the DEF without physical-only cells
read_def $::env(CHECK_DEF)
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: wrote $::env(CHECK_NETLIST) from $::env(CHECK_DEF)"
