# ==============================================================================
# cts.tcl  Clock trees for core_clk and trans_clk, then timing repair
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/cts.tcl
load_stage $build_dir/5_scan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They leave the clock net here and are hung on
# the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set iterm [$inst findITerm $macro_clock_pin]
    dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "cts: [dict size $macro_clocks] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Wires are estimated on M5 (load.tcl), where the tree is routed. The first
# branch point lies at the centre of the sinks, which is the die centre.
set_dont_use [get_lib_cells -quiet $dont_use]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um \
    -dont_use_dummy_load \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# register tree macro_clock_levels levels above the leaf buffer nearest that
# pin, so that it is clocked ahead of the registers that launch its inputs.
# This buys the 50 ps hold time of its inputs from the setup slack of the
# paths into it. The north-row SRAMs lie up to 120 um from any leaf buffer,
# and a buffer at the leaf gave their pins over 200 ps of slew, so beyond
# macro_clock_reach_um a second buffer by the leaf drives the long wire.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc is_buffer {inst} { return [string match BUF* [[$inst getMaster] getName]] }

# Leaf buffers of a tree: buffers below the root whose loads are no buffers
proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [output_net $inst]
            set leaf 1
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [is_buffer [$load getInst]]} { set leaf 0 }
            }
            if {$leaf} { lappend leaves $inst } else { lappend nets $output }
        }
    }
    return $leaves
}

proc add_clock_buffer {name master x y input} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

set register_root [$block findNet $register_tree_net]
if {$register_root eq "NULL"} { error "cts: no register tree net $register_tree_net" }
set leaves [leaf_buffers $register_root]
puts "cts: [llength $leaves] leaf buffers on $register_tree_net"
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set reach [expr {round($macro_clock_reach_um * [$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set index 0
dict for {name net_name} $macro_clocks {
    if {$net_name ne "core_clk"} { error "cts: SRAM $name was clocked by $net_name, not core_clk" }
    set macro [$block findInst $name]
    set pin [$macro findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] ok pin_x pin_y

    set nearest {}
    set nearest_distance {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest_distance eq {} || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }

    set feed [input_net $nearest]
    for {set level 1} {$level < $macro_clock_levels} {incr level} {
        set driver [driver_of $feed]
        if {$driver eq "NULL" || ![is_buffer $driver]} break
        set feed [input_net $driver]
    }

    # Long wires get a driver by the leaf buffer
    if {$nearest_distance > $reach} {
        lassign [$nearest getLocation] x y
        set feed [add_clock_buffer "sram_clock_driver_$index" $buffer_master $x $y $feed]
    }

    # The pin buffer stands in the channel that the pin edge faces
    set box [$macro getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - [$buffer_master getWidth] - 2 * $site_width}]
    } else {
        set x [expr {[$box xMax] + 2 * $site_width}]
    }
    set net [add_clock_buffer "sram_clock_buffer_$index" $buffer_master $x $pin_y $feed]
    $pin connect $net
    puts [format "cts: %s fed from %s, %.1f um from the leaf buffer%s" $name [$feed getName] \
              [expr {$nearest_distance / 1000.0}] [expr {$nearest_distance > $reach ? ", with a driver" : ""}]]
    incr index
}
global_connect

# ------------------------------------------------------------------------------
# Scan chains ordered by clock leaf
# ------------------------------------------------------------------------------
# The chains were stitched by location before the tree, so neighbours in a
# chain mostly hang on different leaf buffers. A QN to SI hop has no logic to
# absorb the skew between two leaves, and in route-08 such hops took 19,919 of
# the 23,321 hold buffers. Each chain keeps its flops and its ports, but its
# flops are regrouped by leaf buffer, so that all but the hops between groups
# share their clock path. Groups follow the old chain order by their mean
# position, and inside a group each next flop is the nearest one left. A
# synchronizer's two stages stay together as one unit, first stage first.
source flow/settings/scan.tcl

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc clock_leaf {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
}

# Units of one chain in chain order, each {position leaf x y members}
proc chain_units {index} {
    set net [output_net [$::block findInst "scan_in_buffer_$index"]]
    set out_buffer [$::block findInst "scan_out_buffer_$index"]
    set units {}
    set first ""
    set position 0
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq "NULL"} break
        if {$first ne ""} {
            lappend units [list $position [clock_leaf $first] {*}[location $first] [list $first $next]]
            set first ""
        } elseif {[string match $::sync_first [$next getName]]} {
            set first $next
        } else {
            lappend units [list $position [clock_leaf $next] {*}[location $next] [list $next]]
        }
        incr position
        set net [[$next findITerm QN] getNet]
    }
    if {$first ne ""} { error "cts: chain $index ends on a synchronizer's first stage" }
    if {[[$out_buffer findITerm A] getNet] ne $net} { error "cts: chain $index does not end at scan_out_buffer_$index" }
    return $units
}

proc leaf_order {units start} {
    set groups [dict create]
    foreach unit $units { dict lappend groups [lindex $unit 1] $unit }
    set keyed {}
    dict for {leaf members} $groups {
        set sum 0
        foreach unit $members { incr sum [lindex $unit 0] }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    lassign $start last_x last_y
    set ordered {}
    foreach group [lsort -real -index 0 $keyed] {
        set left [lindex $group 1]
        while {[llength $left]} {
            set best 0
            set best_distance {}
            set index 0
            foreach unit $left {
                set distance [expr {abs([lindex $unit 2] - $last_x) + abs([lindex $unit 3] - $last_y)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered $unit
            set last_x [lindex $unit 2]
            set last_y [lindex $unit 3]
        }
    }
    return $ordered
}

proc shared_hops {units} {
    set shared 0
    for {set index 1} {$index < [llength $units]} {incr index} {
        if {[lindex $units $index 1] eq [lindex $units [expr {$index - 1}] 1]} { incr shared }
    }
    return $shared
}

set chain_file [open $build_dir/6_cts_chains.txt w]
set hops_before 0
set hops_after 0
set hop_count 0
for {set index 0} {$index < $core_chains + 1} {incr index} {
    set units [chain_units $index]
    set in_buffer [$block findInst "scan_in_buffer_$index"]
    set ordered [leaf_order $units [location $in_buffer]]
    incr hops_before [shared_hops $units]
    incr hops_after [shared_hops $ordered]
    incr hop_count [expr {[llength $units] - 1}]

    set out_pin [[$block findInst "scan_out_buffer_$index"] findITerm A]
    $out_pin disconnect
    set previous [output_net $in_buffer]
    foreach unit $ordered {
        foreach inst [lindex $unit 4] {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $chain_file "$index [$inst getName]"
        }
    }
    $out_pin connect $previous
}
close $chain_file
puts "cts: scan hops that share a leaf buffer, $hops_before of $hop_count before, $hops_after after"

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
source flow/scripts/tree_constraints.tcl
read_tree_constraints
estimate_parasitics -placement
report_stage "clock tree"
foreach corner $repair_corners {
    report_clock_skew -corner $corner
}

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
detailed_placement -max_displacement $detail_displacement_um
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
detailed_placement -max_displacement $detail_displacement_um
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage "repair after the tree"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
report_checks -corner SS -path_delay max
report_checks -corner FF -path_delay min
write_db $build_dir/6_cts.odb
