# ==============================================================================
# grt.tcl  Global route and repair settings
# ==============================================================================

# Signals on M2 to M7, the tree's wires on M5 and above; M8 and M9 carry power
set signal_layers          M2-M7
set clock_layers           M5-M7
# Capacity kept back per layer. M2 carries the pin-access jogs and had half
# of the first pass's markers (route-04), so global routing uses less of it
set layer_adjustment       {M2 0.50 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set congestion_iterations  50
set route_hold_margin_ps   5
set route_hold_buffer_pct  40
# Reach of a repair cell's legalization among the locked cells (one of
# eco-01's buffers found no free site within 20 um)
set route_repair_displacement_um {60 60}
