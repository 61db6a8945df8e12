# ==============================================================================
# route.tcl  Detailed routing settings
# ==============================================================================

# A register further than a clock cluster's diameter from its leaf buffer
set clock_sink_reach_um    40
# The first pass takes about 2 hours and leaves about 35,000 markers
# (route-04, route-06). The stage ends after the next pass (the router counts
# from 0), which took 3 hours and left 3,972 in route-06, and the remaining
# repair is left to a later stage.
set route_end_iteration    1
# The router peaked at 47.7 GB at 8 threads on this design (route-04)
set route_threads          8
# Extraction rules for the SPEF that the ECO reads
set rcx_rules              $platform/rcx_patterns.rules
