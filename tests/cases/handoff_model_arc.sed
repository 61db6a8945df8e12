# ==============================================================================
# handoff_model_arc.sed  Clock-to-output tables of dout_valid made slower
# ==============================================================================
# A 1 is put in front of every table value of the pin, which makes each delay
# and slew at least 1 ns longer and keeps the library readable.
/^    pin("dout_valid") {/,/^    }$/ {
    /values(/ s/\([",]\)\([0-9]\)/\11\2/g
}
