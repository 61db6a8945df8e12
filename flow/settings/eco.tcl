# ==============================================================================
# eco.tcl  Threshold swap settings
# ==============================================================================

# Hold and setup are repaired to the margins, and a swap may not take the
# other check at the cell's pins below its floor
set eco_hold_margin_ps     2
set eco_setup_margin_ps    2
set eco_hold_floor_ps      2
set eco_setup_floor_ps     2
set eco_endpoint_limit     2000
# A cell swaps only when the other check at its pins has this much room,
# since a swap between adjacent flavours moves a cell's delay by a few ps
set eco_swap_room_ps       20
