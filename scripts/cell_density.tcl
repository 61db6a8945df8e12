# ==============================================================================
# cell_density.tcl  Cell area share of 20 um squares between macros
# ==============================================================================
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {20 * $dbu}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set nx [expr {int(ceil(([$core xMax] - $x0) / double($step)))}]
set ny [expr {int(ceil(([$core yMax] - $y0) / double($step)))}]

# Area of a box in each square that it covers
proc add_box {name box} {
    upvar #0 $name area
    global x0 y0 step nx ny
    set i0 [expr {max(0, ([$box xMin] - $x0) / $step)}]
    set i1 [expr {min($nx - 1, ([$box xMax] - 1 - $x0) / $step)}]
    set j0 [expr {max(0, ([$box yMin] - $y0) / $step)}]
    set j1 [expr {min($ny - 1, ([$box yMax] - 1 - $y0) / $step)}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set width [expr {min([$box xMax], $x0 + ($i + 1) * $step) - max([$box xMin], $x0 + $i * $step)}]
            set height [expr {min([$box yMax], $y0 + ($j + 1) * $step) - max([$box yMin], $y0 + $j * $step)}]
            if {$width > 0 && $height > 0} {
                set key $i,$j
                if {![info exists area($key)]} { set area($key) 0.0 }
                set area($key) [expr {$area($key) + double($width) * $height}]
            }
        }
    }
}

# Cells and macros, without fillers and taps
array set cells {}
array set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        add_box macros [$inst getBBox]
    } elseif {[$master getType] eq "CORE"} {
        add_box cells [$inst getBBox]
    }
}

# Squares at least half free of macros
set square [expr {double($step) * $step}]
set shares {}
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
        set macro [expr {[info exists macros($i,$j)] ? $macros($i,$j) : 0.0}]
        if {$macro > 0.5 * $square} continue
        set cell [expr {[info exists cells($i,$j)] ? $cells($i,$j) : 0.0}]
        lappend shares [expr {$cell / ($square - $macro)}]
    }
}
set shares [lsort -real $shares]
set count [llength $shares]
if {!$count} { error "cell_density: no square outside the macros" }
set sum 0.0
set above 0
foreach share $shares {
    set sum [expr {$sum + $share}]
    if {$share > 0.6} { incr above }
}
puts [format "cell_density: %d squares of 20 um, mean %.1f%%, median %.1f%%, 90th percentile %.1f%%, largest %.1f%%, %d above 60%%" \
          $count [expr {100 * $sum / $count}] [expr {100 * [lindex $shares [expr {$count / 2}]]}] \
          [expr {100 * [lindex $shares [expr {int(0.9 * $count)}]]}] [expr {100 * [lindex $shares end]}] $above]
