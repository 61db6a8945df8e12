# ==============================================================================
# route.tcl  Detailed routing settings
# ==============================================================================

# A register further than a clock cluster's diameter from its leaf buffer
set clock_sink_reach_um    40
# The first pass alone took over 1.5 hours with about 35,000 markers left
# (route-04, route-05), so the stage stops after it and the repair passes
# are left to a later stage
set route_end_iteration    1
# The router peaked at 47.7 GB at 8 threads on this design (route-04)
set route_threads          8
