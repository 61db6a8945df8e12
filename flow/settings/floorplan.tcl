# ==============================================================================
# floorplan.tcl  Floorplan, macro rows, pins and scan flops
# ==============================================================================

set site             asap7sc7p5t
set core_margin_um   2.16
set utilization      0.52
set aspect_ratio     1.3
# Core width and height fixed at RTL freeze (place-03), which the checks hold
# to the two targets above
set core_size_um     {223.938 291.600}
set macro_row_height 84.0
set channel_um       12.0
set pair_gap_um      4.0
set edge_clear_um    15.0
set row_halo_um      2.0
set row_min_um       14.0
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance_um  25
set pin_layers_side  {M4 M6}
set pin_layers_end   {M5 M7}
set pin_depth_um     0.2
set min_routing      M2
set max_routing      M7
set scan_pairs {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Macro rows, west to east. Each column lists instance patterns from the top
# down, then its orientation, the edge of the row it sits against and the gap
# that follows it (a pin channel, the gap of a mirrored pair, or the core edge).
set north_row {
    {{u_walkers.g_desc\[0\]*}}                                 MY  top     channel
    {{u_zone.u_wp_ram*} {u_zone.u_rs_ram*}}                    MY  top     channel
    {{u_staging.g_bank\[0\].u_high*}}                          R0  top     pair
    {{u_staging.g_bank\[1\].u_high*}}                          MY  top     channel
    {{u_staging.g_bank\[2\].u_high*}}                          R0  top     pair
    {{u_staging.g_bank\[3\].u_high*}}                          MY  top     channel
    {{u_reorder.g_bank\[0\]*} {u_reorder.g_bank\[1\]*}}        R0  top     end
}
# The completion stack sits at the top of the south row, which leaves the
# core edge below it free for the translation pins and their logic.
set south_row {
    {{u_walkers.g_desc\[1\]*}}                                 MY  bottom  channel
    {{u_completion.g_half\[0\]*} {u_completion.g_half\[1\]*}}  MY  top     channel
    {{u_staging.g_bank\[0\].u_low*}}                           R0  bottom  pair
    {{u_staging.g_bank\[1\].u_low*}}                           MY  bottom  channel
    {{u_staging.g_bank\[2\].u_low*}}                           R0  bottom  pair
    {{u_staging.g_bank\[3\].u_low*}}                           MY  bottom  channel
    {{u_reorder.g_bank\[2\]*} {u_reorder.g_bank\[3\]*}}        R0  bottom  end
}
set macro_count 18

# ------------------------------------------------------------------------------
# Pins, by edge from one end to the other
# ------------------------------------------------------------------------------
set west_pins  {cmd_valid cmd_ready cmd_data* hreq_valid hreq_ready hreq_data* din_valid din_tag* din_data* cpl_valid cpl_ready cpl_data*}
set east_pins  {dout_valid dout_ready dout_last dout_poison dout_beat* dout_zone* dout_lba* dout_data*}
set south_pins {xlat_req_valid xlat_req_ready xlat_req_id* xlat_req_addr* trans_clk trans_rst_n xlat_rsp_valid xlat_rsp_ready xlat_rsp_fault xlat_rsp_id* xlat_rsp_addr*}
set north_pins {scan_in* scan_en test_mode core_rst_n core_clk scan_out*}
set scan_ports {scan_in scan_out scan_en test_mode}
