# ==============================================================================
# finish.tcl  Filler cells, final database, DEF, netlist and parasitics
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/finish.tcl
load_stage $build_dir/7_eco.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Filler cells only: decaps placed after routing can break spacing to wires
filler_placement $filler_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_final.spef

foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/8_final.spef
}
# Port budgets are read after the SPEF, as in the ECO stage
source flow/scripts/tree_constraints.tcl
read_tree_constraints
report_stage "final"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
