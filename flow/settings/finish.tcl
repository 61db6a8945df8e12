# ==============================================================================
# finish.tcl  Fill and final views settings
# ==============================================================================

set filler_cells  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set rcx_rules     $platform/rcx_patterns.rules
