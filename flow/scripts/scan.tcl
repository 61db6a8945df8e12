# ==============================================================================
# scan.tcl  Scan chains stitched by location
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/scan.tcl
load_stage $build_dir/4_place.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------
# Each clock port's net is followed through clock gates and buffers to the
# flops that it clocks.
proc clocked_flops {port} {
    set flops {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $::scan_flop_pattern $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
            } elseif {[regexp {^(ICG|BUF|CKINV|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $flops
}

set core_flops  [clocked_flops core_clk]
set trans_flops [clocked_flops trans_clk]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} { incr scan_count }
}
if {[llength $core_flops] + [llength $trans_flops] != $scan_count} {
    error "scan: [llength $core_flops] + [llength $trans_flops] flops traced from the clocks, $scan_count scan flops"
}
puts "scan: [llength $core_flops] core_clk flops, [llength $trans_flops] trans_clk flops"

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------
# A synchronizer's two stages stay together, first stage then second, so that
# no chain ends on a first stage and no first stage feeds any other flop. The
# second stage is the flop whose D the first stage drives, through at most one
# inverter.
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    set depth 0
    while {[llength $nets] && $depth < 2} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
                    if {$pin eq "D"} { return $inst }
                } elseif {[$iterm isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
        incr depth
    }
    error "scan: synchronizer [$first getName] has no second stage"
}

proc scan_units {flops} {
    set pairs {}
    set seconds {}
    foreach inst $flops {
        if {![string match $::sync_first [$inst getName]]} continue
        set second [second_stage $inst]
        dict set pairs [$inst getName] $second
        dict set seconds [$second getName] 1
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $seconds $name]} continue
        lassign [$inst getLocation] x y
        set members [list $inst]
        if {[dict exists $pairs $name]} { lappend members [dict get $pairs $name] }
        lappend units [list $x $y $members]
    }
    return $units
}

# Units are cut into chains of equal length by x; each chain runs south down
# its western half and back north up its eastern half, so that both of its
# ends lie near the scan ports on the north edge.
proc order_chains {units count} {
    set units [lsort -integer -index 0 $units]
    set total [llength $units]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set group [lrange $units $first $last]
        set middle [expr {[llength $group] / 2}]
        set west [lsort -integer -decreasing -index 1 [lrange $group 0 [expr {$middle - 1}]]]
        set east [lsort -integer -increasing -index 1 [lrange $group $middle end]]
        set flops {}
        foreach unit [concat $west $east] { lappend flops {*}[lindex $unit 2] }
        lappend chains $flops
    }
    return $chains
}

set chains [order_chains [scan_units $core_flops] $core_chains]
lappend chains {*}[order_chains [scan_units $trans_flops] 1]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# scan_out stands tied low in the RTL: its tie cell goes, and the last flop's
# QN drives the port through a buffer placed at the port, which the tree
# stage legalizes. scan_in has no load until now and gets its buffer in the
# same way. SDFH has only QN, so every stage inverts.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc place_port_buffer {name bterm} {
    set buffer [odb::dbInst_create $::block $::port_buffer_master $name]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$::core xMin]), [$::core xMax] - [$::port_buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$::core yMin]), [$::core yMax] - [$::port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set core [$block getCoreArea]
set stitched 0
set chain_index 0
foreach flops $chains {
    set in_name "scan_in\[$chain_index\]"
    set in_buffer [place_port_buffer "scan_in_buffer_$chain_index" [$block findBTerm $in_name]]
    [$in_buffer findITerm A] connect [port_net $in_name]
    set previous [odb::dbNet_create $block "scan_chain_${chain_index}_in"]
    [$in_buffer findITerm Y] connect $previous
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr stitched
    }

    set out [$block findBTerm "scan_out\[$chain_index\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIELO* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    set buffer [place_port_buffer "scan_out_buffer_$chain_index" $out]
    set port_net [odb::dbNet_create $block "scan_out\[$chain_index\]"]
    if {$port_net eq "NULL"} { error "scan: net scan_out\[$chain_index\] exists" }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out connect $port_net
    puts [format "scan: chain %2d, %5d flops, last %s" $chain_index [llength $flops] [[lindex $flops end] getName]]
    incr chain_index
}

# Every scan flop is in exactly one chain
set total [expr {[llength $core_flops] + [llength $trans_flops]}]
if {$stitched != $total} { error "scan: $stitched flops stitched of $total" }
foreach inst [concat $core_flops $trans_flops] {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { error "scan: [$inst getName] still loops to itself" }
}

# Chain order for the shift simulation and the floorplan check
set channel [open $build_dir/5_scan_chains.txt w]
set chain_index 0
foreach flops $chains {
    foreach inst $flops { puts $channel "$chain_index [$inst getName]" }
    incr chain_index
}
close $channel

global_connect
write_db $build_dir/5_scan.odb
write_verilog $build_dir/5_scan.v
