# ==============================================================================
# restricted_libs.tcl  Restricted ASAP7 Liberty sets and dont-use list
# ==============================================================================
# Usage: tclsh scripts/restricted_libs.tcl ?OUTPUT_DIR?   (default build/lib)

set kit_dir    [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
set output_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/lib"}]
set corners    {SS TT FF}
set flavours   {LVT RVT SLVT}

# Same groups and releases as the platform's config.mk
set groups {
    AO      211120 .lib.gz
    INVBUF  220122 .lib.gz
    OA      211120 .lib.gz
    SIMPLE  211120 .lib.gz
    SEQ     220123 .lib
}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
proc input_pins {text} {
    set count 0
    foreach chunk [lrange [split [regsub -all {\mpin\s*\(} $text "\x01"] "\x01"] 1 end] {
        if {[regexp {direction\s*:\s*"?input\M} $chunk]} { incr count }
    }
    return $count
}

proc is_sequential {text} {
    return [regexp {\m(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell} $text]
}

# Returns the reason a cell is removed, or an empty string
proc removal_reason {name text} {
    if {[string match FILLERxp5_* $name]} { return "" }
    if {[regexp {xp[0-9]+_ASAP7} $name]} { return "fractional drive" }
    if {[regexp {^(AOI?|OAI?|A[0-9]O|O[0-9]A)[0-9]} $name]} {
        set inputs [input_pins $text]
        if {$inputs > 4} { return "compound AND-OR with $inputs inputs" }
    }
    if {[string match *_ASAP7_75t_SL $name] && [is_sequential $text]} { return "SLVT sequential" }
    return ""
}

# ------------------------------------------------------------------------------
# Liberty splitting
# ------------------------------------------------------------------------------
proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return [encoding convertfrom utf-8 $data]
}

# Returns {header {name text name text ...}}; cells never nest, so each one
# runs from its own 'cell (' line to the next one or to the library's brace.
proc split_cells {text} {
    set starts [regexp -all -inline -indices -line {^[ \t]*cell[ \t]*\([ \t]*"?[A-Za-z0-9_]+"?[ \t]*\)} $text]
    if {![llength $starts]} { error "no cells found" }
    set closing [string last "\}" $text]
    set header [string range $text 0 [expr {[lindex $starts 0 0] - 1}]]
    set cells {}
    set count [llength $starts]
    for {set index 0} {$index < $count} {incr index} {
        set first [lindex $starts $index 0]
        set last [expr {$index + 1 < $count ? [lindex $starts [expr {$index + 1}] 0] - 1 : $closing - 1}]
        set chunk [string range $text $first $last]
        regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $chunk -> name
        lappend cells $name $chunk
    }
    return [list $header $cells]
}

proc templates {header} {
    set found {}
    foreach {block kind name} [regexp -all -inline {\n[ \t]*(lu_table_template|power_lut_template|output_current_template)[ \t]*\([ \t]*([A-Za-z0-9_]+)[ \t]*\)[ \t]*\{[^\}]*\}} $header] {
        dict set found "$kind $name" [string trimleft $block "\n"]
    }
    return $found
}

proc write_text {path text} {
    set channel [open $path.tmp wb]
    puts -nonewline $channel [encoding convertto utf-8 $text]
    close $channel
    file rename -force $path.tmp $path
}

# ------------------------------------------------------------------------------
# Restricted files
# ------------------------------------------------------------------------------
file mkdir $output_dir
set removed {}
set kept_total 0

foreach corner $corners {
    set listed {}
    set merged_header ""
    set merged_templates {}
    set merged_extra ""
    set merged_cells {}

    foreach flavour $flavours {
        foreach {group release suffix} $groups {
            set source [file join $kit_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}${suffix}]
            if {![file exists $source]} { error "missing kit Liberty $source" }
            lassign [split_cells [read_text $source]] header cells

            set kept {}
            foreach {name chunk} $cells {
                set reason [removal_reason $name $chunk]
                if {$reason eq ""} {
                    lappend kept $chunk
                    lappend merged_cells $chunk
                } else {
                    dict set removed $name $reason
                }
            }
            incr kept_total [llength $kept]

            if {$merged_header eq ""} {
                set merged_header $header
                set merged_templates [templates $header]
            } else {
                dict for {key block} [templates $header] {
                    if {![dict exists $merged_templates $key]} {
                        dict set merged_templates $key $block
                        append merged_extra "\n$block\n"
                    }
                }
            }

            # A group left empty (SEQ in SLVT) gets no file
            if {![llength $kept]} continue
            set target [file join $output_dir [regsub {\.gz$} [file tail $source] ""]]
            write_text $target "$header[join $kept {}]\}\n"
            lappend listed $target
            puts [format "%-52s %4d cells kept of %4d" [file tail $target] [llength $kept] [expr {[llength $cells] / 2}]]
        }
    }

    write_text [file join $output_dir $corner.list] "[join $listed \n]\n"

    # One library a corner for Yosys, which maps from a single Liberty
    set merged_name asap7_restricted_$corner
    regsub {library\s*\(\s*[A-Za-z0-9_]+\s*\)} $merged_header "library ($merged_name)" merged_header
    if {$merged_extra ne ""} {
        set anchor [string first "lu_table_template" $merged_header]
        set merged_header "[string range $merged_header 0 [expr {$anchor - 1}]][string trimleft $merged_extra]  [string range $merged_header $anchor end]"
    }
    write_text [file join $output_dir merged_$corner.lib] "$merged_header[join $merged_cells {}]\}\n"
}

# ------------------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------------------
set removed_lines {}
foreach name [lsort [dict keys $removed]] {
    lappend removed_lines [format "%-32s %s" $name [dict get $removed $name]]
}
write_text [file join $output_dir removed_cells.txt] "[join $removed_lines \n]\n"

# DFFHQx4 has no scan twin, so a flop mapped to it could not be scan replaced
set dont_use [lsort [dict keys $removed]]
foreach flavour {L R SL} { lappend dont_use DFFHQx4_ASAP7_75t_$flavour }
write_text [file join $output_dir dont_use.txt] "[join [lsort -unique $dont_use] \n]\n"

puts "removed [dict size $removed] cell names, kept $kept_total cells over [llength $corners] corners"
