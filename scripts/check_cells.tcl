# ==============================================================================
# check_cells.tcl  Removed cells and SLVT share in a netlist
# ==============================================================================
# Usage: tclsh scripts/check_cells.tcl NETLIST.v ?REMOVED_LIST? ?SLVT_LIMIT_PCT?

if {[llength $argv] < 1} {
    puts stderr "usage: check_cells.tcl NETLIST.v ?REMOVED_LIST? ?SLVT_LIMIT_PCT?"
    exit 2
}
lassign $argv netlist removed_list limit_pct
if {$removed_list eq ""} { set removed_list build/lib/removed_cells.txt }
if {$limit_pct eq ""} { set limit_pct 35 }

proc fail {message} {
    puts stderr "check_cells: FAIL: $message"
    exit 1
}

foreach path [list $netlist $removed_list] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# ------------------------------------------------------------------------------
# Removed cells
# ------------------------------------------------------------------------------
set channel [open $removed_list]
set removed {}
foreach line [split [read $channel] "\n"] {
    if {[llength $line]} { dict set removed [lindex $line 0] [lrange $line 1 end] }
}
close $channel
if {![dict size $removed]} { fail "$removed_list lists no cells" }

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
# Every ASAP7 cell name ends in its flavour; macros are counted apart
set channel [open $netlist]
set text [read $channel]
close $channel
set text [regsub -all {//[^\n]*} $text ""]

set counts {}
set total 0
set slvt 0
set macros 0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:#\([^;]*?\)\s*)?(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $text] {
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
        dict incr counts $master
        incr total
        if {$flavour eq "SL"} { incr slvt }
    } elseif {[string match fakeram* $master]} {
        incr macros
    }
}
if {!$total} { fail "$netlist holds no ASAP7 cell instance" }

set bad {}
dict for {master count} $counts {
    if {[dict exists $removed $master]} {
        lappend bad "$master ($count, [dict get $removed $master])"
    }
}

set share [expr {100.0 * $slvt / $total}]
puts [format "check_cells: %s: %d cells, %d macros, SLVT %d (%.1f%%, limit %s%%)" \
        [file tail $netlist] $total $macros $slvt $share $limit_pct]

if {[llength $bad]} { fail "removed cells in [file tail $netlist]: [join $bad {, }]" }
if {$share > $limit_pct} { fail [format "SLVT share %.1f%% is above %s%%" $share $limit_pct] }
puts "check_cells: PASS"
