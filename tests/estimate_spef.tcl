# Parasitics estimate of a placed layout

foreach lef [concat $::env(CHECK_TECH_LEF) $::env(CHECK_CELL_LEFS) $::env(CHECK_MACRO_LEFS)] {
  read_lef $lef
}
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
read_def $::env(CHECK_DEF)

# Read the clocks, so that their nets take the clock layers' RC
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Estimate the wires from placement with the kit's layer RC
# Clock wires are priced on the layer that the level's tree is routed on, as the flow prices them, because the
# platform's clock figure is that of the thin layers.
source $::env(CHECK_SETRC)
set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "estimate: wrote $::env(CHECK_SPEF) from $::env(CHECK_DEF)"
