# ==============================================================================
# tree_constraints.tcl  Constraints of the stages after the clock tree
# ==============================================================================

# Port budgets count from the propagated mean arrival at the registers once
# the tree exists. scan_en and test_mode stay free in the flow so that shift
# paths get hold repair, but both are constants in every sign-off mode, so
# no setup path starts from them here. Scan ports are timed at the shift
# period in sign-off and reach no flop in functional mode, so they get no
# setup repair at the functional period either.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_false_path -setup -from [get_ports {scan_en test_mode scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
    set_propagated_clock [all_clocks]
}
