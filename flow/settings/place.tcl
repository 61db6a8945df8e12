# ==============================================================================
# place.tcl  Placement and repair settings
# ==============================================================================

set place_density          0.60
set setup_margin_ps        0
set detail_displacement_um {100 100}
