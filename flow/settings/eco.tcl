# ==============================================================================
# eco.tcl  Timing repair on the routed database
# ==============================================================================

set rcx_rules            $platform/rcx_patterns.rules
set eco_setup_margin_ps  5
set eco_hold_margin_ps   5
set eco_hold_buffer_pct  10
set eco_displacement_um  {20 20}
# The route stage leaves markers, which the router's repair passes would
# all work on, so the ECO's route ends after the pass that routes its nets
# (the router counts passes from 0)
set eco_end_iteration    0
set eco_threads          8
