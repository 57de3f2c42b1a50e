# Top hold repair

# Repair hold with the hold cells alone
# Every other buffer is barred while the repair runs, so that a pclk path, which needs 300 ps at FF, gets a few slow
# hold cells rather than a run of small buffers.
proc repair_hold_with_hold_cells {} {
  set buffers [get_lib_cells {*/BUF* */HB*}]
  set hold_cells [get_lib_cells [lmap name [setting HOLD_BUFFER_CELLS] { string cat */ $name }]]
  set_dont_use $buffers
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
  unset_dont_use $buffers
  set_dont_use [setting DONT_USE]
}

# Repair hold and legalize with padding
# Packed tight, the hold cells drove the router into detours around the pclk registers, through which the H-tree runs
# too, so every hold cell gets a site of padding on each side.
proc repair_hold_cells {} {
  repair_hold_with_hold_cells
  set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells */HB*] { get_name $cell }]] -left 1 -right 1
  detailed_placement
}
