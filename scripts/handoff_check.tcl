# ==============================================================================
# handoff_check.tcl  Read-back of the hand-off views in a fresh session
# ==============================================================================
# Usage: HANDOFF_CHECK=PART HANDOFF_DIR=build/handoff openroad|sta -exit scripts/handoff_check.tcl
#        PART lef or reference runs in openroad; liberty, timing, sdc, ports or model in sta.
#        sdc reads the constraints of HANDOFF_MODE (default shift).
#        HANDOFF_LEF, _NETLIST, _LIB, _SDC and _SPEF name a view other than the folder's.
#        HANDOFF_WORK holds the reference figures, port slacks and the model's wrapper.
source flow/settings/design.tcl

proc fail {message} {
    puts "handoff_check: FAIL: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

foreach name {HANDOFF_CHECK HANDOFF_DIR} {
    if {[setting $name ""] eq ""} { fail "$name is not set" }
}
set part       $::env(HANDOFF_CHECK)
set folder     $::env(HANDOFF_DIR)
set corner     [setting HANDOFF_CORNER SS]
set work_dir   [setting HANDOFF_WORK ${folder}_work]
set lef        [setting HANDOFF_LEF     $folder/$design.lef]
set netlist    [setting HANDOFF_NETLIST $folder/${design}_logical.v]
set sdc        [setting HANDOFF_SDC     $folder/constraints/func.sdc]
set spef       [setting HANDOFF_SPEF    $folder/$design.spef]
set model      [setting HANDOFF_LIB     $folder/${design}_$corner.lib]
set reference  $work_dir/func_reference.txt
set port_file  $work_dir/ports_$corner.txt
file mkdir $work_dir

proc need {args} {
    foreach file $args {
        if {![file readable $file]} { fail "cannot read $file" }
    }
}

# ------------------------------------------------------------------------------
# Tolerances
# ------------------------------------------------------------------------------
# The hand-off timing is compared with the database timed in OpenROAD by the
# same timer, with the same SPEF and corners. write_sdc keeps four decimals of
# a picosecond, so a difference above 1 ps means a lost or changed constraint.
set timing_tolerance 1.0

# A timing model keeps the worst register of each port and clock edge and one
# early and one late tree latency for each clock, against the flat netlist's
# own latency and clock derate at every register. Its slack at the ports is
# therefore expected to be off by some tens of picoseconds; beyond 50 ps, about
# 4% of the core_clk period, the model is taken as broken.
set model_tolerance 50.0

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------
# Ports of the netlist's top module as {name direction} for every bit, and the
# declarations as {name direction msb lsb}
proc netlist_ports {file} {
    set channel [open $file]
    set header [read $channel 1000000]
    close $channel
    if {![regexp "module\\s+$::design\\s*\\(" $header]} { fail "no module $::design at the top of [file tail $file]" }
    set ::port_declarations {}
    set bits {}
    foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $header] {
        lappend ::port_declarations [list $name $direction $msb $lsb]
        if {$msb eq ""} {
            lappend bits [list $name $direction]
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend bits [list "$name\[$bit\]" $direction] }
    }
    if {![llength $bits]} { fail "no port declarations in [file tail $file]" }
    return $bits
}

# Standard cells first, since the first Liberty read sets the units
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        need $::lib_dir/$corner.list
        set channel [open $::lib_dir/$corner.list]
        set libs [split [string trim [read $channel]] "\n"]
        close $channel
        foreach lib [concat $libs $::macro_libs] { read_liberty -corner $corner $lib }
    }
}

# Worst slack, total negative slack and worst slack at the inputs and outputs,
# setup at SS and hold at FF
proc timing_figures {} {
    set figures {}
    foreach {corner side check} {SS max setup FF min hold} {
        dict set figures "$corner $check worst" [sta::worst_slack -$side -corner $corner]
        dict set figures "$corner $check total" [sta::total_negative_slack -$side -corner $corner]
        dict set figures "$corner $check inputs" [worst_path_slack -corner $corner -path_delay $side -from [all_inputs -no_clocks]]
        dict set figures "$corner $check outputs" [worst_path_slack -corner $corner -path_delay $side -to [all_outputs]]
    }
    return $figures
}

# The path ends of one search are freed by the next, so the slack is taken at once
proc worst_path_slack {args} {
    set ends [find_timing_paths {*}$args]
    return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
}

# Delays of 0 at every port against its own clock in the hand-off constraints,
# and those constraints' clocks, loads, case analysis or derates where asked for
proc port_constraints {sdc_file commands} {
    set channel [open $sdc_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set clocks {}
    foreach line $lines {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
            dict set clocks $port $clock
        } elseif {[regexp {^(\S+)} $line -> command] && $command in $commands} {
            eval $line
        }
    }
    if {![dict size $clocks]} { fail "no port delays in [file tail $sdc_file]" }
    dict for {port clock} $clocks {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set_input_delay 0 -clock $clock $object
        } else {
            set_output_delay 0 -clock $clock $object
        }
    }
    return [dict keys $clocks]
}

proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        set object [get_ports $port]
        dict set slacks $port [list [get_property $object slack_max] [get_property $object slack_min]]
    }
    return $slacks
}

# A warning from read_sdc means a command that matched nothing
proc read_strictly {file} {
    sta::redirect_string_begin
    set status [catch {read_sdc $file} message]
    set messages [sta::redirect_string_end]
    if {$status} { fail "read_sdc [file tail $file]: $message" }
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {[llength $warnings]} { fail "[file tail $file]: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

# Slack of a port that no path reaches reads INF
proc is_number {value} { return [expr {[string is double -strict $value] && abs($value) < 1e20}] }

# ------------------------------------------------------------------------------
# Abstract and netlist in OpenROAD
# ------------------------------------------------------------------------------
if {$part eq "lef"} {
    set full_netlist [setting HANDOFF_NETLIST $folder/$design.v]
    need $lef $full_netlist
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
    if {[catch {read_lef $lef} message]} { fail "read_lef [file tail $lef]: $message" }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { fail "[file tail $lef] holds no macro $design" }
    if {[$master getType] ne "BLOCK"} { fail "macro $design in [file tail $lef] is [$master getType], not BLOCK" }

    if {[catch {read_verilog $full_netlist; link_design $design} message]} { fail "[file tail $full_netlist]: $message" }
    set block [ord::get_db_block]

    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set lef_pins [$mterm getName] [$mterm getIoType]
    }
    set netlist_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        dict set netlist_pins [$bterm getName] [$bterm getIoType]
    }
    set problems {}
    dict for {name direction} $netlist_pins {
        if {![dict exists $lef_pins $name]} {
            lappend problems "port $name has no pin in [file tail $lef]"
        } elseif {[dict get $lef_pins $name] ne $direction} {
            lappend problems "port $name is $direction in the netlist and [dict get $lef_pins $name] in [file tail $lef]"
        }
    }
    dict for {name direction} $lef_pins {
        if {![dict exists $netlist_pins $name]} { lappend problems "LEF pin $name is no port of the netlist" }
    }

    set instances 0
    set physical 0
    foreach inst [$block getInsts] {
        incr instances
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [[$inst getMaster] getType]]} { incr physical }
    }
    if {!$instances} { lappend problems "[file tail $full_netlist] links to no instance" }
    if {[llength $problems]} { fail "[join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? "; [llength $problems] in all" : ""}]" }

    # The netlist without physical cells must have the same ports. OpenSTA
    # links it in the timing check.
    if {[setting HANDOFF_NETLIST ""] eq ""} {
        need $netlist
        set bits [netlist_ports $netlist]
        if {[llength $bits] != [dict size $netlist_pins]} {
            fail "[file tail $netlist] has [llength $bits] ports, [file tail $full_netlist] [dict size $netlist_pins]"
        }
    }

    set width  [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
    set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
    puts [format "handoff_check: lef: %s is a %.3f x %.3f um block with %d pins, all ports of %s" \
              [file tail $lef] $width $height [dict size $lef_pins] [file tail $full_netlist]]
    puts "handoff_check: netlist: [file tail $full_netlist] links with $instances instances, $physical of them physical only"
    exit 0
}

# ------------------------------------------------------------------------------
# Reference timing of the database in OpenROAD
# ------------------------------------------------------------------------------
# The project's own constraints, as sign-off reads them, with the finish
# stage's corners and the SPEF that the hand-off folder copies
if {$part eq "reference"} {
    set odb        [setting HANDOFF_ODB build/$design/8_final.odb]
    set mode_file  [setting HANDOFF_MODE_SDC constraints/func.sdc]
    need $odb $spef $mode_file
    read_db $odb
    read_corner_libraries $repair_corners
    foreach name $repair_corners { read_spef -corner $name $spef }
    set ::clock_tree_built 1
    read_sdc $mode_file

    set figures [timing_figures]
    set channel [open $reference.new w]
    dict for {name value} $figures { puts $channel "$name = $value" }
    close $channel
    file rename -force $reference.new $reference
    dict for {name value} $figures {
        if {[is_number $value]} { set value [format %.2f $value] }
        puts [format "handoff_check: reference: %-18s %s" $name $value]
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Timing models in OpenSTA
# ------------------------------------------------------------------------------
if {$part eq "liberty"} {
    need $model $netlist
    set library ${design}_$corner
    if {[catch {read_liberty $model} message]} { fail "read_liberty [file tail $model]: $message" }
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} { fail "[file tail $model] holds no cell $library/$design" }

    set model_pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {[$pin is_bus] || [$pin name] in {VDD VSS}} continue
        dict set model_pins [$pin name] [get_property $pin direction]
    }
    set problems {}
    set ports [netlist_ports $netlist]
    foreach port $ports {
        lassign $port name direction
        if {![dict exists $model_pins $name]} {
            lappend problems "port $name has no pin in the model"
        } elseif {[dict get $model_pins $name] ne $direction} {
            lappend problems "port $name is $direction in the netlist and [dict get $model_pins $name] in the model"
        }
    }
    if {[dict size $model_pins] != [llength $ports]} { lappend problems "the model has [dict size $model_pins] pins and the netlist [llength $ports] ports" }

    set roles {}
    set clocks {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        set from [$arc_set from]
        if {$from ne "NULL" && [$arc_set role] ne "combinational"} { dict set clocks [$from name] 1 }
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} { lappend problems "no $role arc" }
    }
    if {[llength $problems]} { fail "[file tail $model]: [join [lrange $problems 0 4] {; }]" }

    set arcs [tcl::mathop::+ {*}[dict values $roles]]
    set counts [join [lmap {role count} $roles { string cat "$count $role" }] ", "]
    puts "handoff_check: liberty: [file tail $model]: cell $design, [dict size $model_pins] pins, $arcs arcs ($counts), related to [join [lsort [dict keys $clocks]] { and }]"
    exit 0
}

# ------------------------------------------------------------------------------
# Hand-off netlist, SPEF and constraints in OpenSTA
# ------------------------------------------------------------------------------
if {$part eq "timing"} {
    need $netlist $spef $sdc $reference
    read_corner_libraries $repair_corners
    read_verilog $netlist
    link_design $design
    foreach name $repair_corners { read_spef -corner $name $spef }

    # Every driver with a load must take its parasitics from the SPEF. A
    # driver on a net without loads (unused SRAM outputs) has no wire.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "report_parasitic_annotation gave no driver count" }
    set unannotated {}
    set dangling 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$pin eq "" || $loads} { lappend unannotated $name } else { incr dangling }
    }
    if {[llength $unannotated]} { fail "[llength $unannotated] drivers have no parasitics in [file tail $spef], first [lindex $unannotated 0]" }

    read_strictly $sdc

    set channel [open $reference]
    set expected {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {![regexp {^(.+?) = (\S+)$} $line -> name value]} { fail "unparsed line in [file tail $reference]: $line" }
        dict set expected $name $value
    }
    close $channel

    set figures [timing_figures]
    set problems {}
    puts [format "handoff_check: timing: %-18s %12s %12s %11s" figure "hand-off" database difference]
    dict for {name value} $figures {
        if {![dict exists $expected $name]} { fail "no $name in [file tail $reference]" }
        set wanted [dict get $expected $name]
        if {[is_number $value] && [is_number $wanted]} {
            set difference [expr {$value - $wanted}]
            puts [format "handoff_check: timing: %-18s %12.2f %12.2f %11.3f" $name $value $wanted $difference]
            if {abs($difference) > $timing_tolerance} { lappend problems [format "%s %.2f ps against %.2f ps" $name $value $wanted] }
        } else {
            puts [format "handoff_check: timing: %-18s %12s %12s" $name $value $wanted]
            if {$value ne $wanted} { lappend problems "$name $value against $wanted" }
        }
    }
    if {[llength $problems]} { fail "[file tail $sdc] with [file tail $netlist] and [file tail $spef] differ from the database by more than $timing_tolerance ps: [join $problems {; }]" }
    puts "handoff_check: timing: [file tail $sdc] with [file tail $netlist] and [file tail $spef] within $timing_tolerance ps of the database ($dangling drivers without loads have no parasitics)"
    exit 0
}

# ------------------------------------------------------------------------------
# Other modes' constraints in OpenSTA
# ------------------------------------------------------------------------------
# The other modes are read on the netlist alone, since the timing check
# compares the functional mode
if {$part eq "sdc"} {
    set mode [setting HANDOFF_MODE shift]
    set mode_sdc [setting HANDOFF_SDC $folder/constraints/$mode.sdc]
    need $netlist $mode_sdc
    read_corner_libraries [list $corner]
    read_verilog $netlist
    link_design $design
    read_strictly $mode_sdc
    set clocks [lmap clock [all_clocks] { get_property $clock name }]
    if {![llength $clocks]} { fail "[file tail $mode_sdc] creates no clock" }
    set channel [open $mode_sdc]
    set text [read $channel]
    close $channel
    set references [llength [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $text]]]
    puts "handoff_check: sdc: [file tail $mode_sdc] reads in OpenSTA on [file tail $netlist] without a warning, clocks [join $clocks { and }], $references reference registers"
    exit 0
}

# ------------------------------------------------------------------------------
# Port slacks of the flat netlist and of the timing model
# ------------------------------------------------------------------------------
# Both sessions give every constrained port a delay of 0 against its clock, so
# that the model's setup, hold and clock-to-output arcs are compared with the
# flat paths. The flat netlist keeps the derates and case analysis that the
# model was written with; the model has them in its arcs. Both propagate the
# clocks, so that the model adds its clock tree latency. Neither has clock
# uncertainty, which the model leaves out.
if {$part eq "ports"} {
    need $netlist $spef $sdc
    read_corner_libraries [list $corner]
    read_verilog $netlist
    link_design $design
    read_spef $spef
    set ports [port_constraints $sdc {create_clock set_propagated_clock set_case_analysis set_timing_derate set_load}]
    set channel [open $port_file.new w]
    dict for {port slacks} [port_slacks $ports] { puts $channel "$port $slacks" }
    close $channel
    file rename -force $port_file.new $port_file
    puts "handoff_check: ports: slacks of [llength $ports] ports of the flat netlist at $corner in [file tail $port_file]"
    exit 0
}

if {$part eq "model"} {
    need $model $netlist $sdc $port_file
    set ports [netlist_ports $netlist]

    # The model stands in a wrapper with the block's ports
    set wrapper $work_dir/${design}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join [lmap declaration $::port_declarations { lindex $declaration 0 }] {, }]);"
    foreach declaration $::port_declarations {
        lassign $declaration name direction msb lsb
        puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $channel "  $design block ([join [lmap declaration $::port_declarations { string cat ".[lindex $declaration 0]([lindex $declaration 0])" }] {, }]);"
    puts $channel "endmodule"
    close $channel

    if {[catch {read_liberty $model} message]} { fail "read_liberty [file tail $model]: $message" }
    read_verilog $wrapper
    link_design ${design}_wrapper
    set constrained [port_constraints $sdc {create_clock set_propagated_clock set_load}]
    set model_slacks [port_slacks $constrained]
    set channel [open $work_dir/model_ports_$corner.txt w]
    dict for {port slacks} $model_slacks { puts $channel "$port $slacks" }
    close $channel

    set channel [open $port_file]
    set flat_slacks {}
    foreach line [split [string trim [read $channel]] "\n"] { dict set flat_slacks [lindex $line 0] [lrange $line 1 end] }
    close $channel

    # Largest difference of each kind, model minus flat
    set worst {}
    set problems {}
    foreach port $constrained {
        if {![dict exists $flat_slacks $port]} { fail "no flat slack of $port in [file tail $port_file]" }
        set direction [get_property [get_ports $port] direction]
        foreach side {setup hold} model_slack [dict get $model_slacks $port] flat_slack [dict get $flat_slacks $port] {
            set kind "$direction $side"
            if {![is_number $model_slack] || ![is_number $flat_slack]} {
                if {$model_slack ne $flat_slack} { lappend problems "$port $side slack $model_slack in the model, $flat_slack flat" }
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
                dict set worst $kind [list $port $difference $model_slack $flat_slack]
            }
            dict lappend spread $kind $difference
        }
    }

    puts [format "handoff_check: model: %-13s %-20s %10s %10s %10s %10s" kind "worst port" model flat difference mean]
    foreach kind [lsort [dict keys $worst]] {
        lassign [dict get $worst $kind] port difference model_slack flat_slack
        set values [dict get $spread $kind]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "handoff_check: model: %-13s %-20s %10.2f %10.2f %10.2f %10.2f" $kind $port $model_slack $flat_slack $difference $mean]
        # The model has one clock-to-output arc for early and late, so only
        # the late output arcs are held to the tolerance
        if {$kind ne "output hold" && abs($difference) > $model_tolerance} {
            lappend problems [format "%s of %s differs by %.2f ps" $kind $port $difference]
        }
    }
    if {[llength $problems]} { fail "[file tail $model] against the flat netlist at $corner: [join [lrange $problems 0 4] {; }]" }
    puts "handoff_check: model: [file tail $model] within $model_tolerance ps of the flat netlist at [llength $constrained] ports at $corner"
    exit 0
}

fail "HANDOFF_CHECK is $part, not lef, reference, liberty, timing, sdc, ports or model"
