# ==============================================================================
# hold_buffers.tcl  Hold buffers of a stage database by path class
# ==============================================================================
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} { return [string match hold* [$inst getName]] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc clock_leaf {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    set leaf [driver [$pin getNet]]
    return [expr {$leaf eq "NULL" ? "port" : [$leaf getName]}]
}

proc source_kind {inst} {
    if {$inst eq "NULL"} { return port }
    set master [$inst getMaster]
    if {[$master isBlock]} { return SRAM }
    if {[$master isSequential]} { return register }
    return logic
}

proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return "SRAM input" }
    if {[$master isSequential]} {
        if {$pin in {SI SE}} { return "register $pin" }
        return "register D"
    }
    return logic
}

# ------------------------------------------------------------------------------
# Repaired nets
# ------------------------------------------------------------------------------
# A repaired net is the net above a tree of hold buffers. Its buffers count
# once, against the kinds of all the pins that the tree feeds.
set roots {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set net [input_net $inst]
    while {[set source [driver $net]] ne "NULL" && [is_hold $source]} {
        set net [input_net $source]
    }
    dict set roots [$net getName] 1
}

set classes {}
set scan_shared 0
set scan_split 0
foreach name [dict keys $roots] {
    set root [$block findNet $name]
    set source [driver $root]
    set kinds {}
    set leaves {}
    set buffers 0
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_hold $inst]} {
                incr buffers
                lappend nets [output_net $inst]
            } elseif {$net ne $root} {
                dict set kinds [load_kind $iterm] 1
                lappend leaves [clock_leaf $inst]
            }
        }
        if {$net ne $root && [llength [$net getBTerms]]} { dict set kinds port 1 }
    }
    set class "[source_kind $source] to [join [lsort [dict keys $kinds]] {, }]"
    dict incr classes $class $buffers
    if {$class eq "register to register SI"} {
        if {[lsort -unique $leaves] eq [list [clock_leaf $source]]} {
            incr scan_shared $buffers
        } else {
            incr scan_split $buffers
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "hold buffers in $::env(HOLD_ODB): $total on [dict size $roots] nets"
puts [format "%-48s %8s %7s" "Class (source to loads)" "Buffers" "Share"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts [format "%-48s %8d %6.1f%%" $class $count [expr {100.0 * $count / max($total, 1)}]]
}
puts "scan hops: $scan_split buffers between flops on different clock leaves, $scan_shared on one leaf"
