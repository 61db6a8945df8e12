# ==============================================================================
# eco.tcl  Timing repair on the routed, extracted database
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/eco.tcl
load_stage $build_dir/7_route.odb
source flow/scripts/tree_constraints.tcl
read_tree_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_eco_routed.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/7_eco_routed.spef
}
report_stage "routed, extracted"

set missed 0
foreach corner $repair_corners {
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "%s hold: worst slack %.1f ps" $corner $hold]
    if {$hold < 0 || [sta::worst_slack -max -corner $corner] < 0} { set missed 1 }
}
if {!$missed} {
    puts "eco: setup and hold met at every repair corner, database unchanged"
    write_db $build_dir/7_eco.odb
    exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The routed cells stay locked; only new buffers and resized cells are
# placed, and only the nets on their pins lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_pct
detailed_placement -max_displacement $eco_displacement_um

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]}]
    $inst setPlacementStatus PLACED
    if {$kept} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    incr changed
}
puts "eco: $changed cells added or resized"
global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------------------
set_thread_count $eco_threads
detailed_route -output_drc $build_dir/7_eco_drc.rpt -droute_end_iter $eco_end_iteration -verbose 1

set antenna_violations [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations"
if {$antenna_violations} { error "antenna violations after the ECO route" }

write_db $build_dir/7_eco.odb
