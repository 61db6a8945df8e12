# ==============================================================================
# write_netlist.tcl  Stage netlist with its physical-only cells
# ==============================================================================
# Usage: NETLIST_ODB=X.odb NETLIST_FILE=X.v openroad -exit scripts/write_netlist.tcl
#        NETLIST_COMPARE_ONLY=1 compares an existing NETLIST_FILE and writes nothing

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
if {![file readable $odb]} { fail "cannot read $odb" }
read_db $odb

# Taps, fillers and decaps have no Liberty view. write_verilog keeps them as
# instances without pins, and leaves the supply pins out.
if {!$compare_only} { write_verilog $netlist }
if {![file readable $netlist]} { fail "cannot read $netlist" }

# ------------------------------------------------------------------------------
# Instances against the database
# ------------------------------------------------------------------------------
set expected {}
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr expected [$master getName]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} { incr physical }
}

set channel [open $netlist]
set text [read $channel]
close $channel
set found {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $text] {
    if {[dict exists $expected $master]} { dict incr found $master }
}

set missing {}
dict for {master count} $expected {
    set written [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$written != $count} { lappend missing [list [expr {abs($count - $written)}] "$master $written of $count"] }
}
set missing [lmap entry [lsort -integer -decreasing -index 0 $missing] { lindex $entry 1 }]

if {[llength $missing]} {
    fail "[file tail $netlist] and [file tail $odb] differ in instances: [join [lrange $missing 0 4] {, }][expr {[llength $missing] > 5 ? ", ..." : ""}]"
}
puts "write_netlist: [file tail $netlist] holds all [tcl::mathop::+ {*}[dict values $expected]] instances of [file tail $odb], $physical of them physical only"
