# ==============================================================================
# synth.tcl  Synthesis settings
# ==============================================================================

set synth_corner     SS
set synth_period_ps  1176
set synth_flop_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_dont_use   {SDF* ICG* DFFASRHQN* DFFLQ* DHL* DLL*}
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.898
set slvt_limit_pct   35
