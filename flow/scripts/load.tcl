# ==============================================================================
# load.tcl  Views, corners and constraints shared by the stages
# ==============================================================================
source flow/settings.tcl
set_thread_count $threads

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $::macro_lefs { read_lef $lef }
}

# Standard cells come first: the first Liberty read sets the SDC's units (ps, fF)
proc read_timing {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set channel [open $::lib_dir/$corner.list]
        set libs [split [string trim [read $channel]] "\n"]
        close $channel
        foreach lib $libs { read_liberty -corner $corner $lib }
        # One typical view of each macro serves every corner (STA-1140 on the second)
        foreach lib $::macro_libs { read_liberty -corner $corner $lib }
    }
}

# Removed cells have no Liberty view, so only the rest of the list is named
proc apply_dont_use {} {
    set_dont_use [get_lib_cells -quiet $::dont_use]
}

proc read_constraints {} {
    set ::test_pins_free 1
    read_sdc constraints/func.sdc
    apply_dont_use
}

# Platform RC estimate. M8 and M9 get the extraction rules' resistance, and
# clock wires M5's instead of the platform's 51 ohm/um, which overstates a tree
# on the upper layers.
proc set_parasitics_estimate {} {
    source $::platform/setRC.tcl
    foreach {layer resistance} $::layer_rc_top {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_wire_rc -clock -layer $::clock_rc_layer
}

# A database holds its LEF views, so later stages read only the database
proc pad_hard_cells {} {
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp "^([join $::pad_families |])x" [$master getName]]} { lappend masters [$master getName] }
        }
    }
    set_placement_padding -masters $masters -left $::pad_sites -right $::pad_sites
    puts "padding: [llength $masters] masters"
}

proc load_stage {odb} {
    read_db $odb
    pad_hard_cells
    read_timing $::repair_corners
    read_constraints
    set_parasitics_estimate
}

proc report_stage {name} {
    puts "=== $name"
    report_design_area
    foreach corner $::repair_corners {
        puts [format "%s setup: worst slack %.1f ps, total negative slack %.1f ps" $corner \
                [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
    }
}
