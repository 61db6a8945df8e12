# ==============================================================================
# finish.tcl  Fill and final views settings
# ==============================================================================

# One filler pair for each threshold flavour, since the placer fills a gap
# only with the implant of the cells beside it (DPL-0050 with RVT alone)
set filler_cells  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                   FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                   FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules     $platform/rcx_patterns.rules
