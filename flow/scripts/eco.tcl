# ==============================================================================
# eco.tcl  Timing repair on the routed, extracted database
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/eco.tcl
load_stage $build_dir/7_route.odb
source flow/scripts/tree_constraints.tcl
read_tree_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Registers far from their leaf clock buffer
# ------------------------------------------------------------------------------
# The tree builder's clustering leaves a few registers on a leaf buffer up to
# 90 um away (run route-05), whose clock pins then exceed the sign-off slew
# limit. Such a register moves to the nearest leaf buffer that lies at the
# same depth below the same clock gate or root, which carries the same clock
# with about the same latency, when that leaf is at most half as far.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_clock_buffer {inst} {
    return [expr {[string match BUF* [[$inst getMaster] getName]] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"}]
}

# Net above the chain of buffers that feeds a leaf, and the chain's length
proc tree_root {inst} {
    set depth 1
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return [list [$net getName] $depth] }
        set inst [$driver getInst]
        incr depth
    }
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set registers 0
    set macros 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} { incr macros }
        if {[$master isSequential]} { incr registers }
    }
    # SRAM clock buffers carry an early clock and take no register
    if {$registers && !$macros} { dict lappend leaves [tree_root $inst] $inst }
}

set reach [expr {round($eco_clock_reach_um * $dbu)}]
set moved_sinks {}
set clock_nets {}
dict for {root buffers} $leaves {
    foreach leaf $buffers {
        set net [[$leaf findITerm Y] getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set register [$load getInst]
            if {![[$register getMaster] isSequential]} continue
            set current [distance $leaf $register]
            if {$current <= $reach} continue
            set best $leaf
            set best_distance $current
            foreach other $buffers {
                set candidate [distance $other $register]
                if {$candidate < $best_distance} {
                    set best $other
                    set best_distance $candidate
                }
            }
            if {$best eq $leaf || 2 * $best_distance > $current} {
                puts [format "eco: %s stays %.1f um from %s" [$register getName] [expr {$current / double($dbu)}] [$leaf getName]]
                continue
            }
            lappend moved_sinks [list $load [[$best findITerm Y] getNet]]
            dict set clock_nets [$net getName] $net
            dict set clock_nets [[[$best findITerm Y] getNet] getName] [[$best findITerm Y] getNet]
            puts [format "eco: %s moves from %s (%.1f um) to %s (%.1f um)" [$register getName] [$leaf getName] \
                      [expr {$current / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
        }
    }
}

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
if {!$missed && ![llength $moved_sinks]} {
    puts "eco: setup and hold met at every repair corner and no register to move, database unchanged"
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
foreach move $moved_sinks {
    lassign $move pin net
    $pin disconnect
    $pin connect $net
}
dict for {name net} $clock_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $moved_sinks] registers moved to a nearer leaf buffer"
if {$missed} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_pct
}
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
