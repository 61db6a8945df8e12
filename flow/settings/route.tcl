# ==============================================================================
# route.tcl  Detailed routing settings
# ==============================================================================

# A register further than a clock cluster's diameter from its leaf buffer
set clock_sink_reach_um    40
# The first pass left about 35,000 markers and the second 3,972 (route-06),
# so the router goes on with its repair passes until none is left or the
# 21st pass ends (it counts from 0)
set route_end_iteration    20
# jemalloc's peak at 8 threads was 33 GB in probe-dr
set route_threads          10
# Extraction rules for the SPEF that the ECO reads
set rcx_rules              $platform/rcx_patterns.rules
