# ==============================================================================
# handoff_views.tcl  Abstract, parasitics, constraints or a corner's timing model
# ==============================================================================
# Usage: HANDOFF_ODB=X.odb HANDOFF_VIEW=VIEW HANDOFF_FILE=OUT openroad -exit scripts/handoff_views.tcl
#        VIEW is lef, spef, sdc or a corner (SS, TT, FF). A corner's model and
#        the constraints read HANDOFF_SPEF where it is set, and estimate wires
#        from placement otherwise. sdc writes the mode file HANDOFF_SDC out.
#        Run-time constraints go to HANDOFF_WORK (default: beside the view).
source flow/scripts/load.tcl

proc fail {message} {
    puts "handoff_views: FAIL: $message"
    exit 1
}

foreach name {HANDOFF_ODB HANDOFF_VIEW HANDOFF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set odb    $::env(HANDOFF_ODB)
set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)
set spef   [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
set sdc    [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "constraints/func.sdc"}]
if {![file readable $odb]} { fail "cannot read $odb" }
if {$view ni {lef spef sdc} && ![file readable $lib_dir/$view.list]} { fail "no corner $view in $lib_dir" }
set work_dir [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : [file dirname $output]}]
file mkdir [file dirname $output] $work_dir
read_db $odb

# ------------------------------------------------------------------------------
# Abstract and parasitics
# ------------------------------------------------------------------------------
if {$view eq "lef"} {
    write_abstract_lef $output
    puts "handoff_views: lef: [file tail $output] from [file tail $odb]"
    exit 0
}

# ASAP7 has one RC set, so one SPEF serves every corner
if {$view eq "spef"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output
    puts "handoff_views: spef: [file tail $output] from [file tail $odb]"
    exit 0
}

# Extracted or estimated wires
proc read_wires {corners} {
    if {$::spef ne ""} {
        if {![file readable $::spef]} { fail "cannot read $::spef" }
        foreach corner $corners { read_spef -corner $corner $::spef }
        report_parasitic_annotation
        return "extracted ([file tail $::spef])"
    }
    set_parasitics_estimate
    estimate_parasitics -placement
    return "estimated from placement"
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# The mode file is read as sign-off reads it, after the clock tree, with the
# finish stage's corners. write_sdc then gives each port budget the register
# that the source of the budgets picked on this layout, so the written file
# needs no file of the tools, but holds only for this netlist.
if {$view eq "sdc"} {
    read_timing $repair_corners
    set wires [read_wires $repair_corners]
    set ::clock_tree_built 1
    read_sdc $sdc
    set written [file join $work_dir [file tail $output].written]
    write_sdc -no_timestamp $written

    set source_text ""
    set files [list $sdc]
    while {[llength $files]} {
        set files [lassign $files file]
        set channel [open $file]
        set text [regsub -all -line {^\s*#.*$} [read $channel] ""]
        close $channel
        append source_text $text "\n"
        foreach {line name} [regexp -all -inline -line {^\s*source\M.*?(\w+\.sdc)\W*$} $text] {
            lappend files [file join [file dirname $sdc] $name]
        }
    }
    set channel [open $written]
    set written_text [read $channel]
    close $channel

    # write_sdc leaves set_units out, so the mode file's own line goes first
    set units [regexp -all -inline -line {^[ \t]*set_units\M.*$} $source_text]
    if {![llength $units]} { fail "[file tail $sdc] sets no units" }

    # Every kind of constraint in the mode must come through
    set sdc_commands {create_clock create_generated_clock set_clock_groups set_clock_latency
                      set_clock_transition set_clock_uncertainty set_propagated_clock set_case_analysis
                      set_disable_timing set_driving_cell set_input_transition set_load set_timing_derate
                      set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                      set_multicycle_path set_max_transition set_max_capacitance set_max_fanout}
    set lost {}
    foreach command $sdc_commands {
        if {[regexp "\\m$command\\M" $source_text] && ![regexp -line "^$command\\M" $written_text]} { lappend lost $command }
    }
    if {[regexp {\mat_mean_arrival\M} $source_text] && ![regexp -- {-reference_pin} $written_text]} { lappend lost "-reference_pin" }
    if {[regexp -- {-ignore_clock_latency} $source_text] && ![regexp -- {-ignore_clock_latency} $written_text]} { lappend lost "-ignore_clock_latency" }
    if {[llength $lost]} { fail "write_sdc dropped [join $lost {, }] of [file tail $sdc]" }
    if {[regexp -line {^\s*source\M.*$} $written_text found]} { fail "[file tail $output] still sources a file: $found" }

    set channel [open $output w]
    puts $channel "# [file tail $sdc] of $design as read on [file tail $odb], wires $wires"
    puts $channel [join $units "\n"]
    puts -nonewline $channel $written_text
    close $channel
    file delete $written
    set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $written_text]]
    puts "handoff_views: sdc: [file tail $output] from [file tail $sdc] on [file tail $odb], wires $wires, [llength $references] reference registers"
    exit 0
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------
# Only this corner is loaded: with several, every model takes the slow
# corner's clock-to-output.
read_timing [list $view]
set wires [read_wires [list $view]]

# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a run-time copy of the constraints without it.
# The copy keeps the folder's other files, which the mode file sources.
set copy_dir [file join $work_dir sdc_$view]
file delete -force $copy_dir
file mkdir $copy_dir
set dropped 0
foreach file [glob -directory [file dirname $sdc] *.sdc] {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    incr dropped [expr {[llength $lines] - [llength $kept]}]
    set channel [open [file join $copy_dir [file tail $file]] w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}

# Port budgets follow the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc [file join $copy_dir [file tail $sdc]]

# The constraints as read must hold no driving cell, wherever it came from
set written [file join $copy_dir as_read.sdc]
write_sdc $written
set channel [open $written]
set drivers [regexp -all -line {^\s*set_driving_cell\M} [read $channel]]
close $channel
if {$drivers} { fail "$drivers set_driving_cell commands remain after reading [file tail $sdc]" }

write_timing_model -library_name ${design}_$view -cell_name $design $output
puts "handoff_views: $view: [file tail $output] from [file tail $odb], [file tail $sdc] with $dropped set_driving_cell line removed, wires $wires"
