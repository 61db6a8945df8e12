# ==============================================================================
# global_route.tcl  Legalization, global route and repair
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/grt.tcl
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
# Registers far from their leaf clock buffer
# ------------------------------------------------------------------------------
# The tree builder's clustering leaves a few registers on a leaf buffer up to
# 100 um away (run cts-03), whose clock pins then exceed the sign-off slew
# limit. Such a register moves to the nearest leaf buffer that lies at the
# same depth below the same clock gate or root, which carries the same clock
# with about the same latency, when that leaf is at most half as far.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

set reach [expr {round($clock_sink_reach_um * $dbu)}]
set moved_sinks {}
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
                puts [format "route: %s stays %.1f um from %s" [$register getName] [expr {$current / double($dbu)}] [$leaf getName]]
                continue
            }
            lappend moved_sinks [list $load [[$best findITerm Y] getNet]]
            puts [format "route: %s moves from %s (%.1f um) to %s (%.1f um)" [$register getName] [$leaf getName] \
                      [expr {$current / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
        }
    }
}

foreach move $moved_sinks {
    lassign $move pin net
    $pin disconnect
    $pin connect $net
}
puts "route: [llength $moved_sinks] registers moved to a nearer leaf buffer"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Pin access ahead of the global route, as in the kit's stock flow, so that
# the global router reaches each pin where the detailed router can
pin_access

# The clock layer range binds only the tree's upper levels. Without
# -resistance_aware the leaf nets got 7% of their length on M5 to M7, and
# a 170 um leaf on M2 to M4 gave 258.8 ps at a register's clock pin
# (leaf-01). The router sets the option at every call, so the incremental
# route below repeats it.
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/7_congestion.rpt -verbose -resistance_aware

estimate_parasitics -global_routing
report_stage "global route"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Repair with global-route parasitics
# ------------------------------------------------------------------------------
# The grt stage mends hold with placement parasitics, which read +5.0 ps at
# FF where this global route read -33.2 ps and the routed extraction -29.5 ps
# (route-06). The ECO can only swap thresholds on the routed database, so
# setup and hold are repaired here, before the detailed route, and the new
# cells are legalized with their nets routed again. Every placed cell is
# locked first, because a legalization that also moved the tree and the
# registers to make room left hold at -32.2 ps at FF again.
set placed_masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    dict set placed_masters [$inst getName] [[$inst getMaster] getName]
}
# Slew and capacitance get a margin, since route-06's extraction put 28
# scan-enable and data pins over their slew limit at SS
repair_design -slew_margin $route_slew_margin_pct -cap_margin $route_slew_margin_pct
repair_timing -setup -setup_margin $route_setup_margin_ps

# Flow-only hold margins where extraction moves hold most (step-01): the
# SRAM inputs, whose clock buffers drive long wires, and a chain's first
# flop, which shares no clock path with its scan input. The sign-off
# constraints do not change.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend sram_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}
if {[llength $sram_clock_pins] != $macro_count} { error "route: [llength $sram_clock_pins] SRAM clock pins found" }
set_clock_uncertainty -hold $sram_hold_uncertainty_ps $sram_clock_pins
set core_reference  [at_mean_arrival core_clk]
set trans_reference [at_mean_arrival trans_clk]
for {set chain 0} {$chain < 16} {incr chain} {
    set reference [expr {$chain == 15 ? $trans_reference : $core_reference}]
    set_input_delay {*}$reference -min [expr {-$scan_in_hold_ps}] [get_ports "scan_in\[$chain\]"]
}
repair_timing -hold -hold_margin $route_stage_hold_ps -max_buffer_percent $route_hold_buffer_pct

# A resized cell must be free to move: a locked register upsized by one
# site overlapped its neighbour through the detailed route (route-08).
# Cells are found again by name, since the repair also removes buffers.
set resized 0
dict for {name master} $placed_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "route: $resized resized cells free to move"
global_route -start_incremental
detailed_placement -max_displacement $route_repair_displacement_um
check_placement -verbose
global_route -end_incremental -resistance_aware
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
estimate_parasitics -global_routing
report_stage "repair after global route"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Cells that drive nothing
# ------------------------------------------------------------------------------
# A leaf buffer whose registers have all moved, or a repair buffer whose
# loads went to other buffers, keeps a net with its driver alone, which has
# no guide of this stage's global route and stops the detailed router
# (DRT-0222 in dens-03). These cells are removed after the repair, so that
# its own leftovers go too, and so is a driver that only fed them.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

set unloaded 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[drives_nothing $inst]} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        puts "route: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        incr unloaded
    }
}
puts "route: $unloaded cells without loads removed"

write_db $build_dir/7_global_route.odb
