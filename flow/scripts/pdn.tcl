# ==============================================================================
# pdn.tcl  Power grid from M1 rails to M9 block pins
# ==============================================================================
source flow/scripts/load.tcl
load_stage $build_dir/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$pitch / 4}] -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set upper [lmap {layer width spacing pitch} $straps { set layer }]
foreach lower [lrange $upper 0 end-1] higher [lrange $upper 1 end] {
    if {[dict exists $cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $higher] -cut_pitch [dict get $cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $higher]
    }
}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The SRAMs' supply pins run along M4; M5 straps over each macro join them and
# meet the core grid's M6.
lassign $macro_strap layer width spacing pitch
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
    -orient {R0 MY MX R180} -halo [list $row_halo_um $pdn_halo_y $row_halo_um $pdn_halo_y] -grid_over_boundary
add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid macros -layers [list M4 $layer]
add_pdn_connect -grid macros -layers [list $layer M6]

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/3_pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
