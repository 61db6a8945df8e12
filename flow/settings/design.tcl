# ==============================================================================
# design.tcl  Design, kit and library views
# ==============================================================================

set design         append_reorder
set build_dir      [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set lib_dir        [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set threads        [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform       $::env(FLOW_HOME)/platforms/asap7

set tech_lef       $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
                    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names    {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set macro_lefs     [lmap name $macro_names { string cat $platform/lef/$name.lef }]
set macro_libs     [lmap name $macro_names { string cat $platform/lib/NLDM/$name.lib }]
set dont_use       [split [string trim [read [set channel [open $lib_dir/dont_use.txt]]][close $channel]] "\n"]
set async_inputs   {core_rst_n trans_rst_n}

# Corners and parasitics that every stage after synthesis times with
set repair_corners {SS FF}
set layer_rc_top   {M8 8.4e-3 M9 8.9e-3}
set clock_rc_layer M5
