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
# Clock tree and port registers
# ------------------------------------------------------------------------------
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

# The resets reach every register through the test bypass, and scan_en and
# test_mode are constants in both sign-off modes, so they start no port path
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni [concat $async_inputs scan_en test_mode]} { lappend inputs $port }
}
set port_registers {}
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set register [sta::sta_to_db_inst $inst]
    if {$register ne "NULL" && [[$register getMaster] isSequential]} { dict set port_registers [$register getName] $register }
}
puts "route: [dict size $port_registers] port registers"

# Clock pin arrival of every register at SS, and the mean of each clock
proc register_arrivals {} {
    set arrivals {}
    set means {}
    foreach clock {core_clk trans_clk} {
        lassign [::clock_arrival::measure $clock] name pins corners
        dict set means $clock [expr {[dict get $corners SS] * 1e12}]
        dict for {pin times} $pins {
            dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock [expr {[dict get $times SS] * 1e12}]]
        }
    }
    return [list $arrivals $means]
}

# Offsets from the mean of the port registers below each clock gate or root
proc port_offsets_by_root {port_registers arrivals means} {
    set offsets {}
    dict for {name register} $port_registers {
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] clock arrival
        set net [[$register findITerm CLK] getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set root [expr {[is_clock_buffer $inst] ? [lindex [tree_root $inst] 0] : [$net getName]}]
        dict lappend offsets $root [expr {$arrival - [dict get $means $clock]}]
    }
    return $offsets
}

proc worst_port_register {port_registers arrivals means} {
    set worst {0 ""}
    foreach name [dict keys $port_registers] {
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] clock arrival
        set offset [expr {$arrival - [dict get $means $clock]}]
        if {abs($offset) > abs([lindex $worst 0])} { set worst [list $offset $name] }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Registers far from their leaf clock buffer
# ------------------------------------------------------------------------------
# The tree builder's clustering leaves a few registers on a leaf buffer up to
# 100 um away (run cts-03), whose clock pins then exceed the sign-off slew
# limit. Such a register moves to the nearest leaf buffer that lies at the
# same depth below the same clock gate or root, which carries the same clock
# with about the same latency, when that leaf is at most half as far.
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
# Port registers clocked early
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, and sign-off holds every
# port register within 5% of the period of it. The tree builder balances each
# clock gate's subtree on its own: the command skid and completion output
# subtrees of this RTL's tree arrive 30 to 45 ps early at SS, and the
# data-out subtree spreads from 45 ps early to 8 ps late along the east edge.
# Where all port registers below a gate, or else on one leaf buffer, are
# early and the earliest by more than port_skew_target_ps, a clock buffer
# goes after the gate or ahead of the leaf, for up to three rounds.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc insert_clock_delay {net location loads} {
    set block [ord::get_db_block]
    set index $::delay_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] "port_clock_delay_$index"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "port_clock_delay_${index}_out"]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr ::delay_buffers
    return $buffer
}

estimate_parasitics -placement
lassign [register_arrivals] arrivals means
set delay_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    set by_leaf {}
    dict for {root values} [port_offsets_by_root $port_registers $arrivals $means] {
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        if {$earliest >= -$port_skew_target_ps} continue
        set net [$block findNet $root]
        set driver [net_driver $net]
        if {$latest < 0 && $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set buffer [insert_clock_delay $net [[$driver getInst] getLocation] [input_loads $net]]
            puts [format "route: %s after %s, whose port registers were %+.1f to %+.1f ps from the mean" \
                      [$buffer getName] [[$driver getInst] getName] $earliest $latest]
            incr inserted
        } else {
            dict set by_leaf $root 1
        }
    }
    dict for {name register} $port_registers {
        if {![dict exists $arrivals $name]} continue
        set driver [net_driver [[$register findITerm CLK] getNet]]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
        set leaf [$driver getInst]
        if {![dict exists $by_leaf [lindex [tree_root $leaf] 0]]} continue
        lassign [dict get $arrivals $name] clock arrival
        dict lappend leaf_offsets [$leaf getName] [expr {$arrival - [dict get $means $clock]}]
    }
    if {[info exists leaf_offsets]} {
        dict for {name values} $leaf_offsets {
            set earliest [tcl::mathfunc::min {*}$values]
            set latest [tcl::mathfunc::max {*}$values]
            if {$earliest >= -$port_skew_target_ps || $latest >= 0} continue
            set leaf [$block findInst $name]
            set input [$leaf findITerm A]
            set buffer [insert_clock_delay [$input getNet] [$leaf getLocation] [list $input]]
            puts [format "route: %s ahead of %s, whose port registers were %+.1f to %+.1f ps from the mean" \
                      [$buffer getName] $name $earliest $latest]
            incr inserted
        }
        unset leaf_offsets
    }
    if {!$inserted} break
    estimate_parasitics -placement
    lassign [register_arrivals] arrivals means
}
puts "route: $delay_buffers clock buffers delay early port registers"
global_connect

# ------------------------------------------------------------------------------
# Legalization of the repair cells
# ------------------------------------------------------------------------------
detailed_placement -max_displacement $detail_displacement_um
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Port registers far from the mean clock arrival
# ------------------------------------------------------------------------------
# A port register that is still more than port_skew_target_ps from the mean
# at SS moves to the nearest leaf buffer below the same clock gate or root
# whose registers arrive close to the mean, where that leaf keeps within the
# fanout limit.
estimate_parasitics -placement
lassign [register_arrivals] arrivals means
set leaf_of_root {}
dict for {key buffers} $leaves {
    dict lappend leaf_of_root [lindex $key 0] {*}$buffers
}

# Mean arrival and load count of each leaf buffer
set leaf_arrival {}
set leaf_loads {}
dict for {root buffers} $leaf_of_root {
    foreach leaf $buffers {
        set sum 0.0
        set count 0
        set loads 0
        foreach load [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            incr loads
            set name [[$load getInst] getName]
            if {![dict exists $arrivals $name]} continue
            set sum [expr {$sum + [lindex [dict get $arrivals $name] 1]}]
            incr count
        }
        if {$count} { dict set leaf_arrival [$leaf getName] [expr {$sum / $count}] }
        dict set leaf_loads [$leaf getName] $loads
    }
}

set skew_moves {}
dict for {name register} $port_registers {
    if {![dict exists $arrivals $name]} continue
    lassign [dict get $arrivals $name] clock arrival
    set mean [dict get $means $clock]
    if {abs($arrival - $mean) <= $port_skew_target_ps} continue
    set clock_pin [$register findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set root [expr {[is_clock_buffer $leaf] ? [lindex [tree_root $leaf] 0] : [[$clock_pin getNet] getName]}]
    set best NULL
    set best_distance $reach
    if {[dict exists $leaf_of_root $root]} {
        foreach other [dict get $leaf_of_root $root] {
            if {$other eq $leaf || ![dict exists $leaf_arrival [$other getName]]} continue
            if {abs([dict get $leaf_arrival [$other getName]] - $mean) > $port_skew_target_ps / 2.0} continue
            if {[dict get $leaf_loads [$other getName]] >= $clock_leaf_fanout} continue
            set candidate [distance $other $register]
            if {$candidate < $best_distance} {
                set best $other
                set best_distance $candidate
            }
        }
    }
    if {$best eq "NULL"} {
        puts [format "route: port register %s stays %+.1f ps from the mean on %s" $name [expr {$arrival - $mean}] [$leaf getName]]
        continue
    }
    dict incr leaf_loads [$best getName]
    lappend skew_moves [list $clock_pin [[$best findITerm Y] getNet]]
    puts [format "route: port register %s at %+.1f ps moves from %s to %s (%+.1f ps, %.1f um)" $name \
              [expr {$arrival - $mean}] [$leaf getName] [$best getName] \
              [expr {[dict get $leaf_arrival [$best getName]] - $mean}] [expr {$best_distance / double($dbu)}]]
}
foreach move $skew_moves {
    lassign $move pin net
    $pin disconnect
    $pin connect $net
}
puts "route: [llength $skew_moves] port registers moved nearer the mean clock arrival"
lassign [register_arrivals] arrivals means
lassign [worst_port_register $port_registers $arrivals $means] offset name
puts [format "route: worst port register %s at %+.1f ps from the mean at SS, placement parasitics" $name $offset]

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

lassign [register_arrivals] arrivals means
lassign [worst_port_register $port_registers $arrivals $means] offset name
puts [format "route: worst port register %s at %+.1f ps from the mean at SS, global-route parasitics" $name $offset]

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
