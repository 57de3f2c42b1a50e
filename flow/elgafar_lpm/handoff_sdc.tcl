# Top hand-off constraints

source flow/elgafar_lpm/read_design.tcl
set database [setting VIEW_DB]
set views [setting VIEW_OUT]
file mkdir $views

# Read the routed top with both modes as sign-off reads them
# The budgets are set against the registers' mean clock arrival behind the tree, so the written files name the
# reference pins that the final layout gives.
set ::clock_tree_built 1
foreach lib [concat [setting SS_LIBS] [setting VIEW_REPLICA_LIB]] {
  read_liberty $lib
}
read_db $database
set_mode func
read_checked_sdc [setting SDC_FUNC]
define_scene func -mode func -liberty [concat [setting SS_LIBS] [setting VIEW_REPLICA_LIB]]
read_checked_sdc -mode shift [setting SDC_SHIFT]
define_scene shift -mode shift -liberty [concat [setting SS_LIBS] [setting VIEW_REPLICA_LIB]]
source flow/parasitics.tcl
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Write each mode
foreach mode {func shift} {
  write_sdc -mode $mode -digits 3 $views/[setting TOP]_$mode.sdc
  puts "views: wrote $views/[setting TOP]_$mode.sdc from $database"
}
