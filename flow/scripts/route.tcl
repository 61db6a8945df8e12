# ==============================================================================
# route.tcl  Placement legalization, global and detailed route
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/route.tcl
load_stage $build_dir/7_grt.odb
source flow/scripts/tree_constraints.tcl
read_tree_constraints

# ------------------------------------------------------------------------------
# Legalization of the repair cells
# ------------------------------------------------------------------------------
detailed_placement -max_displacement $detail_displacement_um
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/7_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "global route"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
write_db $build_dir/7_global_route.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# ASAP7's technology LEF states no antenna rules, so the check is expected
# to find nothing; a finding stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/7_antenna.rpt]
puts "route: $antenna_violations antenna violations"
if {$antenna_violations} { error "antenna violations after detailed route" }

write_db $build_dir/7_route.odb
