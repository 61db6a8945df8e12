# ==============================================================================
# check_flow.tcl  Constraints, macros and grid of a placed database
# ==============================================================================
# CHECK_MODE selects the SDC: flow (func.sdc with the test pins free, as the
# stages read it), func or shift (as sign-off reads them); CHECK_SDC may name
# another file for that mode. CHECK_ODB names the database, by default the
# placed one.
source flow/scripts/load.tcl

set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]
set odb      [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
set failures {}
proc fail {message} { lappend ::failures $message }

read_db $odb
read_timing $repair_corners

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Object queries that find nothing only warn in OpenSTA; here they fail
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check_flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::check_flow_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::failures "COMMAND $args matches nothing"
        }
        return $found
    }]
}

switch $mode {
    flow    { set ::test_pins_free 1; set sdc constraints/func.sdc }
    func    { set sdc constraints/func.sdc }
    shift   { set sdc constraints/shift.sdc }
    default { error "unknown CHECK_MODE $mode" }
}
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
read_sdc $sdc
apply_dont_use
set_parasitics_estimate
estimate_parasitics -placement

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::check_flow_$command ::$command
}

# The pin or input port that drives a net
proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return [list pin $pin] }
    }
    # A top-level port's net carries the port's name
    foreach port [get_ports -quiet [get_full_name $net]] {
        if {[get_property $port direction] eq "input"} { return [list port $port] }
    }
    return {}
}

# Buffering renames a port's net, so the database names it
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
    return [get_nets -quiet [string map {\\ ""} [[$bterm getNet] getName]]]
}

proc input_pins {cell} {
    lmap pin [get_pins -of_objects $cell] { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {CLK clk}} { return $pin }
    }
    return ""
}

# Follows a net back through buffers and inverters to a port or a cell
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return [list port [get_full_name $driver]] }
        if {$kind eq ""} { return {} }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return [list cell $master] }
        set net [get_nets -of_objects [lindex [input_pins $cell] 0]]
    }
    return {}
}

# The first start of a net's fan-in cone that would leave an endpoint truly
# unconstrained, or an empty string. Ports held by case analysis, asynchronous
# inputs (bounded by set_max_delay), tie cells and, in shift mode, registers
# and macros clocked through a clock gate are excused.
proc unexcused_start {net} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        set name [get_full_name $driver]
        return [expr {$name in $::held_ports || $name in $::async_inputs ? "" : $name}]
    }
    if {$kind eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $::starts $name]} { return [dict get $::starts $name] }
    dict set ::starts $name ""
    set master [get_property $cell ref_name]
    set clock [clock_pin $cell]
    set result ""
    if {[string match TIE* $master]} {
        set result ""
    } elseif {$clock ne ""} {
        lassign [net_source [get_nets -of_objects $clock]] kind source
        if {!($::mode eq "shift" && $kind eq "cell" && [string match ICG* $source] && ![string match ICG* $master])} {
            set result $name
        }
    } else {
        foreach pin [input_pins $cell] {
            set result [unexcused_start [get_nets -of_objects $pin]]
            if {$result ne ""} break
        }
    }
    dict set ::starts $name $result
    return $result
}
set starts {}
set held_ports [expr {$mode eq "flow" ? {} : {scan_en test_mode}}]

# check_setup lists each finding under a 'Warning: There are N ...' line
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
set setup_report [sta::redirect_string_end]

set findings {}
set heading ""
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> heading]} continue
    if {[string trim $line] ne ""} { dict lappend findings $heading [string trim $line] }
}

# Asynchronous inputs carry a set_max_delay and no input delay, so OpenSTA
# lists them and the endpoints that only they reach. In shift mode a clock
# gate's SE is held at 1 and OpenSTA passes no clock edge through it, so the
# registers behind it and what only they feed appear unconstrained too
# (sign-off times them).
set excused {}
dict for {heading names} $findings {
    set left {}
    foreach name $names {
        if {[string match "*missing set_input_delay*" $heading] && $name in $async_inputs} {
            dict incr excused "asynchronous input"
            continue
        }
        if {[string match "*unconstrained endpoint*" $heading]} {
            set pin [get_pins -quiet $name]
            set port [get_ports -quiet $name]
            set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : ([llength $port] ? [port_net $name] : "")}]
            set clock [expr {[llength $pin] ? [clock_pin [get_cells -of_objects $pin]] : ""}]
            if {$mode eq "shift" && $clock ne ""} {
                lassign [net_source [get_nets -of_objects $clock]] kind source
                if {$kind eq "cell" && [string match ICG* $source]} {
                    dict incr excused "register behind a clock gate held open by scan_en"
                    continue
                }
            }
            if {$net ne "" && [unexcused_start $net] eq ""} {
                dict incr excused "endpoint fed only from asynchronous inputs, held ports or gated registers"
                continue
            }

            # The structure ignores case analysis; the timer's own path names
            # the start that really reaches the endpoint, if any
            sta::redirect_string_begin
            report_checks -unconstrained -to [expr {[llength $pin] ? $pin : $port}]
            set path [sta::redirect_string_end]
            if {![regexp {Startpoint: (\S+)} $path -> start]} {
                dict incr excused "endpoint that no timing path reaches under case analysis"
                continue
            }
            set start_pin [get_pins -quiet $start]
            if {$start in $async_inputs || $start in $held_ports ||
                ([llength $start_pin] && [unexcused_start [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "direction == output"]]] eq "")} {
                dict incr excused "endpoint whose timed start is an asynchronous input or a gated register"
                continue
            }
            set name "$name (from $start)"
        }
        lappend left $name
    }
    if {[llength $left]} {
        fail "check_setup in mode $mode: [llength $left] $heading: [lrange $left 0 9][expr {[llength $left] > 10 ? { ...} : {}}]"
    }
}
dict for {reason count} $excused { puts "check_flow: note: $count excused in mode $mode, $reason" }

# ------------------------------------------------------------------------------
# Macros and placement (flow mode only)
# ------------------------------------------------------------------------------
if {$mode eq "flow"} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set m4    [[ord::get_db_tech] findLayer M4]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name is not inside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro $name is off the manufacturing grid" }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "macro $name is not fixed" }

        # Signal pins on M4 must sit on M4 tracks
        lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
        set off 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step} { incr off }
        }
        if {$off} { fail "macro $name has $off signal pins off the M4 tracks" }
    }

    sta::redirect_string_begin
    set placement_error [catch { check_placement -verbose } message]
    set placement_report [string trim [sta::redirect_string_end]]
    if {$placement_error} { fail "check_placement: $message $placement_report" }

    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} { fail "check_power_grid $net: $message" }
    }
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
        }
    }
    if {$floating} { fail "$floating supply pins are on no net" }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach message $failures { puts "check_flow: FAIL: $message" }
if {[llength $failures]} { exit 1 }
puts "check_flow: PASS ($mode, [file tail $odb])"
