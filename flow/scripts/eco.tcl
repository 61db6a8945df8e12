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
# The route stage extracts after saving its database, since extraction
# removes the router's patches, which this stage must keep
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/7_route.spef
}
report_stage "routed, extracted"

proc slew_violators {} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -violators -digits 4
    }
    set pins {}
    foreach line [split $report "\n"] {
        if {[string match "*(VIOLATED)*" $line]} { lappend pins [lindex $line 0] }
    }
    return [lsort -unique $pins]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Setup by threshold swaps
# ------------------------------------------------------------------------------
# A detailed route started on a loaded database routes every net again in
# this router (10% of the first pass took 9 min 55 s and 28 GB on route-06),
# so the ECO makes only changes that keep every wire. The threshold flavours
# of a cell share one layout apart from the implant layers.
# A cell swap with no incremental global route open crashes the router's
# callback (signal 11 in GlobalRouter::addDirtyNet)
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down -skip_last_gasp

# ------------------------------------------------------------------------------
# Slew by threshold swaps
# ------------------------------------------------------------------------------
# The driver of each pin over its slew limit moves to the next faster flavour
set swapped {}
foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[dict exists $swapped $name]} continue
        foreach {from to} $eco_faster_flavour {
            if {[string match "*$from" $cell]} {
                set faster "[string range $cell 0 end-[string length $from]]$to"
                replace_cell $name $faster
                dict set swapped $name $faster
                puts "eco: $name $cell -> $faster for the slew at $pin_name"
                break
            }
        }
    }
}
global_route -end_incremental
set left [llength [slew_violators]]
puts "eco: [dict size $swapped] drivers swapped for slew, $left pins still over"

# ------------------------------------------------------------------------------
# Every change keeps its layout
# ------------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} { error "eco: new instance $name" }
    set old [dict get $before $name]
    if {$old eq $master} continue
    regsub {_(R|L|SL)$} $old {} old_base
    regsub {_(R|L|SL)$} $master {} new_base
    if {$old_base ne $new_base} { error "eco: $name changed from $old to $master, not a threshold swap" }
    incr changed
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco: instances removed" }
puts "eco: $changed threshold swaps"

report_stage "after the ECO"
foreach corner $repair_corners {
    puts [format "%s hold: worst slack %.1f ps, not repaired by the ECO" $corner [sta::worst_slack -min -corner $corner]]
}

write_db $build_dir/7_eco.odb
