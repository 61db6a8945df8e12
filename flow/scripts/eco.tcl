# ==============================================================================
# eco.tcl  Overlap repair and threshold swaps on the routed database
# ==============================================================================
source flow/scripts/load.tcl
source flow/settings/eco.tcl
load_stage $build_dir/7_route.odb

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

# The mode file picks the port budgets' reference register from the clock
# arrivals at the time it is read, so it is read after the SPEF, as sign-off
# reads it. Read before, on the grt database, the pick moved input hold by
# 12 ps at FF and 31 ps at SS.
source flow/scripts/tree_constraints.tcl
read_tree_constraints
report_stage "routed, extracted"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
sta::with_output_to_variable slew_report {
    report_check_types -max_slew -max_capacitance -violators -digits 4
}
puts $slew_report

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# The flavours of a cell share one layout apart from the implant layers, so
# a swap made on the database keeps every wire. It goes through odb rather
# than the resizer, whose callbacks remove the wires of the cell's nets
# (eco-06). A cell on a hold path takes the next slower flavour, and a cell
# on a setup path or the driver of a slew miss the next faster one.
proc flavour_master {master step} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} { return NULL }
    set index [expr {[lsearch {SL L R} $flavour] + $step}]
    if {$index < 0 || $index > 2} { return NULL }
    set name $stem[lindex {SL L R} $index]
    if {$name in $::dont_use} { return NULL }
    return [[ord::get_db] findMaster $name]
}

proc timed_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc pin_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Cells of the data path, both registers included, and never a cell of the
# clock network. The capturing register counts because its flavour sets its
# hold and setup times (on route-08 an SDFH of the R flavour took 6.4 ps off
# the worst hold miss, from scan_in[12]).
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || $inst in $cells} continue
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {!$clock_cell} { lappend cells $inst }
    }
    return $cells
}

set swap_report [open $build_dir/7_eco_swaps.txt w]
set swap_count 0

# Every cell on the paths below the margin swaps at once, when the other
# check at its pins has the room, and a swap that takes any path of the
# other check below its floor is undone. Trying one cell at a time took more
# than 20 minutes for one round on route-08.
proc swap_paths {path_delay margin step room_property room floor} {
    set ends [find_timing_paths -path_delay $path_delay -slack_max $margin \
                  -group_path_count $::eco_endpoint_limit -endpoint_path_count 1]
    set paths [lmap end $ends { path_cells $end }]
    set swaps {}
    foreach cells $paths {
        foreach inst $cells {
            if {[dict exists $swaps $inst]} continue
            set replacement [flavour_master [$inst getMaster] $step]
            if {$replacement eq "NULL"} continue
            if {[pin_slack [timed_pins $inst] $room_property] < $room} continue
            dict set swaps $inst [list [$inst getMaster] $replacement]
        }
    }
    dict for {inst masters} $swaps { $inst swapMaster [lindex $masters 1] }

    set other [expr {$path_delay eq "min" ? "max" : "min"}]
    set undone 0
    while {1} {
        # Paths are read out before the first swap back, which makes them stale
        set failing {}
        foreach end [find_timing_paths -path_delay $other -slack_max $floor \
                         -group_path_count $::eco_endpoint_limit -endpoint_path_count 1] {
            lappend failing [path_cells $end]
        }
        set reverted 0
        foreach cells $failing {
            foreach inst $cells {
                if {![dict exists $swaps $inst]} continue
                $inst swapMaster [lindex [dict get $swaps $inst] 0]
                dict unset swaps $inst
                incr reverted
            }
        }
        incr undone $reverted
        if {!$reverted} break
    }
    dict for {inst masters} $swaps {
        puts $::swap_report [format "%-6s %-64s %-26s %s" $path_delay [$inst getName] \
                                 [[lindex $masters 0] getName] [[lindex $masters 1] getName]]
    }
    incr ::swap_count [dict size $swaps]
    puts "eco: [llength $ends] $path_delay endpoints below $margin ps, [dict size $swaps] swaps kept, $undone undone"
}

# Hold: slower flavours, where setup has room
swap_paths min $eco_hold_margin_ps 1 slack_max $eco_swap_room_ps $eco_setup_floor_ps

# Setup: faster flavours, where hold has room
swap_paths max $eco_setup_margin_ps -1 slack_min $eco_swap_room_ps $eco_hold_floor_ps

# Slew, the faster flavour of each over-limit pin's driver. The pins are
# read from the violator report, since this STA has no command that lists
# them.
proc slew_violators {} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -violators -digits 4
    }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}

set slew_swaps 0
set drivers {}
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst ni $drivers} { lappend drivers $inst }
    }
}
foreach inst $drivers {
    set master [$inst getMaster]
    set replacement [flavour_master $master -1]
    if {$replacement eq "NULL"} continue
    $inst swapMaster $replacement
    if {[pin_slack [timed_pins $inst] slack_min] < $eco_hold_floor_ps} {
        $inst swapMaster $master
        continue
    }
    puts $swap_report [format "%-8s %-60s %-28s %-28s" slew [$inst getName] [$master getName] [$replacement getName]]
    incr slew_swaps
    incr swap_count
}
puts "eco: [llength $drivers] drivers of slew misses, [llength [slew_violators]] pins still over"
puts "eco: $slew_swaps drivers swapped for slew"
close $swap_report
puts "eco: $swap_count threshold swaps in all ($build_dir/7_eco_swaps.txt)"

# Timing is found again from scratch before the report, because one run on
# dens-03 reported -1,104 ps at SS after its swaps, where a fresh session
# on the saved database read +2.5 ps (eco-11); two reruns of the same
# swaps did not repeat it.
sta::delays_invalid
sta::find_timing -full_update
report_stage "after the ECO"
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
# Buffers and new sizes are left to the route stage, before its detailed
# route, because a detailed route started on a database read from disk
# routes the whole die again (eco-02, and an incremental probe on route-08
# that reached 11 GB before its first pass had reported).
write_db $build_dir/7_eco.odb
