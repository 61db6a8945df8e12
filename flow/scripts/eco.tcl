# ==============================================================================
# eco.tcl  Timing report on the routed, extracted database
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/eco.tcl
load_stage $build_dir/7_route.odb
source flow/scripts/tree_constraints.tcl
read_tree_constraints

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# The route stage extracts after saving its database, since extraction
# removes the router's patches, which this stage must keep
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/7_route.spef
}
report_stage "routed, extracted"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
sta::with_output_to_variable slew_report {
    report_check_types -max_slew -max_capacitance -violators -digits 4
}
puts $slew_report

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
# The database is passed on unchanged. In this OpenROAD a cell swap on the
# routed database removes the wires of the nets on the cell's pins (84 nets
# after 29 threshold swaps on route-06, eco-06), and a detailed route started
# on a database read from disk routes the whole die again (eco-02). Timing is
# therefore repaired in the route stage, before its detailed route, and this
# stage reports what is left.
write_db $build_dir/7_eco.odb
