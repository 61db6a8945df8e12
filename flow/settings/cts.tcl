# ==============================================================================
# cts.tcl  Clock tree and post-tree repair settings
# ==============================================================================

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_um   40
set macro_clock_pin    clk
set register_tree_net  core_clk_regs
set macro_clock_buffer BUFx8_ASAP7_75t_L
# Tree levels above the leaf buffers at which each SRAM clock buffer is fed
set macro_clock_levels 2
# Longest wire from a leaf to an SRAM clock pin buffer without a driver
set macro_clock_reach_um 15
set hold_margin_ps     10
set setup_margin_ps    0
set hold_buffer_pct    20
