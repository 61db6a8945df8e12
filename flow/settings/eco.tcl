# ==============================================================================
# eco.tcl  Timing repair on the routed database
# ==============================================================================

set rcx_rules            $platform/rcx_patterns.rules
set eco_setup_margin_ps  5
set eco_hold_margin_ps   5
set eco_hold_buffer_pct  10
set eco_displacement_um  {20 20}
set eco_end_iteration    64
set eco_threads          8
