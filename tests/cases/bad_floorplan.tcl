# ==============================================================================
# bad_floorplan.tcl  Placed database with a turned, displaced macro and faults
# ==============================================================================
# Reads CHECK_ODB and writes BAD_ODB with one descriptor RAM turned to R0, one
# reorder RAM pushed over the east core edge, a command pin on the north edge
# and one tap cell taken off its supply.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![[$inst getMaster] isBlock]} continue
    if {[string match {u_walkers.g_desc\[0\]*} $name]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
    if {[string match {u_reorder.g_bank\[0\]*} $name]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 10 * $dbu}] $y
    }
}

set x [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu}]
set y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name cmd_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary

foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
