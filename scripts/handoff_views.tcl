# ==============================================================================
# handoff_views.tcl  Abstract, parasitics or one corner's timing model
# ==============================================================================
# Usage: HANDOFF_ODB=X.odb HANDOFF_VIEW=VIEW HANDOFF_FILE=OUT openroad -exit scripts/handoff_views.tcl
#        VIEW is lef, spef or a corner (SS, TT, FF). A corner's model reads
#        HANDOFF_SPEF where it is set, and estimates wires from placement otherwise.
#        Its run-time constraints go to HANDOFF_WORK (default: beside the model).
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
if {$view ni {lef spef} && ![file readable $lib_dir/$view.list]} { fail "no corner $view in $lib_dir" }
file mkdir [file dirname $output]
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

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------
# Only this corner is loaded: with several, every model takes the slow
# corner's clock-to-output.
read_timing [list $view]

if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    read_spef $spef
    report_parasitic_annotation
    set wires "extracted ([file tail $spef])"
} else {
    set_parasitics_estimate
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a run-time copy of the constraints without it.
# The copy keeps the folder's other files, which the mode file sources.
set work_dir [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : [file dirname $output]}]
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
