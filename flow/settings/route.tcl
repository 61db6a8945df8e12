# ==============================================================================
# route.tcl  Detailed routing settings
# ==============================================================================

# A register further than a clock cluster's diameter from its leaf buffer
set clock_sink_reach_um    40
# Two passes (the count starts at 0). In route-07 each repair pass took an
# hour or more and removed about two fifths of the markers left, so further
# passes would not close the route within a day; what is left goes to the
# sign-off run's list until the cell density at the markers is lowered
set route_end_iteration    1
# jemalloc's peak at 8 threads was 33 GB in probe-dr
set route_threads          10
# Extraction rules for the SPEF that the ECO reads
set rcx_rules              $platform/rcx_patterns.rules
