# ==============================================================================
# route.tcl  Detailed route and extraction
# ==============================================================================
# The global route's guides and layer range are held in the database
source flow/scripts/load.tcl
source flow/settings/route.tcl
load_stage $build_dir/7_global_route.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $build_dir/7_route_drc.rpt -verbose 1 \
    -droute_end_iter $route_end_iteration

# ASAP7's technology LEF states no antenna rules, so the check is expected
# to find nothing; a finding stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/7_antenna.rpt]
puts "route: $antenna_violations antenna violations"
if {$antenna_violations} { error "antenna violations after detailed route" }

write_db $build_dir/7_route.odb

# ------------------------------------------------------------------------------
# Parasitics for the ECO
# ------------------------------------------------------------------------------
# Extraction removes the router's patches from the wires (211,861 in the DEF
# of route-06's database, 16 after eco-04 had extracted and saved it), so it
# runs once the database is written, and the ECO reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
