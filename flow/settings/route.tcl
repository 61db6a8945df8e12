# ==============================================================================
# route.tcl  Detailed routing settings
# ==============================================================================

# A register further than a clock cluster's diameter from its leaf buffer
set clock_sink_reach_um    40
# Margins of the repair on global-route parasitics, from route-08's step
# to extraction (step-01). Hold at the register and port endpoints fell by
# more than 20 ps at 44 SI and 113 D pins of 38,000 at SS, and by up to
# 43 ps at the first flop of a chain, which has no common clock path with
# its scan input. One input's slew rose 3% past a 10% margin (signoff-02).
set route_slew_margin_pct  20
set route_setup_margin_ps  5
set route_stage_hold_ps    20
set scan_in_hold_ps        45
# jemalloc's peak at 8 threads was 33 GB in probe-dr
set route_threads          8
# Extraction rules for the SPEF that the ECO reads
set rcx_rules              $platform/rcx_patterns.rules
