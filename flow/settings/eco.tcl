# ==============================================================================
# eco.tcl  Timing report on the routed database
# ==============================================================================
# The stage has no settings of its own: it reads the route stage's SPEF
# and the repair corners of the design settings.
