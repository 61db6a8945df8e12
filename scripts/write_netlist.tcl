# ==============================================================================
# write_netlist.tcl  Stage netlist with its physical-only cells
# ==============================================================================
# Usage: NETLIST_ODB=X.odb NETLIST_FILE=X.v openroad -exit scripts/write_netlist.tcl
#        NETLIST_COMPARE_ONLY=1 compares an existing NETLIST_FILE and writes nothing
#        NETLIST_PHYSICAL=0 leaves the tap, filler and other physical-only cells out

proc fail {message} {
    puts "write_netlist: FAIL: $message"
    exit 1
}

foreach name {NETLIST_ODB NETLIST_FILE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set odb          $::env(NETLIST_ODB)
set netlist      $::env(NETLIST_FILE)
set compare_only [expr {[info exists ::env(NETLIST_COMPARE_ONLY)] && $::env(NETLIST_COMPARE_ONLY)}]
set keep_physical [expr {![info exists ::env(NETLIST_PHYSICAL)] || $::env(NETLIST_PHYSICAL)}]
if {![file readable $odb]} { fail "cannot read $odb" }
read_db $odb

set expected {}
set physical 0
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        incr physical
        dict set physical_masters [$master getName] 1
        if {!$keep_physical} continue
    }
    dict incr expected [$master getName]
}

# Taps, fillers and decaps have no Liberty view. write_verilog keeps them as
# instances without pins, and leaves the supply pins out.
if {!$compare_only} {
    if {$keep_physical} {
        write_verilog $netlist
    } else {
        write_verilog -remove_cells [dict keys $physical_masters] $netlist
    }
}
if {![file readable $netlist]} { fail "cannot read $netlist" }

# ------------------------------------------------------------------------------
# Instances against the database
# ------------------------------------------------------------------------------
set channel [open $netlist]
set text [read $channel]
close $channel
set found {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $text] {
    if {[dict exists $expected $master] || [dict exists $physical_masters $master]} { dict incr found $master }
}

set missing {}
if {!$keep_physical} {
    foreach master [dict keys $physical_masters] {
        if {[dict exists $found $master]} { lappend missing [list [dict get $found $master] "$master [dict get $found $master] of 0"] }
    }
}
dict for {master count} $expected {
    set written [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$written != $count} { lappend missing [list [expr {abs($count - $written)}] "$master $written of $count"] }
}
set missing [lmap entry [lsort -integer -decreasing -index 0 $missing] { lindex $entry 1 }]

if {[llength $missing]} {
    fail "[file tail $netlist] and [file tail $odb] differ in instances: [join [lrange $missing 0 4] {, }][expr {[llength $missing] > 5 ? ", ..." : ""}]"
}
if {$keep_physical} {
    puts "write_netlist: [file tail $netlist] holds all [tcl::mathop::+ {*}[dict values $expected]] instances of [file tail $odb], $physical of them physical only"
} else {
    puts "write_netlist: [file tail $netlist] holds the [tcl::mathop::+ {*}[dict values $expected]] instances of [file tail $odb] that are not physical only, and none of its $physical physical-only cells"
}
