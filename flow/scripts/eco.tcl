# ==============================================================================
# eco.tcl  Overlap repair and timing report on the routed database
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/eco.tcl
load_stage $build_dir/7_route.odb
source flow/scripts/tree_constraints.tcl
read_tree_constraints

# ------------------------------------------------------------------------------
# Overlaps from resizing
# ------------------------------------------------------------------------------
# The route stage repairs with every placed cell locked, and an upsized
# locked cell can grow into its neighbour (route-08: SDFHx2 over a BUFx2 by
# one site), which legalization cannot move. Such a cell goes back to the
# widest drive of its family that fits, on the same pins. A master swap
# alone keeps the wires, so the router's vias must still land on the new
# cell's pin shapes; the stage reports each swap.
set block [ord::get_db_block]
set library_masters {}
foreach library [[$block getDb] getLibs] {
    foreach master [$library getMasters] { lappend library_masters $master }
}

proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    return [lsort $names]
}

proc narrower_master {master width} {
    if {![regexp {^(.*)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive suffix]} { return NULL }
    set best NULL
    foreach candidate $::library_masters {
        if {![regexp {^(.*)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$candidate getName] -> other_family other_drive other_suffix]} continue
        if {$other_family ne $family || $other_suffix ne $suffix} continue
        if {[$candidate getWidth] > $width} continue
        if {[signal_pins $candidate] ne [signal_pins $master]} continue
        if {[$candidate getName] in $::dont_use} continue
        if {$best eq "NULL" || [$candidate getWidth] > [$best getWidth]} { set best $candidate }
    }
    return $best
}

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}
set swapped 0
set unresolved 0
dict for {row members} $rows {
    set previous {}
    foreach member [lsort -integer -index 0 $members] {
        set inst [lindex $member 1]
        if {$previous ne "" && [[$previous getBBox] xMax] > [[$inst getBBox] xMin]} {
            set room [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMin]}]
            set master [$previous getMaster]
            set replacement [narrower_master $master $room]
            if {$replacement eq "NULL"} {
                puts "eco: [$previous getName] ([$master getName]) overlaps [$inst getName], no narrower drive fits"
                incr unresolved
            } else {
                $previous swapMaster $replacement
                puts "eco: [$previous getName] [$master getName] -> [$replacement getName], clear of [$inst getName]"
                incr swapped
            }
        }
        set previous $inst
    }
}
puts "eco: $swapped cells narrowed, $unresolved overlaps left"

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
# Apart from the narrowed cells the database is passed on unchanged. A swap
# made through the resizer with an incremental global route open removes
# the wires of the nets on the cell's pins (84 nets after 29 threshold swaps
# on route-06, eco-06), and a detailed route started on a database read from
# disk routes the whole die again (eco-02). Timing is therefore repaired in
# the route stage, before its detailed route, and this stage reports what is
# left.
write_db $build_dir/7_eco.odb
