# ==============================================================================
# settings.tcl  Flow settings of append_reorder, one file a stage
# ==============================================================================
foreach stage {design synth floorplan pdn place} {
    source [file join [file dirname [info script]] settings $stage.tcl]
}
