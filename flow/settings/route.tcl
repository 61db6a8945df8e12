# ==============================================================================
# route.tcl  Global and detailed routing settings
# ==============================================================================

# Signals on M2 to M7, the tree's wires on M5 and above; M8 and M9 carry power
set signal_layers          M2-M7
set clock_layers           M5-M7
set layer_adjustment       0.25
set congestion_iterations  50
set route_hold_margin_ps   5
set route_hold_buffer_pct  40
set route_end_iteration    64
# The router peaked at 47.7 GB at 8 threads on this design (route-04)
set route_threads          6
