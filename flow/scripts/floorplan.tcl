# ==============================================================================
# floorplan.tcl  Outline, macro rows, taps, pins and scan flops
# ==============================================================================
source flow/scripts/load.tcl

read_physical
read_timing $repair_corners
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set_parasitics_estimate

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite $site]] ne "NULL"} { set site_object $found }
}
set row_height [um [$site_object getHeight]]
# The outline was fixed at RTL freeze, from 52% of that synthesis's cell and
# macro area at an aspect of 1.3. The height is a multiple of both the row
# (0.27 um) and the macros' M4 pin pitch (0.048 um), so that macros against
# the top edge stay on track and flush.
lassign $core_size_um core_width core_height

# The margin keeps the outer rails and their vias inside the die
set margin $core_margin_um
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
        $cell_area $macro_area $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
# The database keeps the netlist's escapes (g_bank\[0\]); patterns match the plain name
proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro pattern '$pattern' matches [llength $found] instances" }
    return [lindex $found 0]
}

# Columns fill the row from the west edge to the east edge; the pin channels
# share what is left, at least channel_um each.
proc place_row {row row_bottom row_top} {
    set columns {}
    set fixed 0.0
    set channels 0
    foreach {patterns orientation align gap} $row {
        set insts [lmap pattern $patterns { find_macros $pattern }]
        set width [tcl::mathfunc::max {*}[lmap inst $insts { um [[$inst getMaster] getWidth] }]]
        lappend columns [list $insts $width $orientation $align $gap]
        set fixed [expr {$fixed + $width + ($gap eq "pair" ? $::pair_gap_um : 0)}]
        if {$gap eq "channel"} { incr channels }
    }
    set channel [expr {max($::channel_um, ($::core_width - $fixed) / $channels)}]

    set x $::margin
    set spans {}
    foreach column $columns {
        lassign $column insts width orientation align gap
        set height [tcl::mathop::+ {*}[lmap inst $insts { um [[$inst getMaster] getHeight] }]]
        set y [expr {$align eq "top" ? $row_top : $row_bottom + $height}]
        foreach inst $insts {
            set y [expr {$y - [um [[$inst getMaster] getHeight]]}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            $inst setPlacementStatus FIRM
        }
        lappend spans [list $x [expr {$x + $width}] [expr {$align eq "top" ? $row_top - $height : $row_bottom}] \
                                                    [expr {$align eq "top" ? $row_top : $row_bottom + $height}]]
        set x [expr {$x + $width + ($gap eq "channel" ? $channel : ($gap eq "pair" ? $::pair_gap_um : 0))}]
    }
    puts [format "floorplan: row %.1f-%.1f um, pin channels %.2f um" $row_bottom $row_top $channel]
    return $spans
}

set core_top [expr {$margin + $core_height}]
set north_spans [place_row $north_row [expr {$core_top - $macro_row_height}] $core_top]
set south_spans [place_row $south_row $margin [expr {$margin + $macro_row_height}]]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} { error "macro [$inst getName] is not placed" }
        incr placed
    }
}
if {$placed != $macro_count} { error "placed $placed macros, expected $macro_count" }

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows shorter than row_min_um beside a macro would get no tap, so they go
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo_um -halo_width_y $row_halo_um -row_min_width $row_min_um

# Global placement ignores rows, so every stretch of core without one (macros,
# their halos and the pin channels) gets a hard blockage. Equal gaps in
# neighbouring rows merge into one rectangle.
set covered {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set core_box [$block getCoreArea]
set row_step [dbu $row_height]
set open {}
set blockages 0
for {set y [$core_box yMin]} {$y < [$core_box yMax]} {incr y $row_step} {
    set gaps {}
    set x [$core_box xMin]
    foreach span [lsort -integer -index 0 [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]] {
        if {[lindex $span 0] > $x} { lappend gaps [list $x [lindex $span 0]] }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$core_box xMax]} { lappend gaps [list $x [$core_box xMax]] }
    set next {}
    foreach gap $gaps {
        if {[dict exists $open $gap]} {
            dict set next $gap [dict get $open $gap]
        } else {
            dict set next $gap $y
        }
    }
    dict for {gap start} $open {
        if {![dict exists $next $gap]} {
            create_blockage -region [list [um [lindex $gap 0]] [um $start] [um [lindex $gap 1]] [um $y]]
            incr blockages
        }
    }
    set open $next
}
dict for {gap start} $open {
    create_blockage -region [list [um [lindex $gap 0]] [um $start] [um [lindex $gap 1]] [um [$core_box yMax]]]
    incr blockages
}
puts "floorplan: $blockages placement blockages where the core has no rows"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc expand_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "pin pattern '$pattern' matches no port" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Neighbours alternate between the two layers of the edge
proc place_edge {edge patterns layers low high} {
    set names [expand_pins $patterns]
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % 2}]]
        set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $edge {
            west  { set location [list 0 $along];               set size [list $::pin_depth_um $width] }
            east  { set location [list $::die_width $along];    set size [list $::pin_depth_um $width] }
            south { set location [list $along 0];               set size [list $width $::pin_depth_um] }
            north { set location [list $along $::die_height];   set size [list $width $::pin_depth_um] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %-5s %3d pins over %.1f um on %s" $edge $count [expr {$high - $low}] $layers]
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# West between the two descriptor RAMs, east between the reorder stacks,
# south under the completion stack, north in the middle pin channel.
set pin_margin 2.0
set sgl_north [lindex $north_spans 0]
set sgl_south [lindex $south_spans 0]
set rt_north  [lindex $north_spans end]
set rt_south  [lindex $south_spans end]
set cpl       [lindex $south_spans 1]
place_edge west $west_pins $pin_layers_side \
    [expr {[lindex $sgl_south 3] + $pin_margin}] [expr {[lindex $sgl_north 2] - $pin_margin}]
place_edge east $east_pins $pin_layers_side \
    [expr {[lindex $rt_south 3] + $pin_margin}] [expr {[lindex $rt_north 2] - $pin_margin}]
place_edge south $south_pins $pin_layers_end \
    [expr {[lindex [lindex $south_spans 0] 1] + $pin_margin}] [expr {[lindex [lindex $south_spans 2] 0] - $pin_margin}]

set middle [expr {[llength $north_spans] / 2}]
set best {}
for {set index 0} {$index < [llength $north_spans] - 1} {incr index} {
    set gap_low  [lindex [lindex $north_spans $index] 1]
    set gap_high [lindex [lindex $north_spans [expr {$index + 1}]] 0]
    if {$gap_high - $gap_low < $channel_um - 0.01} continue
    set distance [expr {abs(($gap_low + $gap_high) / 2 - $die_width / 2)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $gap_low $gap_high] }
}
lassign $best -> north_low north_high
place_edge north $north_pins $pin_layers_end [expr {$north_low + $pin_margin}] [expr {$north_high - $pin_margin}]

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as its SDFH twin
# by hand. SE joins scan_en, and SI loops back to the flop's own QN until the
# chains are stitched by location.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $name]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_pairs $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block "${inst_name}_qn"]
        [$scan findITerm QN] connect [dict get $nets QN]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
set left 0
foreach inst [$block getInsts] { if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left } }
if {$left} { error "$left DFFHQN flops have no scan twin" }
puts "floorplan: $swapped flops replaced by scan flops"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_stage floorplan
write_db $build_dir/2_floorplan.odb
