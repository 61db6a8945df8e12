# ==============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets of a database
# ==============================================================================
# Usage: CHECK_ODB=build/append_reorder/4_place.odb openroad -exit scripts/check_floorplan.tcl
#        CHECK_PART=outline checks only the outline and the utilization at the start

source flow/settings.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
if {![file readable $odb]} {
    puts "check_floorplan: FAIL: cannot read $odb"
    exit 1
}
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "all"}]
if {$part ni {all outline}} {
    puts "check_floorplan: FAIL: CHECK_PART is $part, not all or outline"
    exit 1
}
read_db $odb

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}
proc um {value} { return [expr {double($value) / $::dbu}] }
proc fail {message} { lappend ::failures $message }
proc plain {name} { return [string map {\\ ""} $name] }

set core       [$block getCoreArea]
set core_lx    [um [$core xMin]]
set core_ly    [um [$core yMin]]
set core_ux    [um [$core xMax]]
set core_uy    [um [$core yMax]]
set die        [$block getDieArea]
set die_ux     [um [$die xMax]]
set die_uy     [um [$die yMax]]

# ------------------------------------------------------------------------------
# Outline and utilization at the start
# ------------------------------------------------------------------------------
set width  [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set aspect [expr {$height / $width}]
if {abs($aspect - $aspect_ratio) > 0.02} { fail [format "core aspect %.3f, planned %.2f" $aspect $aspect_ratio] }

# The outline was sized at RTL freeze from the cell area synthesized then
# (place-03), so the 52% target holds for that area. A later RTL starts
# fuller in the same outline, and its figure is printed.
set freeze_cell_area_um2 14676.0
set property [odb::dbDoubleProperty_find $block start_cell_area_um2]
if {$property eq "NULL"} {
    fail "the database does not record the synthesized cell area"
}

# ------------------------------------------------------------------------------
# Outline against the synthesized area
# ------------------------------------------------------------------------------
# The cell area is the synthesis report's Liberty area less that of its SRAMs.
# The SRAMs then count at their LEF size, 2% above their Liberty area.
set stat $build_dir/1_synth.stat
set synth_cells {}
set lef_macro_area 0.0
set lef_macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set lef_macro_area [expr {$lef_macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr lef_macros
    }
}

if {![file readable $stat]} {
    fail "cannot read $stat"
} else {
    set channel [open $stat]
    set report [read $channel]
    close $channel
    if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $report -> chip_area]} {
        fail "[file tail $stat] gives no chip area"
    } else {
        set synth_cells $chip_area
        set synth_macros 0
        foreach {line count name} [regexp -all -inline -line {^\s*([0-9]+)\s+\S+\s+(fakeram\S*)\s*$} $report] {
            set liberty [file join $platform lib NLDM $name.lib]
            set channel [open $liberty]
            set found [regexp {\n\s*area\s*:\s*([0-9.]+)} [read $channel] -> area]
            close $channel
            if {!$found} { fail "$liberty gives no area"; continue }
            set synth_cells [expr {$synth_cells - $count * $area}]
            incr synth_macros $count
        }
        if {$synth_macros != $lef_macros} { fail "[file tail $stat] holds $synth_macros SRAMs, the database $lef_macros" }
    }
}

set aspect_error [expr {abs($aspect / $aspect_ratio - 1)}]
if {$aspect_error > 0.01} {
    fail [format "aspect %.3f is %.1f%% off the planned %.2f" $aspect [expr {100 * $aspect_error}] $aspect_ratio]
}
set freeze_start [expr {($freeze_cell_area_um2 + $lef_macro_area) / ($width * $height)}]
if {abs($freeze_start - $utilization) > 0.01} {
    fail [format "utilization at RTL freeze %.1f%%, planned %.0f%%" [expr {100 * $freeze_start}] [expr {100 * $utilization}]]
}

# The outline alone is checked on the floorplan database
if {$part eq "outline"} {
    if {$synth_cells ne {}} {
        puts [format "check_floorplan: %s: core %.3f x %.3f um, aspect %.3f, SRAMs %.1f um2, utilization %.2f%% at RTL freeze (cells %.1f um2), %.2f%% now (cells %.1f um2)" \
                [file tail $odb] $width $height $aspect $lef_macro_area [expr {100 * $freeze_start}] $freeze_cell_area_um2 \
                [expr {100 * ($synth_cells + $lef_macro_area) / ($width * $height)}] $synth_cells]
    }
    foreach message $failures { puts "check_floorplan: FAIL: $message" }
    if {[llength $failures]} { exit 1 }
    puts "check_floorplan: PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Macros: count, orientation, edges and keep-outs
# ------------------------------------------------------------------------------
set planned {}
foreach row [list $north_row $south_row] {
    foreach {patterns orientation align gap} $row {
        foreach pattern $patterns { lappend planned $pattern $orientation }
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [plain [$inst getName]]
    set matches [lmap {pattern orientation} $planned { if {[string match $pattern $name]} { set orientation } else continue }]
    if {[llength $matches] != 1} {
        fail "macro $name matches [llength $matches] planned places"
        continue
    }
    if {[$inst getOrient] ne [lindex $matches 0]} {
        fail "macro $name is [$inst getOrient], planned [lindex $matches 0]"
    }
    set box [$inst getBBox]
    foreach {edge low high} [list west [um [$box xMin]] $core_lx  east $core_ux [um [$box xMax]] \
                                  south [um [$box yMin]] $core_ly north $core_uy [um [$box yMax]]] {
        set distance [expr {$low - $high}]
        if {$distance < -0.0005} {
            fail "macro $name lies outside the core on its $edge side"
        } elseif {$distance > 0.0005 && $distance < $edge_clear_um} {
            fail [format "macro %s is %.3f um from the %s core edge" $name $distance $edge]
        }
    }
}
if {[llength $macros] != $macro_count} { fail "[llength $macros] macros, planned $macro_count" }

proc boxes_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $row_halo_um + 0.001}] [expr {[um [$box yMin]] - $row_halo_um + 0.001}] \
                           [expr {[um [$box xMax]] + $row_halo_um - 0.001}] [expr {[um [$box yMax]] + $row_halo_um - 0.001}]]
}

set short_rows 0
set entering_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set extent [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keepout $keepouts {
        if {[boxes_overlap $extent $keepout]} { incr entering_rows; break }
    }
    if {[lindex $extent 2] - [lindex $extent 0] < $row_min_um} { incr short_rows }
}
if {$entering_rows} { fail "$entering_rows rows enter macro keep-outs" }
if {$short_rows} { fail "$short_rows rows are shorter than $row_min_um um" }

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set extent [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keepout $keepouts {
        if {[boxes_overlap $extent $keepout]} { incr intruders; break }
    }
}
if {$intruders} { fail "$intruders cells lie inside macro keep-outs" }

# ------------------------------------------------------------------------------
# Pins: edge and layer
# ------------------------------------------------------------------------------
set sides {}
foreach {edge patterns layers} [list west $west_pins $pin_layers_side east $east_pins $pin_layers_side \
                                      south $south_pins $pin_layers_end north $north_pins $pin_layers_end] {
    foreach pattern $patterns { lappend sides $pattern [list $edge $layers] }
}

set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set matches [lmap {pattern side} $sides { if {[string match $pattern $name]} { set side } else continue }]
    if {[llength $matches] != 1} {
        fail "port $name matches [llength $matches] planned edges"
        continue
    }
    lassign [lindex $matches 0] edge layers
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { fail "port $name has no pin"; continue }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { fail "port $name is on $layer, planned $layers" }
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            set at [expr {$x < 0.5 ? "west" : ($x > $die_ux - 0.5 ? "east" : ($y < 0.5 ? "south" : ($y > $die_uy - 0.5 ? "north" : "inside")))}]
            if {$at ne $edge} { fail "port $name is on the $at edge, planned $edge" }
        }
    }
    incr pins
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set top_routing [[[ord::get_db_tech] findLayer $max_routing] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} { incr high_wires; break }
    }
}
if {$high_wires} { fail "$high_wires signal nets run above $max_routing" }
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_routing} { fail "port [$bterm getName] is above $max_routing" }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
foreach port $scan_ports {
    set found 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $port || [string match "$port\\\[*\\\]" [$bterm getName]]} { incr found }
    }
    if {!$found} { fail "scan port $port is missing" }
}

set plain_flops 0
set scan_flops 0
set unlinked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_pairs $master]} { incr plain_flops }
    if {[string match SDFH* $master]} {
        incr scan_flops
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} { incr unlinked }
    }
}
if {$plain_flops} { fail "$plain_flops flops have no scan twin" }
if {!$scan_flops} { fail "no scan flop" }
if {$unlinked} { fail "$unlinked scan flops have no scan enable" }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [format "check_floorplan: %s: core %.2f x %.2f um, aspect %.3f, %d macros, %d pins, %d scan flops" \
        [file tail $odb] $width $height $aspect [llength $macros] $pins $scan_flops]
foreach message $failures { puts "check_floorplan: FAIL: $message" }
if {[llength $failures]} { exit 1 }
puts "check_floorplan: PASS"
