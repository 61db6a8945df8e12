# ==============================================================================
# place.tcl  Timing-driven placement and repair at SS and FF
# ==============================================================================
source flow/scripts/load.tcl
load_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# One tie cell a load, placed by its load: at the floorplan they would stand
# off the rows and fail the grid check
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Setup repair takes out a port's buffer where the port path is tight, and
# signoff-01 found 17 ports that met logic directly, so the port buffers are
# marked dont-touch. Constant outputs and the unloaded scan_in ports get none
# here, and the scan stage buffers the scan ports.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $port_buffer_cell} continue
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "place: $port_buffers port buffers"

global_placement -timing_driven -routability_driven -density $place_density
write_db $build_dir/4_global_place.odb
report_stage "global placement"

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
report_stage "repair"

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
# Repair buffers for the SRAM pins land in the pin channels, up to a channel's
# depth away from the nearest row
detailed_placement -max_displacement $detail_displacement_um
optimize_mirroring
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_stage "placement"
report_checks -corner SS -path_delay max
write_db $build_dir/4_place.odb
