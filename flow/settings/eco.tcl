# ==============================================================================
# eco.tcl  Timing repair on the routed database
# ==============================================================================

set eco_setup_margin_ps  5
# Next faster flavour of each threshold, by cell name suffix
set eco_faster_flavour   {_R _L _L _SL}
