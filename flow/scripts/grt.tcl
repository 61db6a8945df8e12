# ==============================================================================
# grt.tcl  Global route and repair with its parasitics
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/grt.tcl
load_stage $build_dir/6_cts.odb
source flow/scripts/tree_constraints.tcl
read_tree_constraints

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/7_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "global route"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup

# Hold repair with global-route parasitics reroutes every touched net in
# turn, which took over half an hour on this design without finishing. The
# short hold paths are repaired with placement parasitics instead, and the
# routing stage starts again from a fresh session, since the router's record
# of the nets does not follow the new hold buffers.
estimate_parasitics -placement
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $route_hold_buffer_pct
report_stage "repair after global route"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
write_db $build_dir/7_grt.odb
