# ==============================================================================
# handoff_liberty_pin.sed  Timing model without the cpl_valid pin
# ==============================================================================
# The pin group and its arcs go, and the library still reads.
/^    pin("cpl_valid") {/,/^    }$/d
