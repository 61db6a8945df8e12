# ==============================================================================
# route.tcl  Detailed routing settings
# ==============================================================================

# A register further than a clock cluster's diameter from its leaf buffer
set clock_sink_reach_um    40
# Port registers are held within this of the mean clock arrival at SS, half
# the sign-off bar of 5% of the period, since the arrival moves between the
# placement estimate and extraction. A leaf takes sinks up to the fanout limit.
set port_skew_target_ps    30
set clock_leaf_fanout      32
set clock_delay_buffer     BUFx4_ASAP7_75t_L
# Margins of the repair on global-route parasitics, from route-08's hold
# step to extraction (step-01). A margin of 20 ps everywhere put 17,220
# endpoints below it (route-09a), nearly all at FF, where only SRAM inputs
# and scan hops fail at extraction. Those get their own margins: SRAM clock
# pins take 25 ps of hold uncertainty more than the clocks' 8 ps, and scan
# inputs a budget 45 ps earlier than sign-off's, since a chain's first flop
# has no clock path in common with its port. One input's slew rose 3% past
# a 10% margin (signoff-02).
set route_slew_margin_pct  20
set route_setup_margin_ps  5
set route_stage_hold_ps    8
set sram_hold_uncertainty_ps 33
set scan_in_hold_ps        45
# jemalloc's peak was 33 GB at 8 threads in probe-dr and 43.2 GB in
# route-09; the first pass took 17 CPU hours there, so the stage runs alone
# on the machine with 12 of its 15 cores
set route_threads          12
# Detailed-route passes, the first being 0. The passes after the first take
# one to two hours each on this die, and a route started on a routed
# database from disk routes the die again from its first pass (resume-01),
# so an uncapped route does not end within one working session. The stage
# stops after two passes, and the markers left are open items.
set route_end_iteration    1
# Extraction rules for the SPEF that the ECO reads
set rcx_rules              $platform/rcx_patterns.rules
