# ==============================================================================
# eco.tcl  Timing repair on the routed database
# ==============================================================================

set rcx_rules            $platform/rcx_patterns.rules
set eco_setup_margin_ps  5
set eco_hold_margin_ps   5
set eco_hold_buffer_pct  10
set eco_displacement_um  {20 20}
# The route stage stops after its first pass, so the router's repair passes
# would work on every marker left there, not only on the ECO's nets
set eco_end_iteration    1
set eco_threads          8
