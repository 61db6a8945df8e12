# ==============================================================================
# scan_se_low.sed  Scan enable of the cpl_valid register tied low
# ==============================================================================
# The chain stays whole, so only the shift simulation sees the register take
# its functional D input instead of SI.
/^ SDFH[^ ]* \\cpl_valid\$_SDFF_PP0_ /,/;$/ s/\.SE([^)]*)/.SE(1'b0)/
