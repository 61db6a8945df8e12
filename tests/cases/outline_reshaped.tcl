# ==============================================================================
# outline_reshaped.tcl  Floorplan with a narrower and slightly lower core
# ==============================================================================
# Reads CHECK_ODB and writes BAD_ODB with the core 2% narrower and 1% lower.
# That puts the aspect 1.2% off 1.3, inside the 0.02 tolerance of the first
# outline check, and the utilization at the start near 53.6%.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set margin [expr {double([$core xMin]) / $dbu}]
set width  [expr {round(0.98 * ([$core xMax] - [$core xMin]) / 54.0) * 0.054}]
set height [expr {round(0.99 * ([$core yMax] - [$core yMin]) / 270.0) * 0.27}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

write_db $::env(BAD_ODB)
puts [format "outline_reshaped: core %.3f x %.3f um in %s" $width $height [file tail $::env(BAD_ODB)]]
