# ==============================================================================
# place.tcl  Timing-driven placement and repair at SS and FF
# ==============================================================================
source flow/scripts/load.tcl
load_stage $build_dir/3_pdn.odb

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

# Every port but the clocks gets a buffer, since signoff-01 found 17 that met
# logic directly. Constant outputs and the unloaded scan_in ports get none
# here, and the scan stage buffers the scan ports. The buffers cannot be
# marked dont-touch: the resizer stops when it must buffer a net whose load
# is one (RSZ-3006).
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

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
